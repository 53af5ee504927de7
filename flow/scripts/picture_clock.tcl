# ==============================================================================
# picture_clock.tcl: clock nets, buffers and gates from a DEF
# ==============================================================================

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block  [ord::get_db_block]
set design [$block getName]

# ------------------------------------------------------------------------------
# Clock nets and the cells that drive them
# ------------------------------------------------------------------------------
# A clock net is one that the flow marked as such, gated branches included.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}

set gates        {}
set buffers      {}
set multiplexers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend buffers $inst
      } else {
        lappend multiplexers $inst
      }
      break
    }
  }
}

foreach {kind cells} [list "clock net" $clock_nets "clock buffer" $buffers "clock gate" $gates] {
  if {[llength $cells] == 0} {
    error "picture_clock: no $kind in $design"
  }
}

# Highlight groups draw in fixed colours: 0 green, 1 yellow, 4 red, 7 blue.
set cell_groups [list \
  [list 1 #ffff40 \u25a0 "clock buffers" $buffers] \
  [list 4 #ff4040 \u25c6 "clock gates (ICG)" $gates]]
if {[llength $multiplexers] > 0} {
  lappend cell_groups [list 0 #40ff40 \u25b2 "clock multiplexers" $multiplexers]
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set legend [expr {$height * 0.12}]
set size   [expr {$::env(PICTURE_WIDTH) / 90}]

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  foreach name $clock_nets {
    gui::highlight_net $name 7
  }
  set entries [list [list "clock nets ([llength $clock_nets])" #6060ff]]

  # A buffer is a few pixels wide at this scale and lies under the clock
  # wires, so each cell is also marked by a symbol at its centre.
  foreach item $cell_groups {
    lassign $item highlight colour symbol text cells
    foreach inst $cells {
      gui::highlight_inst [$inst getName] $highlight
      set box [$inst getBBox]
      gui::add_label [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}] $symbol "center" $colour [expr {$size * 3 / 5}]
    }
    lappend entries [list "$symbol $text ([llength $cells])" $colour]
    puts "clock $design $text [llength $cells]"
  }
  lappend entries {"other cells" #a0a0a0}
  puts "clock $design nets [llength $clock_nets]"

  # Legend entries share the width in proportion to their length
  set characters 0
  foreach entry $entries {
    incr characters [expr {[string length [lindex $entry 0]] + 4}]
  }
  set x [expr {$width * 0.01}]
  foreach entry $entries {
    lassign $entry text colour
    gui::add_label $x [expr {-$legend * 0.5}] $text "left center" $colour $size
    set x [expr {$x + 0.98 * $width * ([string length $text] + 4) / $characters}]
  }

  save_image -area [list 0 [expr {-$legend}] $width $height] \
    -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_FILE)
} false

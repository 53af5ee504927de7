# ==============================================================================
# picture_eco.tcl: the top's west end with its spare cells
# ==============================================================================

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Straps and supply pins would hide the cells
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Spare cells and the nets of the change
# ------------------------------------------------------------------------------
# A spare is in use once a pin of it is on a net other than its island's
# ties. The nets of the change are those that reach a spare in use.
set spares {}
set used   {}
set nets   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie_* [$net getName]]} {
      continue
    }
    if {$name ni $used} {
      lappend used $name
    }
    if {[$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
}
if {[llength $used] == 0} {
  error "picture_eco: no spare cell in use in [$block getName]"
}
puts "eco spares [llength $spares], in use [llength $used]: [lsort $used]"
puts "eco nets [llength $nets]"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Highlight groups draw in fixed colours: 0 green, 1 yellow, 2 cyan,
# 3 magenta. The window is the west end of the strip, from the ports to the
# first column of strip islands beyond the AXI4-Lite registers.
set window [list 0 $::env(PICTURE_YMIN) $::env(PICTURE_XMAX) $::env(PICTURE_YMAX)]
lassign $window x0 y0 x1 y1
set width  [expr {double($x1 - $x0)}]
set height [expr {double($y1 - $y0)}]
set legend [expr {$height * 0.06}]
set size   [expr {$::env(PICTURE_WIDTH) / 60}]
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  foreach inst [$block getInsts] {
    if {[string match u_csr.* [$inst getName]] || [string match u_csr_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
  foreach name $spares {
    if {$name ni $used} {
      gui::highlight_inst $name 2
    }
  }
  foreach name $used {
    gui::highlight_inst $name 3
  }
  foreach name $nets {
    select -type Net -name $name -highlight 1
  }
  set x [expr {$x0 + $width * 0.01}]
  foreach entry {{"AXI4-Lite registers" #40ff40} {"unused spares" #40ffff}
                 {"spares in use" #ff40ff} {"nets of the change" #ffff40}} {
    lassign $entry text colour
    gui::add_label $x [expr {$y0 - $legend * 0.5}] $text "left center" $colour $size
    set x [expr {$x + $width * 0.25}]
  }
  save_image -area [list $x0 [expr {$y0 - $legend}] $x1 $y1] \
    -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_FILE)
} false

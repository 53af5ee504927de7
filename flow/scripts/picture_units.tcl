# ==============================================================================
# picture_units.tcl: placement picture coloured by RTL unit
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
# Units by instance name
# ------------------------------------------------------------------------------
# Each entry is a highlight group, its colour, its legend text and the name
# patterns of its registers and clock gates. The first matching entry wins, so
# the prefix registers inside u_pack and u_network come before those modules.
# Highlight groups draw in fixed colours: 0 green, 1 yellow, 2 cyan, 3 magenta.
set units(vce_tile) {
  {3 #ff40ff "prefix"                  {u_pack.g_prefix* u_pack.up_count* u_network.g_index*}}
  {1 #ffff40 "data and staging queues" {u_read.* u_write.g_stage* u_write.stage_*}}
  {2 #40ffff "network"                 {u_network.*}}
  {0 #40ff40 "compaction and write"    {u_pack.* u_spread.* u_write.*}}
}
set units(vce_top) {
  {2 #40ffff "spine"                   {u_spine.*}}
  {3 #ff40ff "global prefix"           {u_pointer.*}}
  {1 #ffff40 "sequencer and row start" {u_sequencer.* u_start.*}}
  {0 #40ff40 "AXI4-Lite registers"     {u_csr.* u_counters.*}}
}

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
# Synthesis names its logic u_* or _N_, and the repair's remapped logic is
# remap*. Any other buffer or inverter was added by the layout tool (port,
# repair, hold and clock buffers) and stays neutral.
set group  [dict create]
set logic  [dict create]
set insts  [dict create]
set counts [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set id   [$inst getId]
  dict set insts $id $inst

  set unit_group ""
  foreach unit $units($design) {
    foreach pattern [lindex $unit 3] {
      if {[string match $pattern $name]} {
        set unit_group [lindex $unit 0]
        break
      }
    }
    if {$unit_group ne ""} {
      break
    }
  }

  if {$unit_group ne ""} {
    dict set group $id $unit_group
  } elseif {[string match {_*_} $name] || [string match remap* $name]
            || ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
    dict set logic $id 1
  }
}

# ------------------------------------------------------------------------------
# Unnamed logic by connectivity
# ------------------------------------------------------------------------------
# Combinational cells carry no unit in their names. Each takes the unit of the
# nearest named cell, by a breadth-first search over signal nets. Buffers pass
# the unit on but are drawn neutral. Nets of more than 40 pins (reset, scan
# enable, hold) would join unrelated units and are not followed.
set frontier [dict keys $group]
while {[llength $frontier] > 0} {
  set next {}
  foreach id $frontier {
    set from_group [dict get $group $id]
    foreach iterm [[dict get $insts $id] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 40} {
        continue
      }
      foreach pin $pins {
        set other [[$pin getInst] getId]
        if {[dict exists $insts $other] && ![dict exists $group $other]} {
          dict set group $other $from_group
          lappend next $other
        }
      }
    }
  }
  set frontier $next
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
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false

  dict for {id unit_group} $group {
    set name [[dict get $insts $id] getName]
    if {[dict exists $logic $id] || [string match u_* $name]} {
      gui::highlight_inst $name $unit_group
      dict incr counts $unit_group
    }
  }

  # Legend entries share the width in proportion to their length
  set entries {}
  foreach unit $units($design) {
    lassign $unit unit_group colour text
    if {![dict exists $counts $unit_group]} {
      error "picture_units: no cell of the $text in $design"
    }
    lappend entries [list $text $colour]
    puts "unit $design [format %-24s $text] [dict get $counts $unit_group] cells"
  }
  lappend entries {"buffers, fill and tap cells" #a0a0a0}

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

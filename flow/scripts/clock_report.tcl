# ==============================================================================
# clock_report.tcl: insertion, skew and leaf spread of the clock trees
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set clock_file [open $::env(REPORTS_DIR)/${report_stage}_clock.rpt w]

# The middle of the early and late rise arrival, as the port budgets count it
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock report: no rise arrival at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

# ------------------------------------------------------------------------------
# Insertion at registers and hardened blocks, by clock and corner
# ------------------------------------------------------------------------------
foreach clock [all_clocks] {
  set register_pins {}
  set block_pins    {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      lappend block_pins $pin
    } elseif {![string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
      lappend register_pins $pin
    }
  }
  foreach corner $::env(CORNERS) {
    foreach kind {registers blocks} pins [list $register_pins $block_pins] {
      if {[llength $pins] == 0} {
        continue
      }
      set times {}
      set latest 0.0
      foreach pin $pins {
        lassign [rise_arrival $pin $corner] time late
        lappend times $time
        set latest [expr {max($latest, $late)}]
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $clock_file [format "%-10s %-5s %-9s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f  latest %6.1f ps" \
                          [get_name $clock] $corner $kind [llength $times] $low $mean $high \
                          [expr {$high - $low}] $latest]
    }
  }
}

# ------------------------------------------------------------------------------
# Leaf buffers against registers, by fifth of the core height
# ------------------------------------------------------------------------------
set bands 5
set band_height [expr {double([$core dy]) / $bands}]
for {set band 0} {$band < $bands} {incr band} {
  set leaves($band) 0
  set registers($band) 0
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set band [expr {min($bands - 1, max(0, int(($y - [$core yMin]) / $band_height)))}]
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    incr leaves($band)
  } elseif {([string match SDFH* $name] || [string match DFF* $name]) && ![string match spare_* [$inst getName]]} {
    incr registers($band)
  }
}
puts $clock_file "leaf buffers and registers by band, south to north"
for {set band 0} {$band < $bands} {incr band} {
  puts $clock_file [format "  band %d  %6.1f to %6.1f um  %4d leaf buffers  %5d registers" $band \
                      [expr {([$core yMin] + $band * $band_height) / $dbu}] \
                      [expr {([$core yMin] + ($band + 1) * $band_height) / $dbu}] \
                      $leaves($band) $registers($band)]
}
close $clock_file

report_clock_skew -digits 1 > $::env(REPORTS_DIR)/${report_stage}_clock_skew.rpt

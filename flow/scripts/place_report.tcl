# ==============================================================================
# place_report.tcl: placed design figures and worst paths
# ==============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set cells  0
set spares 0
set flops  0
set gates  0
set slvt   0
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr cells
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die [$block getDieArea]

# ------------------------------------------------------------------------------
# Buffer tree of scan_en
# ------------------------------------------------------------------------------
set tree_cells   0
set tree_sinks   0
set tree_fanout  0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} {
        incr tree_cells
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr tree_sinks
      }
    }
    set tree_fanout [expr {max($tree_fanout, $fanout)}]
  }
  set frontier $next
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set worst [worst_slack -max]
set total [total_negative_slack -max]

set summary [open $reports/place_summary.rpt w]
puts $summary [format "%-16s %s" design     $::env(DESIGN_NAME)]
puts $summary [format "%-16s %.3f x %.3f" die_um [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "%-16s %.1f" core_um2   $core_area]
puts $summary [format "%-16s %d"   cells      $cells]
puts $summary [format "%-16s %d"   spare_cells $spares]
puts $summary [format "%-16s %d"   flops      $flops]
puts $summary [format "%-16s %d"   clock_gates $gates]
puts $summary [format "%-16s %.1f" cell_um2   $area]
puts $summary [format "%-16s %.1f" util_pct   [expr {100.0 * $area / $core_area}]]
puts $summary [format "%-16s %.1f" slvt_pct   [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-16s %d buffers and inverters, %d sinks, fanout %d" scan_en_tree $tree_cells $tree_sinks $tree_fanout]
puts $summary [format "%-16s %.1f" wns_ps     [expr {min(0.0, $worst)}]]
puts $summary [format "%-16s %.1f" worst_ps   $worst]
puts $summary [format "%-16s %.1f" tns_ps     $total]
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
  > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 \
  > $reports/place_ends.rpt
check_setup -verbose > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/place_limits.rpt

# ------------------------------------------------------------------------------
# Layout for pictures and sign-off
# ------------------------------------------------------------------------------
write_def $::env(RESULTS_DIR)/3_place.def

# ==============================================================================
# stage_report.tcl: cells and slack of a stage at both corners
# ==============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/${report_stage}_summary.rpt w]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set cells   0
set spares  0
set buffers 0
set area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

puts $summary [format "%-18s %s" stage      $report_stage]
puts $summary [format "%-18s %d" cells      $cells]
puts $summary [format "%-18s %d" spare_cells $spares]
puts $summary [format "%-18s %d" buffers    $buffers]
puts $summary [format "%-18s %.1f" cell_um2 $area]
puts $summary [format "%-18s %.1f" util_pct [expr {100.0 * $area / $core_area}]]

# ------------------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  puts $summary [format "%-18s %8.1f ps   tns %10.1f ps" setup_$corner \
                   [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
  puts $summary [format "%-18s %8.1f ps   tns %10.1f ps" hold_$corner \
                   [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
  > $::env(REPORTS_DIR)/${report_stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/${report_stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/${report_stage}_limits.rpt

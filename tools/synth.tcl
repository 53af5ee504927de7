# ==============================================================================
# synth.tcl: gatesyn script for both levels
# ==============================================================================

lassign $argv top out_dir sdc source_list
set blackboxes [lrange $argv 4 end]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set_thread_count 8
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set list_file [open $source_list]
set sources [string trim [read $list_file]]
close $list_file

# Registers keep their RTL names and polarity so that the sign-off RTL check
# and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------
set sdc_options {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $sdc
synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/paths.rpt

# Threshold share by the cell name suffix of the written netlist
set netlist [open $out_dir/$top.v]
array set count {L 0 SL 0 other 0}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\S+)_ASAP7_75t_(S?L)\s} $line -> cell vt]} {
    incr count($vt)
  } elseif {[regexp {^\s*(\S+)_ASAP7_75t_\S+\s} $line]} {
    incr count(other)
  }
}
close $netlist
set total [expr {$count(L) + $count(SL) + $count(other)}]
set share [expr {$total ? 100.0 * $count(SL) / $total : 0.0}]
set summary [open $out_dir/vt.rpt w]
puts $summary [format "%-8s %8s" lvt $count(L)]
puts $summary [format "%-8s %8s" slvt $count(SL)]
puts $summary [format "%-8s %8s" other $count(other)]
puts $summary [format "%-8s %8.1f" slvt_pct $share]
close $summary

# ==============================================================================
# cts_repair.tcl: constraints on the built tree, then repair
# ==============================================================================

# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold at both corners
# ------------------------------------------------------------------------------
# Hold repair pads only the ends that miss the margin, as on the global routes.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup -skip_vt_swap
if {[info exists ::env(HOLD_CELLS)]} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing_helper -hold -hold_missed_only
if {[info exists ::env(HOLD_CELLS)]} {
  set_dont_use $::env(HOLD_CELLS)
}
detailed_placement
estimate_parasitics -placement

set report_stage 4_cts
source $::env(FLOW_DIR)/scripts/stage_report.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl

# ==============================================================================
# grt_repair.tcl: repair on the global routes, then figures
# ==============================================================================

# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR):
# its hold repair pads every end that meets hold narrowly, for the repair's
# own allowance for coupling, which the hold margin already covers. At the
# top that took 4,957 buffers where 174 ends missed. Here hold repair pads
# only the ends that miss the margin, and may add up to half again the
# buffers past the repair's usual cap, which at the top left csr_clk to
# core_clk paths open.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
if {[info exists ::env(HOLD_CELLS)]} {
  unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -max_buffer_percent 50
if {[info exists ::env(HOLD_CELLS)]} {
  set_dont_use $::env(HOLD_CELLS)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

# Buffers with setup slack to spare go to the smallest drive, where the
# level sets DRIVE_RECOVER_SLACK
if {[info exists ::env(DRIVE_RECOVER_SLACK)]} {
  estimate_parasitics -global_routing
  source $::env(FLOW_DIR)/scripts/drive_recover.tcl
  detailed_placement
}

# Last route from scratch. The incremental updates reroute only the nets
# that the repairs touched and their neighbours, which at the top left a
# few edges one track over the adjusted capacity around the hold buffers.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

set report_stage 5_grt
source $::env(FLOW_DIR)/scripts/stage_report.tcl

# ==============================================================================
# grt_repair.tcl: hold repair past the flow's cap, then figures
# ==============================================================================

# The flow's hold repair on the global routes stops at a fifth more buffers,
# which at the top left csr_clk to core_clk paths open. This round may add
# up to half again.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing

set report_stage 5_grt
source $::env(FLOW_DIR)/scripts/stage_report.tcl

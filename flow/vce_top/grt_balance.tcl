# ==============================================================================
# grt_balance.tcl: vce_top tree balance again on the global routes
# ==============================================================================

# The placement estimate took the registers' trees 30 ps slower than the
# extracted layout did, which left the top's registers early against the
# tiles' and opened hold on the spine. The register trees are balanced again
# on the global routes, ahead of the last hold repair. The taps stay as the
# placement estimate left them, which the extraction bore out within 5 ps.
global_route -start_incremental
set ::env(CLOCK_BALANCE_WIRES) global_routing
set ::env(CLOCK_BALANCE_TAPS)  0
source $::env(FLOW_DIR)/vce_top/clock_balance.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

source $::env(FLOW_DIR)/scripts/grt_repair.tcl

# ==============================================================================
# final_report.tcl: figures of the routed and extracted layout
# ==============================================================================

set report_stage 6_final
source $::env(FLOW_DIR)/scripts/stage_report.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl

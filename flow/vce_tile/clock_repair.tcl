# ==============================================================================
# clock_repair.tcl: vce_tile chains along the tree, then repair
# ==============================================================================

source $::env(FLOW_DIR)/scripts/scan_order.tcl
source $::env(FLOW_DIR)/scripts/cts_repair.tcl

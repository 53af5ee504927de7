# ==============================================================================
# grid_finish.tcl: vce_top grid steps after the grid builder
# ==============================================================================

source $::env(FLOW_DIR)/vce_top/rail_stacks.tcl
source $::env(FLOW_DIR)/vce_top/bumps.tcl
source $::env(FLOW_DIR)/scripts/spare_cells.tcl

# ==============================================================================
# clock_repair.tcl: vce_top trunk, branches and balance, then repair
# ==============================================================================

source $::env(FLOW_DIR)/vce_top/clock_trunk.tcl
set ::env(CLOCK_BALANCE_WIRES) placement
set ::env(CLOCK_BALANCE_TAPS)  1
source $::env(FLOW_DIR)/vce_top/clock_balance.tcl
source $::env(FLOW_DIR)/scripts/cts_repair.tcl

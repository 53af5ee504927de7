# ==============================================================================
# final_pre.tcl: vce_top ahead of the final database
# ==============================================================================

source $::env(FLOW_DIR)/vce_top/layer_rc.tcl
source $::env(FLOW_DIR)/vce_top/vt_recover.tcl

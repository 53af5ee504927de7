# ==============================================================================
# congestion.tcl: first global route of a placed level
# ==============================================================================

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ROUTE_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTE_DB)
read_sdc $::env(ROUTE_SDC)
source $::env(KIT_DIR)/setRC.tcl

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) 0.25

global_route -allow_congestion -congestion_report_file $::env(ROUTE_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

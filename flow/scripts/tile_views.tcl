# ==============================================================================
# tile_views.tcl: tile abstract and one corner's timing view
# ==============================================================================

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The view constraints leave out set_driving_cell, which would otherwise be
# counted into every arc of the model.
read_sdc $::env(VIEW_SDC)
source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name vce_tile_$corner $::env(VIEW_DIR)/vce_tile_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vce_tile.lef
}

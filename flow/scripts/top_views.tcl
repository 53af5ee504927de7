# ==============================================================================
# top_views.tcl: unit abstract and one corner's timing view
# ==============================================================================

# The same steps as the tile's views, with the tiles read as blocks: their
# abstract and their timing view of the same corner.
read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(VIEW_MACRO_LEF)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

source $::env(KIT_DIR)/setRC.tcl
source $::env(VIEW_LAYER_RC)
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/vce_top_$::env(VIEW_CORNER).spef
read_spef $::env(VIEW_DIR)/vce_top_$::env(VIEW_CORNER).spef

set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name vce_top_$corner $::env(VIEW_DIR)/vce_top_$corner.lib
puts [format "view %-2s  setup %7.1f ps  hold %7.1f ps" $::env(VIEW_CORNER) \
        [worst_slack -max] [worst_slack -min]]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vce_top.lef
}

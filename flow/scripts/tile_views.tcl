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

# The tree is built, so the port budgets are read against the mean arrival at
# the registers and the model carries the tile's insertion.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The extraction reaches the timer only through a SPEF.
source $::env(KIT_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/vce_tile_$::env(VIEW_CORNER).spef
read_spef $::env(VIEW_DIR)/vce_tile_$::env(VIEW_CORNER).spef

set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name vce_tile_$corner $::env(VIEW_DIR)/vce_tile_$corner.lib
puts [format "view %-2s  setup %7.1f ps  hold %7.1f ps" $::env(VIEW_CORNER) \
        [worst_slack -max] [worst_slack -min]]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vce_tile.lef
}

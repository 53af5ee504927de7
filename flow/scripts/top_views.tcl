# ==============================================================================
# top_views.tcl: unit abstract and one mode's timing view at one corner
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

# Functional views carry the corner's name alone, shift views the mode too
set corner [string tolower $::env(VIEW_CORNER)]
set name   vce_top_$corner
if {$::env(VIEW_MODE) ne "func"} {
  set name vce_top_$::env(VIEW_MODE)_$corner
}
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
puts [format "view %-5s %-2s  setup %7.1f ps  hold %7.1f ps" $::env(VIEW_MODE) $::env(VIEW_CORNER) \
        [worst_slack -max] [worst_slack -min]]

# Insertion of each clock at the top's registers, from its port: the middle
# of the early and late arrival, and the late arrival at its latest
foreach clock [all_clocks] {
  set port   [get_ports [get_property [lindex [get_property $clock sources] 0] full_name]]
  set origin [expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2.0}]
  set middle {}
  set late   {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
      continue
    }
    lappend middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 - $origin}]
    lappend late   [expr {[get_property $pin arrival_max_rise] - $origin}]
  }
  puts [format "insertion %-5s %-2s %-8s registers %4d  min %6.1f  mean %6.1f  max %6.1f  late %6.1f ps" \
          $::env(VIEW_MODE) $::env(VIEW_CORNER) [get_property $clock full_name] [llength $middle] \
          [tcl::mathfunc::min {*}$middle] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
          [tcl::mathfunc::max {*}$middle] [tcl::mathfunc::max {*}$late]]
}

if {$corner eq "ss" && $::env(VIEW_MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vce_top.lef
}

# ==============================================================================
# place_repair.tcl: vce_top test clock port buffer, then setup repair
# ==============================================================================

# The flow's port buffering skips inputs held by case analysis, and test_clk
# is held at 0 in the functional constraints. Its loads, the test inputs of
# the two clock multiplexers, get one buffer beside the port.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bterm [$block findBTerm test_clk]
if {$bterm eq "NULL"} {
  error "place repair: no test_clk port"
}
set box [$bterm getBBox]
set core [$block getCoreArea]
set x [expr {max([$box xMin], [$core xMin]) / double($dbu) + 1.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set loads [get_pins -of_objects [get_nets test_clk] -filter "direction == input"]
if {[llength $loads] == 0} {
  error "place repair: test_clk drives no cell"
}
insert_buffer -buffer_cell $::env(TEST_CLOCK_BUFFER) -load_pins $loads -location [list $x $y] \
  -buffer_name test_clk_port_buffer -net_name test_clk_buffered
puts "Place repair: test_clk buffered to [llength $loads] loads"

# The spine_data trees are drawn again with one tap per tile column, the
# taps of each bit on a line of its own across the strip (spine_trees.tcl),
# and the trunks are buffered for slew and load before setup repair.
source $::env(FLOW_DIR)/vce_top/spine_trees.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement

source $::env(FLOW_DIR)/scripts/place_repair.tcl

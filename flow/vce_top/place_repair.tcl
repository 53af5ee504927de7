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

# The trunks are buffered on the wire values of SPINE_TRUNK_LAYER, which
# carries them, and not on the kit's mean signal wire, on which the repair
# cut every trunk each 44 um: about 14 buffers a bit where slew at sign-off
# needs four, and the distribution drew 9.6 mW of the top's 20.6 mW under
# the expand virus (runs/power_recovery.rst).
set_wire_rc -signal -layer $::env(SPINE_TRUNK_LAYER)
estimate_parasitics -placement
repair_design
source $::env(SET_RC_TCL)
detailed_placement

# Setup repair after this point rebuilt the trunks in short steps again,
# with more buffers than before, where they had slack in hand. The trees
# are held as they are now, nets and buffers.
set spine_nets  {}
set spine_cells {}
foreach root $bit_roots {
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend spine_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend spine_cells [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
}
set_dont_touch [get_nets $spine_nets]
set_dont_touch [get_cells $spine_cells]
puts "Place repair: spine_data trees held, [llength $spine_cells] buffers on [llength $spine_nets] nets"

source $::env(FLOW_DIR)/scripts/place_repair.tcl

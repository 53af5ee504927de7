# ============================================================================
# floorplan_clock_pin.tcl: deliberate fault, tile clock pin moved south
# ============================================================================

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(FAULT_DEF_IN)

set block [ord::get_db_block]
set die   [$block getDieArea]
set term  [$block findBTerm clk]
set pin   [lindex [$term getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set depth [$box getDY]

# The pin stays on the west edge, one pin height above its south end.
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer [$die xMin] [expr {[$die yMin] + $depth}] \
  [expr {[$die xMin] + $width}] [expr {[$die yMin] + 2 * $depth}]
$pin setPlacementStatus PLACED

write_def $::env(FAULT_DEF_OUT)

# ==============================================================================
# pins.tcl: vce_tile pin sides
# ==============================================================================

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# ------------------------------------------------------------------------------
# North: spine and up ports, facing the top's spine strip
# ------------------------------------------------------------------------------
set_io_pin_constraint -region top:* -pin_names [port_names {spine_* up_*}]

# ------------------------------------------------------------------------------
# South: bank read and write ports, facing the lane
# ------------------------------------------------------------------------------
set_io_pin_constraint -region bottom:* -pin_names [port_names {rd_* wr_*}]

# ------------------------------------------------------------------------------
# West: clock, reset, test and row control
# ------------------------------------------------------------------------------
# The clock pin sits at the north end of the west edge, nearest the strip
# where the top's clock tree taps each tile column.
set clock_top    [expr {$die_height - 1.0}]
set clock_bottom [expr {$die_height - 3.0}]
set west_top     [expr {$die_height - 3.5}]
set_io_pin_constraint -region left:$clock_bottom-$clock_top -pin_names [port_names clk]
set_io_pin_constraint -region left:1.0-$west_top \
  -pin_names [port_names {rst_n scan_* ctl_* tile_id*}]

# ==============================================================================
# pins.tcl: vce_top pin sides
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Bank ports of each lane, on the boundary facing its tile's bank edge
# ------------------------------------------------------------------------------
# A lane's ports are those whose nets reach the tile's rd_* and wr_* pins. The
# tile's south edge faces the south boundary, and the mirrored tile's faces
# the north boundary.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vce_tile"} {
    continue
  }
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match {[rw][dr]_*} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
  }
  set box   [$inst getBBox]
  set left  [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set edge  [expr {[$inst getOrient] eq "MX" ? "top" : "bottom"}]
  set_io_pin_constraint -region $edge:$left-$right -pin_names $names
  puts "[$inst getName]: [llength $names] bank ports on the $edge edge, $left to $right um"

  if {$edge eq "bottom"} {
    lappend south_row_tops [expr {double([$box yMax]) / $dbu}]
  } else {
    lappend north_row_bottoms [expr {double([$box yMin]) / $dbu}]
  }
}

# ------------------------------------------------------------------------------
# Micro-op, register, clock, reset and test ports, on the strip's west end
# ------------------------------------------------------------------------------
set strip_ports {}
foreach port [get_ports {uop_* s_axil_* core_clk csr_clk test_clk core_rst_n csr_rst_n test_mode scan_*}] {
  lappend strip_ports [get_full_name $port]
}
set strip_bottom [tcl::mathfunc::max {*}$south_row_tops]
set strip_top    [tcl::mathfunc::min {*}$north_row_bottoms]
set_io_pin_constraint -region left:$strip_bottom-$strip_top -pin_names $strip_ports

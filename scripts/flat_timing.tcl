# ============================================================================
# flat_timing.tcl: the unit timed flat, one mode and corner
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vce_top

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_DIR)/$mode.$corner
set report [open $out.rpt w]
set misses 0

proc line {text} {
  puts $text
  puts $::report $text
}

line "mode     $mode"
line "corner   $corner"
line "netlists [file normalize $::env(FLAT_TOP_NETLIST)] [file normalize $::env(FLAT_TILE_NETLIST)]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set tiles [lsort [lmap inst [get_cells -filter "ref_name == vce_tile" *] {get_full_name $inst}]]
if {[llength $tiles] != 8} {
  error "flat timing: [llength $tiles] tiles linked, not 8"
}
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  line "wires    extracted, top and each tile"
} else {
  line "wires    ESTIMATE: tiles extracted, top wires ideal (no routed top)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's constraints name ports alone, so they hold for the flat design.
# Their 5% derate and uncertainties stay as written. They are read after the
# parasitics, since the port budgets take the register nearest the mean
# arrival as their reference when the constraints are read: read first, on
# wires without delay, they took a spine register that lies 32 ps ahead of
# the tiles' registers at the fast corner once the wires are in.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# The boundary is every tile pin but the clock, whose paths are the tree.
set boundary {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}

proc worst {kind through} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  if {$through} {
    set ends [find_timing_paths -path_delay $delay -through $::boundary -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] == 0} {
    error "flat timing: no $kind path[expr {$through ? " across the tile boundary" : ""}]"
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
}

foreach kind {setup hold} {
  foreach through {0 1} {
    lassign [worst $kind $through] slack from to
    if {![string is double -strict $slack]} {
      error "flat timing: unreadable $kind slack $slack"
    }
    set passed [expr {$slack >= 0.0}]
    if {!$passed} {
      incr misses
    }
    line [format "%-5s %-9s slack %8.1f ps  %-4s %s -> %s" $kind [expr {$through ? "boundary" : "all"}] \
            $slack [expr {$passed ? "pass" : "FAIL"}] $from $to]
  }
}

# Full reports of the same four paths, and of the ten worst across the
# boundary for each check
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 > $out.hold.rpt
report_checks -path_delay max -through $boundary -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $out.setup_boundary.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $out.hold_boundary.rpt
report_tns -digits 1 >> $out.setup.rpt

line [format "flat timing %s %s: %d misses" $mode $corner $misses]
close $report
exit [expr {$misses == 0 ? 0 : 1}]

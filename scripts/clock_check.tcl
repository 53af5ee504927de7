# ============================================================================
# clock_check.tcl: insertion, skew and SLVT share of one level
# ============================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set level  [$block getName]
set out    $::env(CHECK_DIR)
set misses 0

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Insertion and skew of the specification's clock budget, at the slow corner.
# The SLVT share counts every cell but taps, fillers and decaps.
array set limit {
  tile_insertion   350.0
  tile_planned     300.0
  tile_planned_tol  30.0
  tile_skew         80.0
  pin_planned      240.0
  pin_planned_tol   10.0
  core_insertion   600.0
  csr_insertion    710.0
  unit_skew        100.0
  slvt_pct          28.0
}

set report [open $out/$level.$::env(CHECK_MODE).clock.rpt w]

proc line {text} {
  puts $text
  puts $::report $text
}

proc judge {name value bound detail} {
  set passed [expr {$value <= $bound}]
  if {!$passed} {
    incr ::misses
  }
  line [format "%-34s %8.1f  limit %6.1f  %-4s %s" $name $value $bound [expr {$passed ? "pass" : "FAIL"}] $detail]
}

line "level    $level"
line "database [file normalize $::env(CHECK_DB)]"
line "corner   $::env(CHECK_CORNER)"
line "mode     $::env(CHECK_MODE)"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

source $::env(KIT_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  line "wires    extracted from the routing"
} else {
  estimate_parasitics -placement
  line "wires    ESTIMATED from the placement, no routing"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# A register's arrival is the middle of its early and late rise arrival,
# which sets aside the 5% derate of the constraints. Its late arrival is kept
# for the insertion caps. Clock gates and blocks are no registers.
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    set cell [get_property $inst liberty_cell]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $cell name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock check: no clock arrival at [get_full_name $pin]"
    }
    lappend found [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $late]
  }
  if {[llength $found] == 0} {
    error "clock check: no register on $clock"
  }
  return $found
}

proc spread {found} {
  set middle [lmap item $found {lindex $item 1}]
  set late   [lmap item $found {lindex $item 2}]
  return [list [llength $found] \
            [tcl::mathfunc::min {*}$middle] \
            [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
            [tcl::mathfunc::max {*}$middle] \
            [tcl::mathfunc::max {*}$late]]
}

proc port_arrival {name} {
  set port [get_ports $name]
  return [expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Cells by threshold
# ----------------------------------------------------------------------------
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "clock check: $level holds no cells"
}

# ============================================================================
# Tile
# ============================================================================
if {$level eq "vce_tile"} {
  set origin [port_arrival clk]
  lassign [spread [arrivals core_clk]] count low mean high late
  set low  [expr {$low - $origin}]
  set mean [expr {$mean - $origin}]
  set high [expr {$high - $origin}]
  set late [expr {$late - $origin}]
  line [format "registers %d, clk pin to register: min %.1f  mean %.1f  max %.1f  late max %.1f ps" \
          $count $low $mean $high $late]

  judge "insertion from clk pin (late)" $late $limit(tile_insertion) ""
  judge "skew within the tile" [expr {$high - $low}] $limit(tile_skew) ""
  set planned [expr {abs($mean - $limit(tile_planned))}]
  line [format "%-34s %8.1f  plan   %6.1f  %-4s within %.0f ps (not a limit)" \
          "mean insertion" $mean $limit(tile_planned) [expr {$planned <= $limit(tile_planned_tol) ? "on" : "off"}] \
          $limit(tile_planned_tol)]
  judge "SLVT share of the tile (%)" [expr {100.0 * $slvt / $cells}] $limit(slvt_pct) "$slvt of $cells cells"

  # The top's session adds these to each tile clock pin's arrival.
  set file [open $out/vce_tile.clock.tcl w]
  puts $file [list set tile_clock(min)   $low]
  puts $file [list set tile_clock(max)   $high]
  puts $file [list set tile_clock(late)  $late]
  puts $file [list set tile_clock(count) $count]
  puts $file [list set tile_cells(all)   $cells]
  puts $file [list set tile_cells(slvt)  $slvt]
  close $file
}

# ============================================================================
# Top, through the hierarchy
# ============================================================================
# The top's registers are timed in this session. A tile's registers arrive
# at its clock pin's arrival plus the tile's own insertion, from the tile's
# session on its own database.
if {$level eq "vce_top" && $::env(CHECK_MODE) eq "shift"} {
  source $::env(CHECK_TILE_FIGURES)

  # test_clk has no insertion limit. Its figures are reported for chip
  # integration, with the tiles' registers at their clock pin plus the
  # tile's own insertion.
  set origin [port_arrival test_clk]
  lassign [spread [arrivals test_clk]] count low mean high late
  line [format "test_clk top registers %d: min %.1f  mean %.1f  max %.1f  late max %.1f ps" \
          $count [expr {$low - $origin}] [expr {$mean - $origin}] [expr {$high - $origin}] [expr {$late - $origin}]]
  set unit_late [expr {$late - $origin}]
  set tiles 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin  [get_pins [$inst getName]/clk]
    set pin_late [get_property $pin arrival_max_rise]
    if {![string is double -strict $pin_late]} {
      error "clock check: no test_clk arrival at [$inst getName]/clk"
    }
    set at [expr {([get_property $pin arrival_min_rise] + $pin_late) / 2.0 - $origin}]
    line [format "  %-10s clk pin %6.1f ps, registers %6.1f to %6.1f ps" [$inst getName] $at \
            [expr {$at + $tile_clock(min)}] [expr {$at + $tile_clock(max)}]]
    set unit_late [expr {max($unit_late, $pin_late - $origin + $tile_clock(late))}]
    incr tiles
  }
  if {$tiles != 8} {
    error "clock check: $tiles tiles in $level, not 8"
  }
  line [format "%-34s %8.1f  (not a limit)" "test_clk port to register (late)" $unit_late]
}

if {$level eq "vce_top" && $::env(CHECK_MODE) eq "func"} {
  source $::env(CHECK_TILE_FIGURES)

  set origin [port_arrival core_clk]
  set core   [spread [arrivals core_clk]]
  lassign $core count low mean high late
  line [format "core_clk top registers %d: min %.1f  mean %.1f  max %.1f  late max %.1f ps" \
          $count [expr {$low - $origin}] [expr {$mean - $origin}] [expr {$high - $origin}] [expr {$late - $origin}]]
  set unit_low  [expr {$low - $origin}]
  set unit_high [expr {$high - $origin}]
  set unit_late [expr {$late - $origin}]

  set tiles 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock check: no clock arrival at [$inst getName]/clk"
    }
    set at      [expr {($early + $late) / 2.0 - $origin}]
    set at_late [expr {$late - $origin}]
    set first   [expr {$at + $tile_clock(min)}]
    set last    [expr {$at + $tile_clock(max)}]
    line [format "  %-10s clk pin %6.1f ps, registers %6.1f to %6.1f ps" [$inst getName] $at $first $last]
    set unit_low  [expr {min($unit_low, $first)}]
    set unit_high [expr {max($unit_high, $last)}]
    set unit_late [expr {max($unit_late, $at_late + $tile_clock(late))}]
    lappend pin_times $at
    incr tiles
  }
  if {$tiles != 8} {
    error "clock check: $tiles tiles in $level, not 8"
  }
  set pin_low  [tcl::mathfunc::min {*}$pin_times]
  set pin_high [tcl::mathfunc::max {*}$pin_times]
  line [format "%-34s %8.1f  plan   %6.1f  %-4s (not a limit)" "latest tile clock pin" $pin_high \
          $limit(pin_planned) [expr {$pin_high <= $limit(pin_planned) ? "on" : "off"}]]
  line [format "%-34s %8.1f  plan   %6.1f  %-4s (not a limit)" "tile clock pins apart" [expr {$pin_high - $pin_low}] \
          $limit(pin_planned_tol) [expr {$pin_high - $pin_low <= $limit(pin_planned_tol) ? "on" : "off"}]]

  judge "core_clk port to register (late)" $unit_late $limit(core_insertion) "top and tile registers"
  judge "skew across the unit" [expr {$unit_high - $unit_low}] $limit(unit_skew) \
    [format "core_clk registers %.1f to %.1f ps" $unit_low $unit_high]

  set origin [port_arrival csr_clk]
  lassign [spread [arrivals csr_clk]] count low mean high late
  line [format "csr_clk registers %d: min %.1f  mean %.1f  max %.1f  late max %.1f ps" \
          $count [expr {$low - $origin}] [expr {$mean - $origin}] [expr {$high - $origin}] [expr {$late - $origin}]]
  judge "csr_clk port to register (late)" [expr {$late - $origin}] $limit(csr_insertion) ""

  judge "SLVT share of the top (%)" [expr {100.0 * $slvt / $cells}] $limit(slvt_pct) "$slvt of $cells cells"
  set unit_cells [expr {$cells + 8 * $tile_cells(all)}]
  set unit_slvt  [expr {$slvt + 8 * $tile_cells(slvt)}]
  judge "SLVT share of the unit (%)" [expr {100.0 * $unit_slvt / $unit_cells}] $limit(slvt_pct) \
    "$unit_slvt of $unit_cells cells, eight tiles and the top"
}

line [format "clock check %s: %d misses" $level $misses]
close $report
exit [expr {$misses == 0 ? 0 : 1}]

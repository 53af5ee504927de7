# ==============================================================================
# eco.tcl: vce_top clock balance and hold on extracted wires
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
source $::env(FLOW_DIR)/vce_top/clock_arrival.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
define_process_corner -ext_model_index 0 X

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# One set of rules serves both corners, but each corner reads the file
# itself: read once, the fast corner kept the slow wires.
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_figures {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %-8s %-4s setup %7.1f ps  hold %7.1f ps  hold tns %9.1f ps" $label $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] \
            [total_negative_slack -min -scene $corner]]
  }
}

extract $::env(RESULTS_DIR)/5_eco_before.spef
eco_figures routed

# ------------------------------------------------------------------------------
# Register roots on the extracted trees
# ------------------------------------------------------------------------------
# The register trees were balanced to the tiles on the global routes, which
# take their wires slower than the extraction does. Pads ahead of the roots
# close the gap that extraction shows, as the tree step did on estimates.
set insertion [tile_insertion $::env(TILE_CLOCK_REPORT)]
set tile_pins {}
dict for {tap pins} [tap_columns] {
  lappend tile_pins {*}$pins
}

# Pads here are the smallest buffer: a step of a BUFx4f (about 18 ps at the
# slow corner) left the registers late enough to miss setup on the bank
# inputs, whose budgets count from the registers' mean.
set ::env(CLOCK_PAD_CELL) $::env(ECO_PAD_CELL)

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Both clocks' registers meet the tiles' on the mean of both corners. A pad
# that would leave them later than the tiles' at the slow corner stays out,
# since the spine paths into the tiles have little setup slack to give (a
# pad that left them 3.5 ps late missed setup by 1.9 ps at sign-off): the
# fast corner's hold is left to the repair below.
foreach {clock root} {core_clk clock_register_root csr_clk clock_csr_root} {
  set pins  [registers_of [get_clocks $clock]]
  foreach corner {slow fast} {
    puts [format "ECO routed  %-8s %-4s registers at %6.1f ps, tiles' registers at %6.1f ps" \
            $clock $corner [corner_arrival $pins $corner] \
            [expr {[corner_arrival $tile_pins $corner] + [dict get $insertion $corner]}]]
  }
  # Each pad must bring the registers nearer the tiles' registers; one
  # that overshoots further than the gap it closed comes out again.
  set count 0
  set gap [gap $tile_pins $insertion $pins]
  while {$count < $::env(CLOCK_PAD_LIMIT) && $gap > $tolerance} {
    pad $root/A eco_${root}_$count extracted
    set new_gap [gap $tile_pins $insertion $pins]
    if {abs($new_gap) >= abs($gap) || [gap $tile_pins $insertion $pins slow] < 0.0} {
      unpad $root
      break
    }
    set gap $new_gap
    incr count
  }
  foreach corner {slow fast} {
    puts [format "ECO balance %-8s %-4s %2d pads, registers at %6.1f ps, tiles' registers at %6.1f ps" \
            $clock $corner $count [corner_arrival $pins $corner] \
            [expr {[corner_arrival $tile_pins $corner] + [dict get $insertion $corner]}]]
  }
}
eco_figures balanced

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
# The later register roots cost setup on a few paths into the tiles. The
# repair may trade more area for time than its default, since it touches
# only those paths.
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
eco_figures setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only

# Paths that end at the spine's registers (ECO_REGISTER_HOLD_CELLS) get
# ECO_REGISTER_HOLD_MARGIN: their capture trees pass the spine's clock
# gates, and the sign-off extraction takes them slower than this stage's
# does by more than the margin above, while the tiles' outputs launch from
# short trees. The extra margin is a higher hold uncertainty on those
# registers' clock pins, for this repair alone.
set hold_uncertainty [dict create]
set sdc [open $::env(RESULTS_DIR)/5_route.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+(\S+)\s*$} $line -> value clock]} {
    dict set hold_uncertainty $clock $value
  }
}
close $sdc
set extra [expr {$::env(ECO_REGISTER_HOLD_MARGIN) - $::env(ECO_HOLD_MARGIN)}]
set register_pins {}
foreach clock {core_clk csr_clk} {
  if {![dict exists $hold_uncertainty $clock]} {
    error "eco: no hold uncertainty of $clock in 5_route.sdc"
  }
  set pins {}
  foreach pin [registers_of [get_clocks $clock]] {
    if {[string match $::env(ECO_REGISTER_HOLD_CELLS) [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set_clock_uncertainty -hold [expr {[dict get $hold_uncertainty $clock] + $extra}] $pins
  lappend register_pins {*}$pins
}
if {[llength $register_pins] == 0} {
  error "eco: no register matches $::env(ECO_REGISTER_HOLD_CELLS)"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
unset_clock_uncertainty -hold $register_pins

# Paths into the tiles get ECO_TILE_HOLD_MARGIN the same way, at the tiles'
# clock pins. Sign-off's extraction takes the tiles' clock trunk and taps
# about 16 ps slower at the fast corner than this stage's does (top-route-35:
# the tile clock pin at 204.4 ps against 188.1 ps), so the ports' paths into
# the tiles, launched against the registers' mean arrival, missed hold there
# by up to 3.4 ps with the margin above.
set tile_pins [get_pins -quiet u_tile_*/clk]
if {[llength $tile_pins] != 8} {
  error "eco: [llength $tile_pins] tile clock pins found, not 8"
}
set_clock_uncertainty -hold [expr {[dict get $hold_uncertainty core_clk] + $::env(ECO_TILE_HOLD_MARGIN) - $::env(ECO_HOLD_MARGIN)}] $tile_pins
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
unset_clock_uncertainty -hold $tile_pins
puts [format "ECO hold margin %.1f ps, %.1f ps at %d register clock pins, %.1f ps at the tiles' clock pins" \
        $::env(ECO_HOLD_MARGIN) $::env(ECO_REGISTER_HOLD_MARGIN) [llength $register_pins] $::env(ECO_TILE_HOLD_MARGIN)]
set_dont_use $::env(HOLD_CELLS)
eco_figures repaired

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Only new and resized cells may move, so that the other wires stand.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
set changed 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "ECO: $new_cells new cells, $changed nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "ECO: [detailed_route_num_drvs] router violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Figures on the new extraction
# ------------------------------------------------------------------------------
extract $::env(RESULTS_DIR)/5_eco_after.spef
eco_figures final

write_db $::env(RESULTS_DIR)/5_route.odb

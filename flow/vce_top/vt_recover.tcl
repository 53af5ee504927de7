# ==============================================================================
# vt_recover.tcl: SLVT cells with setup slack to spare go back to LVT
# ==============================================================================

# Repair takes SLVT cells wherever they gain time, and at the top that came
# to 28.6% of the cells, over the specification's 28%. On the routed layout,
# with extracted wires, every SLVT cell outside the clock network whose
# outputs keep more than VT_RECOVER_SLACK of setup slack at both corners is
# swapped for its LVT twin, which has the same outline and pins, so no wire
# moves. Swapped cells whose outputs then fall under VT_RECOVER_MARGIN go
# back, until no swapped cell stands on a path under the margin. The run
# stops if the worst setup slack then lies under the margin and more than
# 0.5 ps under what it was. An LVT cell is slower, so hold slack can only
# grow off the clock network; the worst hold slack is compared before and
# after all the same.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_vt_recover.spef
read_spef $::env(RESULTS_DIR)/6_vt_recover.spef

set threshold $::env(VT_RECOVER_SLACK)
set margin    $::env(VT_RECOVER_MARGIN)

proc output_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc on_clock {cell} {
  if {[string match clock_* [get_full_name $cell]]} {
    return 1
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

# With both corners loaded a name stands in two libraries; replace_cell
# takes the cell by name, so the first serves.
proc twin {cell from to} {
  set name [get_property $cell ref_name]
  regsub "_$from\$" $name "_$to" name
  return [lindex [get_lib_cells */$name] 0]
}

proc count_slvt {} {
  set slvt 0
  set cells 0
  foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
lassign [count_slvt] slvt_before cells

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
set swapped {}
foreach cell [get_cells -filter "ref_name =~ *_SL"] {
  set name [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [on_clock $cell]} {
    continue
  }
  if {[output_slack $cell] > $threshold} {
    set lvt [twin $cell SL L]
    if {$lvt ne "" && [replace_cell $cell $lvt]} {
      lappend swapped $cell
    }
  }
}
set swaps [llength $swapped]

# ------------------------------------------------------------------------------
# Cells under the margin go back
# ------------------------------------------------------------------------------
set returned 0
for {set round 1} {$round <= 20} {incr round} {
  set kept {}
  set back 0
  foreach cell $swapped {
    if {[output_slack $cell] < $margin} {
      replace_cell $cell [twin $cell L SL]
      incr back
    } else {
      lappend kept $cell
    }
  }
  set swapped $kept
  incr returned $back
  if {$back == 0} {
    break
  }
}

set setup_after [worst_slack -max]
set hold_after  [worst_slack -min]
if {($setup_after < $margin && $setup_after < $setup_before - 0.5) || $hold_after < min($hold_before, 0.0)} {
  foreach cell $swapped {
    replace_cell $cell [twin $cell L SL]
  }
  error [format "vt recovery: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f) after the swaps" \
           $setup_after $setup_before $hold_after $hold_before]
}
lassign [count_slvt] slvt_after cells
puts [format "Vt recovery: %d SLVT cells to LVT (%d swapped, %d back), SLVT %d to %d of %d cells (%.1f%% to %.1f%%)" \
        [llength $swapped] $swaps $returned $slvt_before $slvt_after $cells \
        [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt_after / $cells}]]
puts [format "Vt recovery: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $setup_before $setup_after $hold_before $hold_after]

# ==============================================================================
# drive_recover.tcl: smaller buffers where setup slack is to spare
# ==============================================================================

# Repair sizes buffers up for the paths that were worst when it ran, and
# later steps leave many of them with far more slack than they need. Every
# buffer outside the clock network and the held trees whose outputs keep
# more than DRIVE_RECOVER_SLACK of setup slack goes to the smallest buffer
# of its threshold voltage. Buffers whose outputs then fall under
# DRIVE_RECOVER_MARGIN go back, until none stands under it. A smaller
# buffer is slower, so hold slack can only grow, and its input load is
# smaller. The run stops if the worst setup slack ends under the margin and
# below where it was, or if slew or load limits are broken where they held.
set threshold $::env(DRIVE_RECOVER_SLACK)
set margin    $::env(DRIVE_RECOVER_MARGIN)

proc recover_output_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The clock network: every cell behind a clock pin of a register, a clock
# gate or a hardened block, up to the ports, through all inputs but the
# gates' enables
proc recover_clock_cells {block} {
  set cells [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend queue [$pin getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach input [$inst getITerms] {
        set name [[$input getMTerm] getName]
        if {[$input isInputSignal] && [$input getNet] ne "NULL"
            && !([string match ICG* $master] && $name ne "CLK")} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cells
}

# With both corners loaded a name stands in two libraries; replace_cell
# takes the cell by name, so the first serves.
proc recover_lib_cell {name} {
  return [lindex [get_lib_cells */$name] 0]
}

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
set slew_before  [sta::max_slew_violation_count]
set load_before  [sta::max_capacitance_violation_count]
set block        [ord::get_db_block]
set clock_cells  [recover_clock_cells $block]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
set swapped {}
foreach cell [get_cells -filter "ref_name =~ BUF*"] {
  set ref [get_property $cell ref_name]
  if {![regexp {^BUFx(\d+f?)_ASAP7_75t_(\w+)$} $ref -> size vt] || $size eq "2"} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $clock_cells [$inst getName]]} {
    continue
  }
  if {[recover_output_slack $cell] > $threshold} {
    set small [recover_lib_cell BUFx2_ASAP7_75t_$vt]
    if {$small ne "" && [replace_cell $cell $small]} {
      lappend swapped [list $cell $ref]
    }
  }
}
set swaps [llength $swapped]

# ------------------------------------------------------------------------------
# Buffers under the margin go back
# ------------------------------------------------------------------------------
set returned 0
for {set round 1} {$round <= 20} {incr round} {
  set kept {}
  set back 0
  foreach entry $swapped {
    lassign $entry cell ref
    if {[recover_output_slack $cell] < $margin} {
      replace_cell $cell [recover_lib_cell $ref]
      incr back
    } else {
      lappend kept $entry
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
set slew_after  [sta::max_slew_violation_count]
set load_after  [sta::max_capacitance_violation_count]
if {($setup_after < $margin && $setup_after < $setup_before - 0.5) || $hold_after < min($hold_before, 0.0)
    || $slew_after > $slew_before || $load_after > $load_before} {
  foreach entry $swapped {
    lassign $entry cell ref
    replace_cell $cell [recover_lib_cell $ref]
  }
  error [format "drive recovery: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f), slew misses %d (were %d), load misses %d (were %d)" \
           $setup_after $setup_before $hold_after $hold_before $slew_after $slew_before $load_after $load_before]
}
puts [format "Drive recovery: %d buffers to the smallest drive (%d swapped, %d back), %d clock cells left alone" \
        [llength $swapped] $swaps $returned [dict size $clock_cells]]
puts [format "Drive recovery: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $setup_before $setup_after $hold_before $hold_after]

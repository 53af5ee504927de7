# ==============================================================================
# clock_balance.tcl: taps padded to the farthest, registers to the tiles
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tolerance  $::env(CLOCK_BALANCE_TOLERANCE)
estimate_parasitics -$::env(CLOCK_BALANCE_WIRES)

source $::env(FLOW_DIR)/vce_top/clock_arrival.tcl

# ------------------------------------------------------------------------------
# Taps: every column's tile clock pins as late as the farthest column's
# ------------------------------------------------------------------------------
set columns [tap_columns]
# Pads are cells, which speed up from the slow corner to the fast one, while
# the trunk's wires do not, so a tap matched at the slow corner comes early
# at the fast one. Each tap takes pads while they bring it nearer the
# farthest tap at the worse of the two corners.
set farthest {slow 0.0 fast 0.0}
set far_tap ""
dict for {tap pins} $columns {
  if {[corner_arrival $pins slow] > [dict get $farthest slow]} {
    set far_tap $tap
    set farthest [dict create slow [corner_arrival $pins slow] fast [corner_arrival $pins fast]]
  }
}
proc tap_error {pins farthest} {
  set error 0.0
  foreach corner {slow fast} {
    set error [expr {max($error, abs([dict get $farthest $corner] - [corner_arrival $pins $corner]))}]
  }
  return $error
}
dict for {tap pins} $columns {
  set count 0

  while {$::env(CLOCK_BALANCE_TAPS) && $tap ne $far_tap && $count < $::env(CLOCK_PAD_LIMIT)
         && [tap_error $pins $farthest] > $tolerance} {
    set before [tap_error $pins $farthest]

    pad $tap/A ${tap}_$count $::env(CLOCK_BALANCE_WIRES)

    if {[tap_error $pins $farthest] >= $before} {
      # The pad made it no better: take it out again and stop
      set pad_out  [[[$block findInst $tap] findITerm A] getNet]
      set pad_inst NULL
      foreach iterm [$pad_out getITerms] {
        if {[$iterm isOutputSignal]} {
          set pad_inst [$iterm getInst]
        }
      }
      if {$pad_inst eq "NULL" || ![string match clock_pad_* [$pad_inst getName]]} {
        error "clock balance: no pad ahead of $tap"
      }
      set pad_in   [[$pad_inst findITerm A] getNet]
      foreach iterm [$pad_out getITerms] {
        if {[$iterm getInst] ne $pad_inst} {
          $iterm disconnect
          $iterm connect $pad_in
        }
      }
      odb::dbInst_destroy $pad_inst
      odb::dbNet_destroy $pad_out
      estimate_parasitics -$::env(CLOCK_BALANCE_WIRES)
      break
    }
    incr count
  }
  puts [format "Clock balance: %-14s %d pads, tile pins at %6.1f ps slow, %6.1f ps fast" $tap $count \
          [corner_arrival $pins slow] [corner_arrival $pins fast]]
}

# ------------------------------------------------------------------------------
# Top registers: at the mean arrival of the tiles' registers
# ------------------------------------------------------------------------------
set tile_insertion [tile_insertion $::env(TILE_CLOCK_REPORT)]

set tile_pins {}
dict for {tap pins} $columns {
  lappend tile_pins {*}$pins
}

# core_clk registers that come later than the tiles' delay the tiles' trunk
# in their place, at the trunk's first buffer: a pad ahead of the root, on
# the net from the clock mux, delayed the register roots as well. csr_clk
# registers can only be delayed.
foreach {clock root} {core_clk clock_register_root csr_clk clock_csr_root} {
  set pins [registers_of [get_clocks $clock]]
  set gap  [gap $tile_pins $tile_insertion $pins]
  set target ""
  if {$gap > $tolerance} {
    set target $root
  } elseif {$gap < -$tolerance && $clock eq "core_clk"} {
    set target clock_trunk_1
  }

  # Pads go in on one side only, each while it brings the two nearer; one
  # that overshoots further than the gap it closed comes out again. Pads
  # on both sides in turn ran to the limit on the global routes.
  set count 0
  while {$target ne "" && $count < $::env(CLOCK_PAD_LIMIT) && abs($gap) > $tolerance} {
    pad $target/A ${target}_$count $::env(CLOCK_BALANCE_WIRES)
    set new_gap [gap $tile_pins $tile_insertion $pins]
    if {abs($new_gap) >= abs($gap)} {
      unpad $target
      estimate_parasitics -$::env(CLOCK_BALANCE_WIRES)
      break
    }
    set gap $new_gap
    incr count
  }
  foreach corner {slow fast} {
    puts [format "Clock balance: %-8s %-4s %2d pads, registers at %6.1f ps, tiles' registers at %6.1f ps" \
            $clock $corner $count [corner_arrival $pins $corner] \
            [expr {[corner_arrival $tile_pins $corner] + [dict get $tile_insertion $corner]}]]
  }
}
detailed_placement

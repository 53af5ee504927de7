# ==============================================================================
# clock_balance.tcl: taps padded to the farthest, registers to the tiles
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tolerance  $::env(CLOCK_BALANCE_TOLERANCE)
estimate_parasitics -$::env(CLOCK_BALANCE_WIRES)

# Arrivals are the middle of early and late, as the port budgets take them.
# A group counts at the mean of its registers at one corner.
proc corner_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock balance: no rise arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# One pad buffer goes in ahead of the pin, beside the cell that owns it
proc pad {pin_name label} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$block findInst [lindex [split $pin_name /] 0]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_pad_$label -net_name clock_pad_${label}_out
  estimate_parasitics -$::env(CLOCK_BALANCE_WIRES)
}

proc registers_of {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![get_property $cell is_macro]
          && ![string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Taps: every column's tile clock pins as late as the farthest column's
# ------------------------------------------------------------------------------
set columns {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    set tap_net [get_nets [[[$inst findITerm Y] getNet] getName]]
    dict set columns [$inst getName] [get_pins -of_objects $tap_net -filter "direction == input"]
  }
}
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

    pad $tap/A ${tap}_$count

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
# The tile's own insertion is its routed clock report's mean at each corner.
set report [open $::env(TILE_CLOCK_REPORT)]
set tile_insertion {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\S+\s+(slow|fast)\s+registers\s+\d+\s+min\s+\S+\s+mean\s+([0-9.]+)} $line -> corner mean]} {
    dict set tile_insertion $corner $mean
  }
}
close $report
if {[dict size $tile_insertion] != 2} {
  error "clock balance: no slow and fast means in $::env(TILE_CLOCK_REPORT)"
}

set tile_pins {}
dict for {tap pins} $columns {
  lappend tile_pins {*}$pins
}

# The gap to the tiles' registers is taken at both corners, since the pads
# and the trees scale unlike from slow to fast, and a gap that stays at the
# fast corner costs hold buffers. core_clk registers that come later than
# the tiles' delay the tiles' trunk in their place. csr_clk registers can only
# be delayed.
proc gap {tile_pins tile_insertion pins} {
  set total 0.0
  foreach corner {slow fast} {
    set total [expr {$total + [corner_arrival $tile_pins $corner] + [dict get $tile_insertion $corner]
                     - [corner_arrival $pins $corner]}]
  }
  return [expr {$total / 2.0}]
}

foreach {clock root} {core_clk clock_register_root csr_clk clock_csr_root} {
  set pins [registers_of [get_clocks $clock]]
  set count 0
  while {$count < $::env(CLOCK_PAD_LIMIT)} {
    set gap [gap $tile_pins $tile_insertion $pins]
    if {$gap > $tolerance} {
      pad $root/A ${root}_$count
    } elseif {$gap < -$tolerance && $clock eq "core_clk"} {
      pad clock_root/A clock_root_$count
    } else {
      break
    }
    incr count
  }
  foreach corner {slow fast} {
    puts [format "Clock balance: %-8s %-4s %2d pads, registers at %6.1f ps, tiles' registers at %6.1f ps" \
            $clock $corner $count [corner_arrival $pins $corner] \
            [expr {[corner_arrival $tile_pins $corner] + [dict get $tile_insertion $corner]}]]
  }
}
detailed_placement

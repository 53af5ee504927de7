# ==============================================================================
# clock_arrival.tcl: vce_top arrivals at registers and tile pins
# ==============================================================================

# Arrivals are the middle of early and late, as the port budgets take them.
# A group counts at the mean of its registers at one corner.
proc corner_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock arrival: no rise arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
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

# Tile clock pins by tap
proc tap_columns {} {
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      set tap_net [get_nets [[[$inst findITerm Y] getNet] getName]]
      dict set columns [$inst getName] [get_pins -of_objects $tap_net -filter "direction == input"]
    }
  }
  return $columns
}

# The tile's own insertion is its routed clock report's mean at each corner
proc tile_insertion {report_file} {
  set report [open $report_file]
  set insertion {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\S+\s+(slow|fast)\s+registers\s+\d+\s+min\s+\S+\s+mean\s+([0-9.]+)} $line -> corner mean]} {
      dict set insertion $corner $mean
    }
  }
  close $report
  if {[dict size $insertion] != 2} {
    error "clock arrival: no slow and fast means in $report_file"
  }
  return $insertion
}

# The gap to the tiles' registers is taken at both corners, since the pads
# and the trees scale unlike from slow to fast, and a gap that stays at the
# fast corner costs hold buffers.
proc gap {tile_pins tile_insertion pins {corners {slow fast}}} {
  set total 0.0
  foreach corner $corners {
    set total [expr {$total + [corner_arrival $tile_pins $corner] + [dict get $tile_insertion $corner]
                     - [corner_arrival $pins $corner]}]
  }
  return [expr {$total / [llength $corners]}]
}

# One pad buffer goes in ahead of the pin, beside the cell that owns it. On
# extracted wires the new short net is left without parasitics.
proc pad {pin_name label wires} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$block findInst [lindex [split $pin_name /] 0]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_pad_$label -net_name clock_pad_${label}_out
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
  }
}

# The pad ahead of a cell's A pin comes out again. The buffer's name
# carries a number after the one given, so the pad is found as the driver.
proc unpad {cell} {
  set block    [ord::get_db_block]
  set pad_out  [[[$block findInst $cell] findITerm A] getNet]
  set pad_inst NULL
  foreach iterm [$pad_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad_inst [$iterm getInst]
    }
  }
  if {$pad_inst eq "NULL" || ![string match clock_pad_* [$pad_inst getName]]} {
    error "clock arrival: no pad ahead of $cell"
  }
  set pad_in [[$pad_inst findITerm A] getNet]
  foreach iterm [$pad_out getITerms] {
    if {[$iterm getInst] ne $pad_inst} {
      $iterm disconnect
      $iterm connect $pad_in
    }
  }
  odb::dbInst_destroy $pad_inst
  odb::dbNet_destroy $pad_out
}

# ==============================================================================
# spine_trees.tcl: one tap per tile column on each spine_data bit
# ==============================================================================
#
# Each spine_data bit goes from its register to the same pin of all eight
# tiles: in each of the four tile columns one pin on the lower tile's north
# edge and one on the upper tile's south edge, at the same x. Placement
# repair buffers each bit for its most critical pins, and its trees ran along
# the tile rows: the 1,024 trunks filled the 15 um next to each row, where
# global routing overflowed, while the middle of the strip carried almost
# nothing. Here each bit's buffers are taken out and its tree is drawn again:
# one tap buffer per tile column, at the pins' x, drives the column's two
# pins, and the register drives the four taps. The taps of each bit stand on
# a line of its own, and the lines of the 1,024 bits are spread in order over
# the strip's height, so that the trunks share the strip's horizontal tracks
# evenly. Repair then buffers the trunks and sizes the taps.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The strip lies between the tops of the lower tiles and the bottoms of the
# upper ones; the tap lines keep SPINE_TRUNK_MARGIN um clear of both.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set lower {}
set upper {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vce_tile"} {
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    lappend lower [$box yMax]
  } else {
    lappend upper [$box yMin]
  }
}
if {[llength $tiles] != 8} {
  error "spine trees: [llength $tiles] tiles found, not 8"
}
set strip_low  [expr {[tcl::mathfunc::max {*}$lower] / double($dbu) + $::env(SPINE_TRUNK_MARGIN)}]
set strip_high [expr {[tcl::mathfunc::min {*}$upper] / double($dbu) - $::env(SPINE_TRUNK_MARGIN)}]

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [string match BUF* [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set bits    0
set removed 0
set taps    0
set cell    $::env(SPINE_TAP_CELL)
for {set bit 0} {1} {incr bit} {
  set pins {}
  foreach tile $tiles {
    set iterm [$tile findITerm "spine_data\[$bit\]"]
    if {$iterm ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  if {[llength $pins] != 8} {
    error "spine trees: spine_data\[$bit\] reaches [llength $pins] tiles"
  }

  # The root: the first driver above the tile pins that is not a buffer.
  set net [[lindex $pins 0] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "spine trees: spine_data\[$bit\] has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set root $net

  # The buffers below the root whose loads are tile pins or buffers of the
  # same tree. A buffer with any other load is kept, with its subtree.
  set buffers {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![is_buffer $load] && [[$load getMaster] getName] ne "vce_tile"} {
        error "spine trees: [$inst getName] on spine_data\[$bit\] drives [$load getName]"
      }
    }
  }

  # Take the buffers out and hang the tile pins on the root.
  foreach pin $pins {
    $pin disconnect
    $pin connect $root
  }
  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
    incr removed
  }

  # One tap per tile column at the pins' x, on the bit's own line.
  set line [expr {$strip_low + ($strip_high - $strip_low) * ($bit + 0.5) / 1024.0}]
  set columns [dict create]
  foreach pin $pins {
    set box [$pin getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
  }
  if {[dict size $columns] != 4} {
    error "spine trees: the pins of spine_data\[$bit\] stand in [dict size $columns] columns"
  }
  set column 0
  dict for {x column_pins} $columns {
    set names [lmap pin $column_pins {
      format "%s/%s" [[$pin getInst] getName] [[$pin getMTerm] getName]
    }]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
      -location [list [expr {double($x) / $dbu}] $line] \
      -buffer_name "spine_tap_${bit}_$column" -net_name "spine_tap_${bit}_$column"
    incr column
    incr taps
  }
  incr bits
}
if {$bits != 1024} {
  error "spine trees: $bits spine_data bits found, not 1024"
}
puts [format "Spine trees: %d bits, %d buffers taken out, %d taps on lines from %.2f to %.2f um" \
  $bits $removed $taps $strip_low $strip_high]

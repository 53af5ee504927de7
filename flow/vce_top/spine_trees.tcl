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
# the strip's height, closer where the top's other nets leave more
# horizontal tracks, so that every row of the strip carries about the same.
# Repair then buffers the trunks and sizes the taps.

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
set bit_roots {}
set bit_pins {}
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

  lappend bit_roots $root
  lappend bit_pins $pins
  incr bits
}
if {$bits != 1024} {
  error "spine trees: $bits spine_data bits found, not 1024"
}

# ------------------------------------------------------------------------------
# Where the lines go. The top's other nets take horizontal tracks unevenly
# over the strip's height: the spine's half registers, the pointers and the
# sequencer stand in a cluster, and the buffered trees of the half registers
# run along it. With the lines spread evenly, the rows of that cluster
# carried half as many tracks again as the rest, and global routing ended
# with edges over there. Each row of SPINE_LINE_ROW um gets the other nets'
# horizontal demand over the taps' span, estimated from their pins' bounding
# boxes (each net's width spread evenly over the rows that its box spans;
# nets of more than SPINE_LINE_FANOUT pins are buffered as trees, so their
# boxes tell little and they are left out). The lines then fill the rows up
# to one level, one track a line, and no row gets lines above it.
# ------------------------------------------------------------------------------
set xs {}
foreach pins $bit_pins {
  foreach pin $pins {
    set box [$pin getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set span_x0 [tcl::mathfunc::min {*}$xs]
set span_x1 [tcl::mathfunc::max {*}$xs]
set row_h   [expr {round($::env(SPINE_LINE_ROW) * $dbu)}]
set y0      [expr {round($strip_low * $dbu)}]
set y1      [expr {round($strip_high * $dbu)}]
set rows    [expr {int(ceil(double($y1 - $y0) / $row_h))}]
set demand  [lrepeat $rows 0.0]
set skip    [dict create]
foreach root $bit_roots {
  dict set skip [$root getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $skip [$net getName]]} {
    continue
  }
  set pts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    lappend pts [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pts [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $pts] < 2 || [llength $pts] > $::env(SPINE_LINE_FANOUT)} {
    continue
  }
  set nx0 [tcl::mathfunc::min {*}[lmap p $pts {lindex $p 0}]]
  set nx1 [tcl::mathfunc::max {*}[lmap p $pts {lindex $p 0}]]
  set ny0 [tcl::mathfunc::min {*}[lmap p $pts {lindex $p 1}]]
  set ny1 [tcl::mathfunc::max {*}[lmap p $pts {lindex $p 1}]]
  set nx0 [expr {max($nx0, $span_x0)}]
  set nx1 [expr {min($nx1, $span_x1)}]
  if {$nx1 <= $nx0} {
    continue
  }
  set r0 [expr {int(floor(double(max($ny0, $y0) - $y0) / $row_h))}]
  set r1 [expr {int(floor(double(min($ny1, $y1 - 1) - $y0) / $row_h))}]
  if {$r1 < $r0} {
    continue
  }
  set share [expr {double($nx1 - $nx0) / ($r1 - $r0 + 1)}]
  for {set r $r0} {$r <= $r1} {incr r} {
    lset demand $r [expr {[lindex $demand $r] + $share}]
  }
}
# In tracks over the span: other nets' demand per row, and one line's.
set span   [expr {double($span_x1 - $span_x0)}]
set demand [lmap d $demand {expr {$d / $span}}]
set line_w 1.0
set total  [expr {$bits * $line_w + [tcl::mathop::+ {*}$demand]}]
# Water level: rows below it take lines up to it, rows above take none.
set level [expr {$total / $rows}]
for {set i 0} {$i < 50} {incr i} {
  set fill 0.0
  foreach d $demand { set fill [expr {$fill + max(0.0, $level - $d)}] }
  set level [expr {$level + ($bits * $line_w - $fill) / $rows}]
}
set cum {0.0}
foreach d $demand { lappend cum [expr {[lindex $cum end] + max(0.0, $level - $d)}] }
set sum [lindex $cum end]
proc line_y {k} {
  upvar cum cum sum sum y0 y0 row_h row_h dbu dbu
  set target [expr {$sum * $k}]
  for {set r 0} {$r < [llength $cum] - 1} {incr r} {
    set a [lindex $cum $r]
    set b [lindex $cum [expr {$r + 1}]]
    if {$b >= $target && $b > $a} {
      return [expr {($y0 + $row_h * ($r + ($target - $a) / ($b - $a))) / double($dbu)}]
    }
  }
  return [expr {($y0 + $row_h * ([llength $cum] - 1)) / double($dbu)}]
}
set profile {}
for {set r 0} {$r < $rows} {incr r} {
  lappend profile [format "%.2f:%.1f:%.1f" [expr {($y0 + $row_h * ($r + 0.5)) / double($dbu)}] [lindex $demand $r] [expr {max(0.0, $level - [lindex $demand $r])}]]
}
puts "Spine lines: level [format %.1f $level] tracks; row:other:lines $profile"

set bit 0
foreach root $bit_roots pins $bit_pins {
  set line [line_y [expr {($bit + 0.5) / double($bits)}]]
  # One tap per tile column at the pins' x, on the bit's own line.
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
  incr bit
}
puts [format "Spine trees: %d bits, %d buffers taken out, %d taps on lines from %.2f to %.2f um" \
  $bits $removed $taps $strip_low $strip_high]

# ==============================================================================
# spare_sites.tcl: vce_top spare-cell island sites
# ==============================================================================

# The top's own registers stand wherever placement takes them between the
# ports and the tiles' pins: the AXI4-Lite registers, counters and reset
# synchronizers by the west ports, the pointers, global prefix, sequencer
# and spine control in the western half of the strip, and each lane's
# handshake registers along the bank bands and in the channels between the
# middle tiles. Islands therefore cover those areas evenly rather than
# following one placement.
proc spare_sites {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  # Tile rows, strip, bands and channels
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vce_tile"} {
      lappend tiles [$inst getBBox]
    }
  }
  set south_top    [$core yMin]
  set north_bottom [$core yMax]
  set channels     {}
  foreach box $tiles {
    if {[$box yMax] <= ([$core yMin] + [$core yMax]) / 2} {
      set south_top [expr {max($south_top, [$box yMax])}]
      set south_bottom [$box yMin]
      set west_edge {}
      foreach other $tiles {
        if {[$other yMin] == [$box yMin] && [$other xMax] <= [$box xMin]} {
          lappend west_edge [$other xMax]
        }
      }
      set channel_west [expr {[llength $west_edge] ? [tcl::mathfunc::max {*}$west_edge] : [$core xMin]}]
      lappend channels [expr {($channel_west + [$box xMin]) / 2}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
      set north_top [$box yMax]
    }
  }
  set strip_low  [expr {$south_top + ($north_bottom - $south_top) / 4}]
  set strip_high [expr {$north_bottom - ($north_bottom - $south_top) / 4}]
  set band_south [expr {([$core yMin] + $south_bottom) / 2}]
  set band_north [expr {($north_top + [$core yMax]) / 2}]
  set channels   [lsort -integer $channels]

  # Strip: two rows of islands at its quarter heights, from SPARE_STRIP_WEST
  # to SPARE_STRIP_EAST
  set sites {}
  set pitch [expr {round($::env(SPARE_STRIP_PITCH) * $dbu)}]
  set west  [expr {round($::env(SPARE_STRIP_WEST) * $dbu)}]
  set east  [expr {round($::env(SPARE_STRIP_EAST) * $dbu)}]
  for {set x $west} {$x <= $east} {incr x $pitch} {
    lappend sites [list $x $strip_low] [list $x $strip_high]
  }

  # West channel, beyond the strip's ends
  set channel [lindex $channels 0]
  lappend sites [list $channel [expr {$south_top - $pitch / 2}]] [list $channel [expr {$north_bottom + $pitch / 2}]]

  # Bands from SPARE_BAND_WEST to SPARE_BAND_EAST
  set pitch [expr {round($::env(SPARE_BAND_PITCH) * $dbu)}]
  set first [expr {round($::env(SPARE_BAND_WEST) * $dbu)}]
  set last  [expr {round($::env(SPARE_BAND_EAST) * $dbu)}]
  for {set x $first} {$x <= $last} {incr x $pitch} {
    lappend sites [list $x $band_south] [list $x $band_north]
  }

  # Each site of the strip and the bands moves to the middle of the gap
  # between M7 strap columns that holds it. The rail stacks under the straps
  # take horizontal tracks, and an island under one overflowed global
  # routing there.
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set moved {}
  foreach site $sites {
    lassign $site x y
    set left  [$core xMin]
    set right [$core xMax]
    foreach strap $straps {
      lassign $strap low high
      if {$high <= $x} {
        set left [expr {max($left, $high)}]
      } elseif {$low >= $x} {
        set right [expr {min($right, $low)}]
      } else {
        set right $low
      }
    }
    lappend moved [list [expr {($left + $right) / 2}] $y]
  }

  # Channels between the tiles, half way between the band and the strip
  foreach x [lrange $channels 1 end] {
    lappend moved [list $x [expr {($south_bottom + $south_top) / 2}]] \
                  [list $x [expr {($north_bottom + $north_top) / 2}]]
  }
  return $moved
}

# ==============================================================================
# scan_order.tcl: scan chains restitched along the clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree lookups
# ------------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The gate is the first clock gate above the leaf, or the clock port
proc clock_gate_of {inst} {
  while {$inst ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set inst [net_driver $input]
  }
  return root
}

# ------------------------------------------------------------------------------
# Walks by location
# ------------------------------------------------------------------------------
proc centroid {members} {
  set sx 0.0
  set sy 0.0
  foreach member $members {
    set sx [expr {$sx + [lindex $member 2]}]
    set sy [expr {$sy + [lindex $member 3]}]
  }
  return [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}

proc nearest_walk {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item end-1] - $x) + abs([lindex $item end] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set x [lindex $item end-1]
    set y [lindex $item end]
  }
  return $order
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------
# The flow sources hooks inside one procedure, where this script's names
# would meet the clock report's, so the work runs in a procedure of its own.
proc scan_order {} {
  set block [ord::get_db_block]

  # Clock leaf and gate of each scan flop
  set groups {}
  set flop_count 0
  set gate_cache {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "NULL"} {
      error "scan order: no clock driver at [$inst getName]"
    }
    set leaf_name [$leaf getName]
    if {![dict exists $gate_cache $leaf_name]} {
      dict set gate_cache $leaf_name [clock_gate_of $leaf]
    }
    lassign [$inst getLocation] x y
    dict lappend groups [dict get $gate_cache $leaf_name] [list $leaf_name $inst $x $y]
    incr flop_count
  }

  # Order: gate by gate, leaf by leaf, nearest flop next. Gates go west to
  # east by their centroid, so that the first chain starts near the scan
  # ports on the west edge.
  set gate_list {}
  dict for {gate members} $groups {
    lappend gate_list [concat [list $gate] [centroid $members]]
  }
  set gate_list [lsort -real -index 1 $gate_list]

  set sequence {}
  set x 0
  set y 0
  set leaf_count 0
  foreach gate_item $gate_list {
    set members [dict get $groups [lindex $gate_item 0]]
    set leaves {}
    foreach member $members {
      dict lappend leaves [lindex $member 0] $member
    }
    set leaf_list {}
    dict for {leaf leaf_members} $leaves {
      lappend leaf_list [concat [list $leaf] [centroid $leaf_members]]
    }
    foreach leaf_item [nearest_walk $leaf_list $x $y] {
      set leaf_members {}
      foreach member [dict get $leaves [lindex $leaf_item 0]] {
        lappend leaf_members [list [lindex $member 1] [lindex $member 2] [lindex $member 3]]
      }
      foreach member [nearest_walk $leaf_members $x $y] {
        lappend sequence [lindex $member 0]
        set x [lindex $member 1]
        set y [lindex $member 2]
      }
      incr leaf_count
    }
  }

  # Chains of equal length, in the order of the ports
  set chain_ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]
          && [$block findInst scan_out_buffer_$bit] ne "NULL"} {
      lappend chain_ports $bit
    }
  }
  set chain_ports [lsort -integer $chain_ports]
  set chain_count [llength $chain_ports]
  if {$chain_count == 0 || $flop_count == 0} {
    error "scan order: $chain_count chains, $flop_count scan flops"
  }

  set stitched 0
  set breaks 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set bit   [lindex $chain_ports $c]
    set first [expr {$c * $flop_count / $chain_count}]
    set last  [expr {($c + 1) * $flop_count / $chain_count - 1}]
    set chain [lrange $sequence $first $last]

    # A chain must not end on the first stage of a synchronizer
    if {[string match $::env(SCAN_END_EXCLUDE) [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain end end] [lrange $chain 0 end-1]]
    }

    set previous_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set previous_leaf ""
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set leaf [[net_driver [[$inst findITerm CLK] getNet]] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr breaks
      }
      set previous_leaf $leaf
      incr stitched
    }

    set buffer [$block findInst scan_out_buffer_$bit]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  # The old stitch may leave nets that drive nothing
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  puts "Scan order: $stitched flops in $chain_count chains, [dict size $groups] gates,\
   $leaf_count leaf groups, $breaks steps between leaves"
  for {set c 0} {$c < $chain_count} {incr c} {
    set first [expr {$c * $flop_count / $chain_count}]
    set last  [expr {($c + 1) * $flop_count / $chain_count - 1}]
    puts [format "  scan_in\[%d\] to scan_out\[%d\]  %5d flops" [lindex $chain_ports $c] \
            [lindex $chain_ports $c] [expr {$last - $first + 1}]]
  }
}

scan_order

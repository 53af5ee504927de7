# ==============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops by location
# ------------------------------------------------------------------------------
# Spare flops stay off the chains until a change puts them to use.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# Chains run from the scan inputs that drive nothing yet to the scan outputs
# of the same bit, which the RTL ties low. Bits that feed a block's own chains
# are left alone.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]
        && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend chain_ports $bit
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0 || [llength $flops] == 0} {
  error "scan stitch: $chain_count chains, [llength $flops] scan flops"
}

# Each chain takes a horizontal band of the core. It runs east along the lower
# half of its band and back west along the upper half, so that both of its
# ends lie near the scan ports on the west edge.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $total / $chain_count}]
  set last  [expr {($c + 1) * $total / $chain_count - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set east  [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set chain [concat $east $west]

  # A chain must not end on the first stage of a synchronizer, so such a
  # flop moves to the front of its chain.
  if {[string match $::env(SCAN_END_EXCLUDE) [[lindex $chain end 0] getName]]} {
    set chain [concat [lrange $chain end end] [lrange $chain 0 end-1]]
  }
  lappend chains $chain
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH has only QN, so each flop shifts in the complement of its neighbour's
# state. The shift test accounts for the inversion at every stage.
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set stitched 0
for {set c 0} {$c < $chain_count} {incr c} {
  set bit [lindex $chain_ports $c]
  set scan_in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set previous_net $scan_in_net
  foreach flop [lindex $chains $c] {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    incr stitched
  }

  # The RTL ties scan_out low: the tie cell gives way to a buffer from the
  # last flop of the chain.
  set scan_out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$scan_out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  foreach mterm [$buffer_master getMTerms] {
    switch [$mterm getIoType] {
      INPUT  { [$buffer findITerm [$mterm getName]] connect $previous_net }
      OUTPUT { [$buffer findITerm [$mterm getName]] connect $scan_out_net }
    }
  }
  lassign [[lindex [lindex $chains $c] end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Dangling tie cells
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# The new buffers join the supplies like every other cell
global_connect

puts "Scan stitch: $stitched flops in $chain_count chains"
for {set c 0} {$c < $chain_count} {incr c} {
  puts [format "  scan_in\[%d\] to scan_out\[%d\]  %5d flops" [lindex $chain_ports $c] \
          [lindex $chain_ports $c] [llength [lindex $chains $c]]]
}

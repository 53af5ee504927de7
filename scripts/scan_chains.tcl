# ============================================================================
# scan_chains.tcl: expected chain lengths for the shift testbench
# ============================================================================

proc read_chains {path} {
  if {![file exists $path]} {
    error "scan chains: no chain table $path"
  }
  set file [open $path]
  set chains {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[scan $line "%d %d %d %s %s" bit flops inversions end blocks] < 4} {
      error "scan chains: unreadable line in $path: $line"
    }
    if {![string match "scan_out\\\[$bit\\\]" $end]} {
      error "scan chains: chain $bit of $path ends at $end"
    }
    if {![info exists blocks]} {
      set blocks ""
    }
    dict set chains $bit [list $flops $inversions [split $blocks ,]]
    unset -nocomplain blocks
  }
  close $file
  if {[dict size $chains] == 0} {
    error "scan chains: $path holds no chain"
  }
  return $chains
}

set level_chains [read_chains $::env(CHAINS_LEVEL)]
set block_chains [expr {$::env(CHAINS_BLOCK) eq "" ? {} : [read_chains $::env(CHAINS_BLOCK)]}]

# ----------------------------------------------------------------------------
# Chains through blocks
# ----------------------------------------------------------------------------
# A chain of the top that enters a tile's scan_in[k] takes on the length and
# inversions of the tile's chain k.
set lengths {}
set inverts {}
dict for {bit chain} $level_chains {
  lassign $chain flops inversions blocks
  foreach pin $blocks {
    if {![regexp {/scan_in\[(\d+)\]$} $pin -> block_bit] || ![dict exists $block_chains $block_bit]} {
      error "scan chains: chain $bit passes $pin, which no block chain table gives"
    }
    lassign [dict get $block_chains $block_bit] block_flops block_inversions
    incr flops $block_flops
    incr inversions $block_inversions
  }
  lappend lengths $flops
  lappend inverts [expr {$inversions % 2}]
}

set file [open $::env(CHAINS_OUT) w]
puts $file "localparam int CHAINS = [llength $lengths];"
puts $file "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
close $file
puts "scan chains: [llength $lengths] chains, [tcl::mathop::+ {*}$lengths] flops"

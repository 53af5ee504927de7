# ==============================================================================
# clock_detach.tcl: tiles off core_clk before the tree builder
# ==============================================================================

# The builder would balance the tiles' clock pins into the registers' tree.
# They come off the net here and go onto the trunk's taps once the
# registers' trees are built.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm $::env(CLOCK_BLOCK_PIN)] disconnect
    incr detached
  }
}
puts "Clock detach: $detached tile clock pins"

# ------------------------------------------------------------------------------
# Source buffers behind the multiplexers
# ------------------------------------------------------------------------------
# Each clock port feeds one input of its multiplexer gate. A fixed buffer
# behind the gate keeps the builder from buffering ahead of it, which cost
# about 120 ps, and becomes the source of the tiles' trunk and of the registers'
# tree.
proc mux_output_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal]} {
        return [$out getNet]
      }
    }
  }
  error "clock detach: no gate behind port $port"
}

foreach {port name} {core_clk clock_core_source csr_clk clock_csr_source} {
  set source [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -net [get_nets [[mux_output_net $port] getName]] \
                -buffer_name $name -net_name ${name}_out]
  set_dont_touch $source
  set net [[[$block findInst [get_full_name $source]] findITerm Y] getNet]
  set ::env(CLOCK_[string toupper [lindex [split $port _] 0]]_NET) [$net getName]
  puts "Clock detach: $port from [get_full_name $source] on [$net getName]"
}

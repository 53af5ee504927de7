# ==============================================================================
# equiv_netlist.tcl: placed tile netlist for the equivalence check
# ==============================================================================

read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)

# ------------------------------------------------------------------------------
# Copy without scan outputs
# ------------------------------------------------------------------------------
# The RTL ties scan_out low and the reference leaves it out, so the copy
# drops the ports and keeps the chains' last buffers driving internal nets.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------
# The port buffer of EQUIV_FAULT_PORT becomes an inverter, so the copy
# differs from the RTL whatever the synthesis made of the logic behind it.
if {[info exists ::env(EQUIV_FAULT_PORT)]} {
  set port   $::env(EQUIV_FAULT_PORT)
  set driver ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "equiv_netlist: no buffer drives $port"
  }
  set buffer [[$driver getMaster] getName]
  $driver swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  puts "Planted fault: [$driver getName] on $port, $buffer swapped for INVx2_ASAP7_75t_L"
}

write_verilog $::env(EQUIV_COPY)

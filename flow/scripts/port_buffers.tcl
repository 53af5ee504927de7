# ==============================================================================
# port_buffers.tcl: a buffer at every data input port
# ==============================================================================

# Timing-driven global placement can take out a buffer that port buffering
# put in, and the port then meets logic directly, which sign-off fails. Such
# a port gets a buffer again at its pin, ahead of placement repair. Clock
# and scan inputs, unread inputs and ports that already meet a buffer or an
# inverter are left as they are.
proc port_buffers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set added {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[string match scan_in* $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set buffered 0
    foreach load [$net getITerms] {
      if {[regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$buffered || [llength [$net getITerms]] == 0} {
      continue
    }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name port_buffer -net_name port_net
    lappend added $name
  }
  puts "Port buffers: [llength $added] added [lrange $added 0 9]"
}

port_buffers

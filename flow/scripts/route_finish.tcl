# ==============================================================================
# route_finish.tcl: nets at the router's last markers routed again
# ==============================================================================

# The first call can end with a knot where bank pins and their port buffers
# meet a band's end-of-line rules on M4, and further calls from the same
# wires do not open it. The nets named at the markers lose their wires and
# are routed again, up to three rounds.
set block [ord::get_db_block]
set rounds 0
while {[detailed_route_num_drvs] > 0 && $rounds < 3} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set names {}
  foreach line [split [read $report] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $report
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Route finish: round [expr {$rounds + 1}], [llength $names] nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  incr rounds
}
puts "Route finish: [detailed_route_num_drvs] violations after $rounds further rounds"

# ==============================================================================
# landing_check.tcl: constraints, macros and supplies after global placement
# ==============================================================================

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set failures 0

proc result {name count detail} {
  global failures
  set verdict [expr {$count == 0 ? "pass" : "fail"}]
  puts [format "check %-24s %-4s %s" $name $verdict $detail]
  if {$count != 0} {
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# Every object query of the constraints is counted while they are read, and
# one that returns nothing is a fault.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename sdc_$query $query
}
result constraint_matches [llength $empty_queries] "[llength $empty_queries] queries found nothing"
foreach query $empty_queries {
  puts "  nothing for: $query"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
set setup_report $::env(CHECK_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set report [open $setup_report]
set lines [split [read $report] "\n"]
close $report

# The report holds a count line with its endpoints indented below, and
# possibly messages of the session in brackets. Any other line is not
# understood, and the check then fails.
set unconstrained 0
foreach line $lines {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[string trim $line] ne "" && ![regexp {^(\s+\S|\[(INFO|WARNING) )} $line]} {
    puts "  not understood: $line"
    set unconstrained -1
    break
  }
}
result unconstrained_endpoint $unconstrained "$unconstrained endpoints ($setup_report)"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
set faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "  $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  $name lies outside the core"
    incr faults
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "  $name is turned [$inst getOrient]"
    incr faults
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "  $name overlaps $other_name"
      incr faults
    }
  }
  lappend macros [list $name $box]
}
result macro_placement $faults "[llength $macros] macros, $faults faults"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr open_pins
    }
  }
}
result supply_pins $open_pins "$open_pins supply pins without a net"

set supplies 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  incr supplies
  set name [$net getName]
  # Cells stand off their rows after global placement, so the grid is judged
  # as at the floorplan and the cells' supply pins by the netlist above.
  set faults [catch {check_power_grid -net $name -floorplanning \
                       -error_file $::env(CHECK_DIR)/grid_$name.rpt} message]
  result supply_grid_$name $faults [expr {$faults ? $message : "joined"}]
}

result supply_nets [expr {$supplies < 2}] "$supplies supply nets"

puts "result [expr {$failures == 0 ? "pass" : "fail"}] $failures checks failed"
exit [expr {$failures == 0 ? 0 : 1}]

# ============================================================================
# export_level.tcl: netlist, parasitics and scan chains of one level
# ============================================================================

read_db $::env(EXPORT_DB)

set block  [ord::get_db_block]
set level  [$block getName]
set out    $::env(EXPORT_DIR)
set report [open $out/$level.export.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

note "level    $level"
note "database [file normalize $::env(EXPORT_DB)]"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fillers and decaps carry no logic and have no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/$level.v

# The kit's simulation models exist for RVT alone. Cells of the other
# thresholds have the same function, so the copy for simulation takes them.
set file [open $out/$level.v]
set text [read $file]
close $file
set count [regsub -all -line {^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL|R)(\s)} $text {\1R\3} text]
set file [open $out/$level.rvt.v w]
puts -nonewline $file $text
close $file
note "netlist  $level.v, $count cells ([llength $physical] physical masters left out)"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Only a routed level is extracted. The SPEF that the router writes from its
# placement estimates has the wrong capacitance unit, so an unrouted level
# gets none, and its wires count as ideal wherever this export is read.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
file delete $out/$level.spef
if {$routed} {
  source $::env(KIT_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $out/$level.spef
  note "spef     $level.spef, extracted from the routed wires"
} else {
  note "spef     none, the database is not routed"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# From a chain net, every scan input, block scan input or scan output port
# that it reaches through buffers and inverters, with the inversions on the
# way.
proc chain_loads {net inversions depth} {
  set found {}
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [list port [$term getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm $inversions]
    } elseif {$depth < 64 && [regexp {^(BUF|INV|HB)} $master]} {
      set step [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Each SDFH stores the complement of its scan input on QN, so every flop of a
# chain inverts once.
set chain_file [open $out/$level.chains w]
set chained    0
set faults     0
for {set bit 0} {[set port [$block findBTerm "scan_in\[$bit\]"]] ne "NULL"} {incr bit} {
  set net        [$port getNet]
  set flops      0
  set inversions 0
  set blocks     {}
  set end        ""
  while {$end eq ""} {
    set loads [chain_loads $net 0 0]
    if {[llength $loads] != 1} {
      set end "fault:[llength $loads]_loads_after_${flops}_flops"
      break
    }
    lassign [lindex $loads 0] kind item steps
    incr inversions $steps
    switch $kind {
      flop {
        incr flops
        incr inversions
        set net [[$item findITerm QN] getNet]
      }
      block {
        set inst [[$item getInst] getName]
        set pin  [string map {scan_in scan_out} [[$item getMTerm] getName]]
        lappend blocks "$inst/[[$item getMTerm] getName]"
        set net [[[$item getInst] findITerm $pin] getNet]
      }
      port {
        set end $item
      }
    }
    if {$flops > 100000} {
      set end "fault:loop"
    }
  }
  if {$end ne "scan_out\[$bit\]"} {
    incr faults
  }
  incr chained $flops
  puts $chain_file [format "%-3d %6d %6d  %-14s %s" $bit $flops $inversions $end [join $blocks ,]]
}
close $chain_file

# Spare flops stand off the chains and off the clock tree, their clock on
# the island's tie, until a change puts one to use as a register
set registers   0
set spare_flops 0
set used_flops  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {![string match spare_* [$inst getName]]} {
      incr registers
    } elseif {$clock ne "NULL" && ![string match spare_*_tie_* [$clock getName]]} {
      incr registers
      incr used_flops
    } else {
      incr spare_flops
    }
  }
}
note "chains   $bit, $chained scan flops of $registers registers, $faults chains with a fault"
note "spares   $spare_flops spare flops off the chains, $used_flops in use as registers"
close $report

# ============================================================================
# clock_late_register.tcl: deliberate fault, one register clocked late
# ============================================================================

read_db $::env(FAULT_DB_IN)

set db     [ord::get_db]
set block  [ord::get_db_block]
set master [$db findMaster HB4xp67_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "clock fault: no HB4xp67_ASAP7_75t_L in the database"
}

# The register with the lowest name, so that the fault lands on the same one
# in every run
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list [$inst getName] $inst]
  }
}
if {[llength $registers] == 0} {
  error "clock fault: no scan flop in the database"
}
set register [lindex [lsort -index 0 $registers] 0 1]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
lassign [$register getLocation] x y

# Six delay cells between the leaf clock net and the register
$clock_pin disconnect
for {set stage 0} {$stage < 6} {incr stage} {
  set cell [odb::dbInst_create $block $master planted_clock_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block planted_clock_net_$stage]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
global_connect

write_db $::env(FAULT_DB_OUT)
puts "Planted fault: six delay cells on the clock of [$register getName]"

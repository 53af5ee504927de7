# ==============================================================================
# scan_swap.tcl: plain flops replaced by their scan twins
# ==============================================================================

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# The twin has the same D, CLK and QN, so the function is kept while SE is
# low. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_$suffix]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
        && ![string match ICG* [$master getName]]} {
    incr remaining
  }
}
puts "Scan swap: $swapped flops replaced, $remaining other sequential cells left"
if {$remaining > 0} {
  error "scan swap: $remaining registers have no scan twin"
}

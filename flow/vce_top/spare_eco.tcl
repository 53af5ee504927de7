# ==============================================================================
# spare_eco.tcl: STATUS error change on the top's spare cells
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
source $::env(FLOW_DIR)/vce_top/layer_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/spare_eco_summary.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "spare eco: no net $name"
  }
  return $net
}

proc iterm_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# The driver of a net, as INSTANCE/PIN MASTER
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  return none
}

# ------------------------------------------------------------------------------
# Nets of the released slave
# ------------------------------------------------------------------------------
# The released netlist names its gates and nets by number, so each net that
# the change taps is named here with the gate that drives it. The script
# stops if the database is not the release's. A tapped net is routed anew,
# so the taps are nets that lie on M4 and below: the read take comes from
# the delayed copy that enables the read clock gate, the reset from the
# first hold buffer behind its register, and the scan enable from the
# trunk of its tree.
set taps {
  write_fire        _09269_  {_14685_/Y INVx3_ASAP7_75t_L}
  write_mapped      _09261_  {_14677_/Y OA211x2_ASAP7_75t_L}
  write_address_2   _09252_  {_14668_/Y AO32x1_ASAP7_75t_L}
  write_address_3_n _09256_  {_14672_/Y INVx1_ASAP7_75t_L}
  read_take         net56532 {hold57114/Y HB2xp67_ASAP7_75t_L}
  read_take_n       _09274_  {_14690_/Y INVx1_ASAP7_75t_L}
  read_unmapped     _09273_  {_14689_/Y AO21x1_ASAP7_75t_L}
  read_status       _08091_  {_13555_/Y AND4x1_ASAP7_75t_L}
  reset             net55867 {hold56449/Y HB4xp67_ASAP7_75t_L}
  read_data_2_n     _08100_  {_13564_/Y OA332x1_ASAP7_75t_L}
  scan_enable       net21783 {rebuffer21789/Y BUFx5_ASAP7_75t_L}
  csr_clock_leaf    clknet_leaf_1__03840_ {clkbuf_leaf_1__03840_/Y BUFx12f_ASAP7_75t_L}
  tie_low_23        spare_23_tie_low {spare_23_tielo_0/L TIELOx1_ASAP7_75t_L}
}
foreach {role name expected} $taps {
  set net [net_of $name]
  if {[driver_of $net] ne $expected} {
    error "spare eco: net $name ($role) is driven by [driver_of $net], not $expected"
  }
  set tap($role) $net
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Island 23 lies above the write-address registers and island 01 below the
# read-data registers, both at the west end of the strip. Each row gives
# the spare, and its pins with the net that each takes: a tap of the table
# above, or a new net of the change.
#
#   status_error     = set | status_error & ~clear, cleared by reset
#   set              = write_fire & write_error_next | read_take & read_unmapped
#   write_error_next = ~write_mapped | write_address == STATUS
#   clear            = read_take & read_address == STATUS
#
# Within the mapped offsets, STATUS is the only one with bit 2 set and bit 3
# clear, so two NAND gates decode the write. The read data's bit 2 takes
# status_error where the read address is STATUS, ahead of its own hold
# buffers.
#
# The AXI4-Lite inputs reach the new register's data through four gates
# alone, which missed the layout's hold margin by about 70 ps at the fast
# corner. A buffer, an XOR and an XNOR gate (their second inputs tied low)
# and an inverter ahead of the register's data pin make up most of it. The
# layout's 75 ps of hold uncertainty on csr_clk covers the AXI4-Lite ports
# in shift mode, where their budgets count from test_clk's mean arrival;
# with the buffer and the XOR gate alone, the project's flat timing held
# that path by 3.6 ps.
set spares {
  spare_23_nand2_0 {A tap:write_address_2 B tap:write_address_3_n Y new:write_status_n}
  spare_23_nand2_1 {A tap:write_mapped B new:write_status_n Y new:write_error_next}
  spare_23_aoi22_0 {A1 tap:write_fire A2 new:write_error_next B1 tap:read_take B2 tap:read_unmapped Y new:error_set_n}
  spare_01_inv_0   {A tap:read_status Y new:read_status_n}
  spare_01_nor2_0  {A tap:read_take_n B new:read_status_n Y new:error_clear}
  spare_23_oai21_0 {A1 new:status_error_n A2 new:error_clear B new:error_set_n Y new:error_next}
  spare_23_inv_0   {A new:error_next Y new:error_next_n}
  spare_23_nor2_0  {A tap:reset B new:error_next_n Y new:status_error_next}
  spare_23_buf_0   {A new:status_error_next Y new:status_error_delayed}
  spare_23_xor2_0  {A new:status_error_delayed B tap:tie_low_23 Y new:status_error_later}
  spare_23_xnor2_0 {A new:status_error_later B tap:tie_low_23 Y new:status_error_d_n}
  spare_23_inv_1   {A new:status_error_d_n Y new:status_error_d}
  spare_23_flop_0  {CLK tap:csr_clock_leaf D new:status_error_d SE tap:scan_enable QN new:status_error_n}
  spare_01_oai21_0 {A1 new:read_status_n A2 new:status_error_n B tap:read_data_2_n Y new:read_data_2}
}

# Pins of released gates that move to a new net
set moves {
  _14687_/B1   new:write_error_next
  hold54297/A  new:read_data_2
}

proc eco_net {spec} {
  lassign [split $spec :] kind name
  if {$kind eq "tap"} {
    return $::tap($name)
  }
  set net [$::block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_$name]
  }
  return $net
}

# Spare cells, their ties and the clock nets are dont_touch, which bars
# edits of their connections too: the mark is lifted for the edit alone.
proc connect {iterm spec} {
  set old [$iterm getNet]
  set new [eco_net $spec]
  set marks {}
  foreach net [list $old $new] {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend marks $net
      $net setDoNotTouch 0
    }
  }
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    lappend marks $inst
    $inst setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $new
  foreach object $marks {
    $object setDoNotTouch 1
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  note [format "connect %-22s %-26s was %s" $pin [[eco_net $spec] getName] \
          [expr {$old eq "NULL" ? "open" : [$old getName]}]]
  return $old
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# The incremental session keeps every global route but those of the nets
# whose pins change.
global_route -start_incremental

set cells_before [llength [$block getInsts]]
set changed_nets {}
foreach {name pins} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "spare eco: no spare $name"
  }
  foreach {pin spec} $pins {
    set iterm [iterm_of $name $pin]
    if {[$iterm getNet] eq [eco_net $spec]} {
      continue
    }
    set old [connect $iterm $spec]
    if {$old ne "NULL" && ![string match *_tie_low [$old getName]]} {
      error "spare eco: $name/$pin was on [$old getName], not on its island's tie"
    }
    lappend changed_nets [[eco_net $spec] getName]
  }
  $inst setDoNotTouch 1
}
foreach {pin spec} $moves {
  lassign [split $pin /] name pin_name
  set old [connect [iterm_of $name $pin_name] $spec]
  lappend changed_nets [$old getName] [[eco_net $spec] getName]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The new register joins the chain ahead of the register nearest to it on
# the same clock leaf, so that its shift path needs no hold delay.
set flop  [$block findInst spare_23_flop_0]
lassign [$flop getLocation] flop_x flop_y
set next  ""
set best  1e12
foreach iterm [$tap(csr_clock_leaf) getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq $flop || [string match *_sync.* [$inst getName]]} {
    continue
  }
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < $best} {
    set best $distance
    set next $inst
  }
}
if {$next eq ""} {
  error "spare eco: no scan register on [$tap(csr_clock_leaf) getName]"
}
set chain_net [[$next findITerm SI] getNet]
set tap(chain) $chain_net
connect [$flop findITerm SI] tap:chain
connect [$next findITerm SI] new:status_error_n
lappend changed_nets [$chain_net getName]
note [format "scan    %s joins the chain ahead of %s, %.1f um apart" [$flop getName] [$next getName] [expr {$best / 1000.0}]]

set islands [dict create]
foreach {name pins} $spares {
  regexp {^spare_(\d+)_(.+)$} $name -> island kind
  dict lappend islands $island $kind
}
dict for {island kinds} $islands {
  note "spares  island $island: [llength $kinds] in use, [join $kinds {, }]"
}

set changed_nets [lsort -unique $changed_nets]
if {[llength [$block getInsts]] != $cells_before} {
  error "spare eco: the cell count changed"
}
note "nets    [llength $changed_nets] changed: [join $changed_nets { }]"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The router's own hook holds the changed nets to their layers
set ::eco_nets $changed_nets
if {[info exists ::env(ECO_LAYERS_TCL)]} {
  source $::env(ECO_LAYERS_TCL)
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/spare_eco_drc.rpt -verbose 1
note "route   [detailed_route_num_drvs] violations"

# ------------------------------------------------------------------------------
# Timing of the new logic
# ------------------------------------------------------------------------------
# As in the extracted-layout stage, each corner reads the parasitics itself.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# The endpoints that the change feeds, with the layout's margins of the
# constraints (the csr_clk hold uncertainty of the layout is 75 ps).
set endpoints [list spare_23_flop_0/D spare_23_flop_0/SI u_csr.write_error\$_DFFE_PP_/D \
                 u_csr.s_axil_rdata\[2\]\$_DFF_P_/D "[$next getName]/SI"]
note "timing  layout constraints: csr_clk hold uncertainty 75 ps (sign-off 10 ps)"
foreach corner $::env(CORNERS) {
  foreach endpoint $endpoints {
    set line [format "timing  %-5s %-34s" $corner $endpoint]
    foreach kind {max min} {
      set path [find_timing_paths -to [get_pins $endpoint] -path_delay $kind -scene $corner]
      append line [format "  %s %7.1f ps from %-28s" [expr {$kind eq "max" ? "setup" : "hold"}] \
                     [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    note $line
  }
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(RESULTS_DIR)/6_base.sdc $::env(RESULTS_DIR)/6_final.sdc
close $report

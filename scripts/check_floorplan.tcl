# ============================================================================
# check_floorplan.tcl: placed layout against floorplan and scan targets
# ============================================================================

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(FLOORPLAN_LEFS)] ? $::env(FLOORPLAN_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set level    [$block getName]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {name passed detail} {
  puts [format "%-4s %-18s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc setting {name} {
  set file [open $::env(FLOORPLAN_CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^\\s*export\\s+$name\\s*\[:?\]?=\\s*(\\S+)" $text -> value]} {
    error "$::env(FLOORPLAN_CONFIG) sets no $name"
  }
  return $value
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return block
  }
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  switch -regexp -- [$master getName] {
    {^(TAPCELL|FILLER|DECAP)} { return physical }
    {^ICG}                    { return gate }
    {^SDF}                    { return scan }
  }
  return [expr {[$master isSequential] ? "register" : "logic"}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Utilization is counted over the core without taps. Port and repair buffers
# added in placement raise it, so it is held within 3 points of the target.
array set target {
  vce_tile,utilization  52
  vce_tile,tolerance    3
  vce_tile,aspect       2.5
  vce_tile,layer        M6
  vce_tile,chains       4
  vce_top,layer         M7
  vce_top,chains        4
  vce_top,tile_chains   4
  vce_top,channel       10.0
  vce_top,channel_limit 12.0
}
if {![info exists target($level,layer)]} {
  error "no targets for design $level"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
result max_layer [expr {[setting MAX_ROUTING_LAYER] eq $target($level,layer)}] \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target $target($level,layer)"
if {$level eq "vce_tile"} {
  result set_utilization [expr {[setting TILE_UTILIZATION] == $target(vce_tile,utilization)}] \
    "TILE_UTILIZATION [setting TILE_UTILIZATION], target $target(vce_tile,utilization)"
  result set_aspect [expr {[setting TILE_ASPECT] == $target(vce_tile,aspect)}] \
    "TILE_ASPECT [setting TILE_ASPECT], target $target(vce_tile,aspect)"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set cell_area 0.0
set unplaced  0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[cell_kind $inst] ni {block physical}} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

if {$level eq "vce_tile"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {abs($aspect / $target(vce_tile,aspect) - 1.0) <= 0.01}] \
    [format "die %.2f x %.2f um, %.3f:1, target %.1f:1 within 1%%" [um [$die dx]] [um [$die dy]] $aspect $target(vce_tile,aspect)]

  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  result utilization [expr {abs($utilization - $target(vce_tile,utilization)) <= $target(vce_tile,tolerance)}] \
    [format "%.2f%% of the core, target %d%% within %d points" $utilization $target(vce_tile,utilization) $target(vce_tile,tolerance)]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set bus_width [dict create]
foreach term [$block getBTerms] {
  dict incr bus_width [regsub {\[\d+\]$} [$term getName] ""]
}

# Bank ports of lanes 0 to 3 face the south row's banks, lanes 4 to 7 the
# north row's.
proc expected_side {name} {
  if {$::level eq "vce_tile"} {
    switch -glob -- $name {
      spine_* - up_*                                       { return north }
      rd_* - wr_*                                          { return south }
      clk - rst_n - scan_* - ctl_* - tile_id*  { return west }
    }
  } elseif {[regexp {^((?:rd|wr)_\w+)\[(\d+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / ([dict get $::bus_width $bus] / 8)}]
    return [expr {$lane < 4 ? "south" : "north"}]
  } else {
    switch -glob -- $name {
      uop_* - s_axil_* - *_clk - *_rst_n - test_mode - scan_* { return west }
    }
  }
  return unknown
}

set max_level [[$tech findLayer $target($level,layer)] getRoutingLevel]
set misplaced {}
set too_high  {}
set west_top  {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set side none
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend too_high $name
      }
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set wanted [expected_side $name]
  if {$side ne $wanted} {
    lappend misplaced "$name $side (wanted $wanted)"
  }
  if {$side eq "west"} {
    lappend west_top [list $name $centre]
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
result pin_layers [expr {[llength $too_high] == 0}] "[llength $too_high] pins above $target($level,layer) [lrange $too_high 0 4]"

if {$level eq "vce_tile"} {
  set highest [lindex [lsort -real -decreasing -index 1 $west_top] 0]
  set gap     [um [expr {[$die yMax] - [lindex $highest 1]}]]
  result clock_pin [expr {[lindex $highest 0] eq "clk" && $gap <= 5.0}] \
    [format "%s is highest on the west edge, %.2f um below the north edge (clk within 5 um)" [lindex $highest 0] $gap]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A cell may not sit on a tile, in a tile's halo or in a hard blockage.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "block"} {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    lassign [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}] left bottom right top
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "block" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout owner x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      lappend intruders "[$inst getName] in $owner"
    }
  }
}
result keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in [llength $keepouts] keep-outs [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# From a net, the scan input, block pin or output port that it reaches
# through buffers and inverters. Each chain net must reach exactly one.
proc chain_loads {net depth} {
  set found {}
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set kind [cell_kind $inst]
    if {$kind eq "scan" && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$kind eq "block" && [string match scan_in* $pin]} {
      lappend found [list block "[$inst getName]/$pin"]
    } elseif {$depth < 32 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc trace_chain {net} {
  set flops {}
  while {1} {
    set loads [chain_loads $net 0]
    if {[llength $loads] == 0} {
      return [list $flops "an open net after [llength $flops] flops"]
    }
    if {[llength $loads] > 1} {
      return [list $flops "a fork to [llength $loads] loads after [llength $flops] flops"]
    }
    lassign [lindex $loads 0] kind item
    if {$kind ne "flop"} {
      return [list $flops $item]
    }
    if {[lsearch -exact $flops $item] >= 0} {
      return [list $flops "loop"]
    }
    lappend flops $item
    set net [[$item findITerm QN] getNet]
  }
}

set chained {}
set chain_faults {}
set first_top_chain [expr {$level eq "vce_top" ? 8 * $target(vce_top,tile_chains) : 0}]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [trace_chain $start] flops end
  if {$chain < $first_top_chain} {
    set tile [expr {$chain / $target(vce_top,tile_chains)}]
    set pin  [expr {$chain % $target(vce_top,tile_chains)}]
    set wanted "u_tile_$tile/scan_in\[$pin\]"
    if {$end ne $wanted} {
      lappend chain_faults "scan_in\[$chain\] reaches $end, not $wanted"
    }
    set inst [$block findInst u_tile_$tile]
    set back [expr {$inst eq "NULL" ? "" : [$inst findITerm "scan_out\[$pin\]"]}]
    lassign [expr {$back eq "" || [$back getNet] eq "NULL" ? {{} none} : [trace_chain [$back getNet]]}] flops end
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  }
  lappend chained {*}$flops
}
set chains [expr {$chain - $first_top_chain}]
result chain_count [expr {$chains == $target($level,chains)}] \
  "$chains chains of the level's own registers, target $target($level,chains)"
result chain_ends [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 2]"

set plain       0
set missing     0
set repeated    0
set spare_flops 0
set lookup   [dict create]
foreach flop $chained {
  if {[dict exists $lookup [$flop getName]]} {
    incr repeated
  }
  dict set lookup [$flop getName] 1
}
foreach inst [$block getInsts] {
  switch [cell_kind $inst] {
    register { incr plain }
    scan     { if {![dict exists $lookup [$inst getName]]} { incr missing } }
    spare    { if {[[$inst getMaster] isSequential]} { incr spare_flops } }
  }
}
result chain_registers [expr {$plain == 0 && $missing == 0 && $repeated == 0}] \
  "[llength $chained] scan flops on chains, $missing scan flops off them, $repeated on two, $plain plain registers, $spare_flops spare flops off the chains"

# ----------------------------------------------------------------------------
# Tile rows and channels
# ----------------------------------------------------------------------------
if {$level eq "vce_top"} {
  set rows {south {0 1 2 3} north {4 5 6 7}}
  set wrong_orient {}
  set widths {}
  dict for {row tiles} $rows {
    set west [$die xMin]
    foreach tile $tiles {
      set inst [$block findInst u_tile_$tile]
      if {$inst eq "NULL"} {
        error "the layout holds no u_tile_$tile"
      }
      set orient [expr {$row eq "south" ? "R0" : "MX"}]
      if {[$inst getOrient] ne $orient} {
        lappend wrong_orient "u_tile_$tile [$inst getOrient] (wanted $orient)"
      }
      set box [$inst getBBox]
      lappend widths [list u_tile_$tile [um [expr {[$box xMin] - $west}]]]
      set west [$box xMax]
    }
  }
  foreach tile {0 1 2 3} {
    set south [[$block findInst u_tile_$tile] getBBox]
    set north [[$block findInst u_tile_[expr {$tile + 4}]] getBBox]
    if {[$north xMin] != [$south xMin] || [$north yMin] <= [$south yMax]} {
      lappend wrong_orient "u_tile_[expr {$tile + 4}] is not above u_tile_$tile"
    }
  }
  result tile_rows [expr {[llength $wrong_orient] == 0}] "[llength $wrong_orient] faults [lrange $wrong_orient 0 2]"

  set bad_channels {}
  foreach width $widths {
    lassign $width name value
    if {$value < $target(vce_top,channel) - 0.01 || $value > $target(vce_top,channel_limit)} {
      lappend bad_channels [format "%s %.2f um" $name $value]
    }
  }
  result channels [expr {[llength $bad_channels] == 0}] \
    "[llength $bad_channels] channels west of a tile outside $target(vce_top,channel) to $target(vce_top,channel_limit) um [lrange $bad_channels 0 3]"
}

puts [format "%s: %d checks failed" $level $failures]
exit [expr {$failures == 0 ? 0 : 1}]

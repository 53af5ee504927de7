# ==============================================================================
# spare_cells.tcl: spare-cell islands for metal-only changes
# ==============================================================================

# The flow sources hooks inside one procedure, so the work runs in procedures
# of its own and shares nothing with the caller.

# ------------------------------------------------------------------------------
# Island content
# ------------------------------------------------------------------------------
# kind, master, count. The tie-low cell holds every input of the island,
# and the tie-high cell stands open for a change that needs a logic one.
set ::spare_content {
  inv    INVx2_ASAP7_75t_L    2
  buf    BUFx2_ASAP7_75t_L    1
  nand2  NAND2x1_ASAP7_75t_L  2
  nor2   NOR2x1_ASAP7_75t_L   2
  nand3  NAND3x1_ASAP7_75t_L  1
  nor3   NOR3x1_ASAP7_75t_L   1
  aoi21  AOI21x1_ASAP7_75t_L  1
  aoi22  AOI22x1_ASAP7_75t_L  1
  oai21  OAI21x1_ASAP7_75t_L  1
  oai22  OAI22x1_ASAP7_75t_L  1
  xor2   XOR2x2_ASAP7_75t_L   1
  xnor2  XNOR2x2_ASAP7_75t_L  1
  delay  HB4xp67_ASAP7_75t_L  1
  flop   SDFHx1_ASAP7_75t_L   1
  tiehi  TIEHIx1_ASAP7_75t_L  1
  tielo  TIELOx1_ASAP7_75t_L  1
}

# Rows that an island spans
set ::spare_island_rows 2

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Placed cells (taps, port buffers, earlier islands) and rows cut by macros
# are kept out of; cells not yet placed are ignored.
proc spare_taken {block row} {
  set box   [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]
          && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  return $taken
}

# First free x at or right of x in a row for a cell of width w, or -1
proc spare_fit {row taken x width} {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set x    [expr {[$box xMin] + int(ceil(double($x - [$box xMin]) / $site)) * $site}]
  if {$x < [$box xMin]} {
    set x [$box xMin]
  }
  while {$x + $width <= [$box xMax]} {
    set clash 0
    foreach span $taken {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set clash [expr {max($clash, $high)}]
      }
    }
    if {!$clash} {
      return $x
    }
    set x [expr {[$box xMin] + int(ceil(double($clash - [$box xMin]) / $site)) * $site}]
  }
  return -1
}

# ------------------------------------------------------------------------------
# One island
# ------------------------------------------------------------------------------
# The island's cells fill spare_island_rows rows from the one nearest the
# site, each row centred on the site's x. Every cell is fixed and marked
# dont-touch, and its inputs join the island's tie-low net.
proc spare_island {index x y} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set tag   [format spare_%02d $index]

  # Rows nearest the site that reach its x
  set near {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend near [list [expr {abs([$box yMin] - $y)}] [$box yMin] $row]
    }
  }
  set near [lsort -integer -index 0 $near]
  if {[llength $near] < $::spare_island_rows} {
    error "spare cells: no rows at $tag ($x, $y)"
  }
  set rows {}
  foreach entry [lrange $near 0 [expr {$::spare_island_rows - 1}]] {
    lappend rows [lindex $entry 2]
  }

  # Cells of the island, widest first, dealt over the rows
  set cells {}
  foreach {kind name count} $::spare_content {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cells: no master $name"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $kind $n $master [$master getWidth]]
    }
  }
  set cells [lsort -integer -decreasing -index 3 $cells]
  set loads {}
  foreach row $rows {
    lappend loads 0
  }
  set share {}
  foreach cell $cells {
    set lightest 0
    for {set r 1} {$r < [llength $rows]} {incr r} {
      if {[lindex $loads $r] < [lindex $loads $lightest]} {
        set lightest $r
      }
    }
    lset loads $lightest [expr {[lindex $loads $lightest] + [lindex $cell 3]}]
    dict lappend share $lightest $cell
  }

  # Tie-low net of the island
  set tie_net [odb::dbNet_create $block ${tag}_tie_low]
  $tie_net setSigType SIGNAL

  # Placement row by row, from the left end of the row's share
  set made {}
  for {set r 0} {$r < [llength $rows]} {incr r} {
    set row    [lindex $rows $r]
    set taken  [spare_taken $block $row]
    set cursor [expr {$x - [lindex $loads $r] / 2}]
    set ymin   [[$row getBBox] yMin]
    foreach cell [lsort -index 0 [dict get $share $r]] {
      lassign $cell kind n master width
      set at [spare_fit $row $taken $cursor $width]
      if {$at < 0} {
        error "spare cells: no room for ${tag}_${kind}_$n"
      }
      set inst [odb::dbInst_create $block $master ${tag}_${kind}_$n]
      $inst setOrient [$row getOrient]
      $inst setLocation $at $ymin
      $inst setPlacementStatus FIRM
      lappend taken [list $at [expr {$at + $width}]]
      set cursor [expr {$at + $width}]
      lappend made $inst
    }
  }

  # Inputs on the tie-low net, the tie-low output driving it
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {[[$inst getMaster] getName] eq [spare_master tielo]} {
        $iterm connect $tie_net
      }
    }
  }
  foreach inst $made {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  return [llength $made]
}

proc spare_master {kind} {
  foreach {name master count} $::spare_content {
    if {$name eq $kind} {
      return $master
    }
  }
  error "spare cells: no kind $kind"
}

# ------------------------------------------------------------------------------
# Islands of the level
# ------------------------------------------------------------------------------
# SPARE_SITES_TCL defines spare_sites, which returns the island sites of the
# level in database units.
proc spare_cells {} {
  source $::env(SPARE_SITES_TCL)
  set sites [spare_sites]
  set total 0
  set index 0
  foreach site $sites {
    lassign $site x y
    incr total [spare_island $index $x $y]
    incr index
  }
  global_connect
  puts "Spare cells: $total cells in $index islands"
}

spare_cells

# ==============================================================================
# clock_trunk.tcl: core_clk trunk and branches along the spine strip
# ==============================================================================

# This runs once the registers' trees are built, so that the root ahead of
# them and the taps to the tiles can be balanced against each other.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_net [$block findNet $::env(CLOCK_CORE_NET)]
set csr_net  [$block findNet $::env(CLOCK_CSR_NET)]

proc new_buffer {name x y} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc drive_once {inst net_name} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [drive $inst $net_name]
  }
  return $net
}

# ------------------------------------------------------------------------------
# Tile columns and the strip
# ------------------------------------------------------------------------------
set columns {}
set south_tops {}
set north_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [$inst findITerm $::env(CLOCK_BLOCK_PIN)]
  if {[$inst getOrient] eq "MX"} {
    lappend north_bottoms [$box yMin]
  } else {
    lappend south_tops [$box yMax]
  }
}
set strip_middle [expr {([tcl::mathfunc::max {*}$south_tops] + [tcl::mathfunc::min {*}$north_bottoms]) / 2.0 / $dbu}]
set column_edges [lsort -integer [dict keys $columns]]

# ------------------------------------------------------------------------------
# Root, trunk and one tap per column
# ------------------------------------------------------------------------------
# The root stands beside the source buffer at the west edge. Each column's tap
# stands in the channel west of it, halfway between its south and north
# tiles' clock pins.
set loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
}

set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
foreach iterm [$core_net getITerms] {
  lassign [[$iterm getInst] getLocation] source_x source_y
}
set root [new_buffer clock_root [expr {$core_x + 1.0}] [expr {double($source_y) / $dbu}]]
[$root findITerm A] connect $core_net
set root_net [drive $root clock_root_out]

# From the root the trunk runs east along the middle of the strip to the
# point halfway between the second and third columns, where it splits into a
# west and an east branch. Each branch ends halfway between its two columns
# and drives their two taps. Every tap thus sees the same cells and the same
# lengths of wire, at every corner. A fishbone with its near taps padded by
# cells left the tile pins 4.3 ps apart at SS but 21.1 ps at FF, because the
# far taps' wire does not speed up with the pads; the farthest tap's way is
# no longer here (the root to each tap runs about as far as it did to the
# fishbone's last column).
if {[llength $column_edges] != 4} {
  error "clock trunk: [llength $column_edges] tile columns, the tree is drawn for 4"
}
set tap_x {}
foreach edge $column_edges {
  lappend tap_x [expr {double($edge) / $dbu - $::env(TOP_CHANNEL) / 2.0 + 2.0}]
}
set branch_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}] \
                   [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]]
set split_x  [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2.0}]
set root_x   [expr {$core_x + 1.0}]

set trunk [new_buffer clock_trunk_1 [expr {($root_x + $split_x) / 2.0}] $strip_middle]
[$trunk findITerm A] connect $root_net
set trunk_net [drive $trunk clock_trunk_1_out]

foreach side {0 1} {
  set split [new_buffer clock_split_$side $split_x $strip_middle]
  [$split findITerm A] connect $trunk_net
  set split_net [drive $split clock_split_${side}_out]

  set branch [new_buffer clock_branch_$side [lindex $branch_x $side] $strip_middle]
  [$branch findITerm A] connect $split_net
  set branch_net [drive $branch clock_branch_${side}_out]

  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set tap [new_buffer clock_tap_$column [lindex $tap_x $column] $strip_middle]
    [$tap findITerm A] connect $branch_net
    set tap_net [drive $tap clock_tap_${column}_out]
    foreach iterm [dict get $columns [lindex $column_edges $column]] {
      $iterm connect $tap_net
    }
  }
}

# The top's own registers hang on a root of their own beside the trunk's,
# so that either can be delayed to the other.
set register_root [new_buffer clock_register_root [expr {$core_x + 3.0}] [expr {double($source_y) / $dbu}]]
[$register_root findITerm A] connect $core_net
set register_net [drive $register_root clock_registers]
foreach iterm $loads {
  $iterm connect $register_net
}

# csr_clk's registers likewise hang on a root of their own
set csr_root [new_buffer clock_csr_root [expr {$core_x + 5.0}] [expr {double($source_y) / $dbu}]]
set csr_loads {}
foreach iterm [$csr_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend csr_loads $iterm
  }
}
foreach iterm $csr_loads {
  $iterm disconnect
  $iterm connect [drive_once $csr_root clock_csr]
}
[$csr_root findITerm A] connect $csr_net

# The trunk's nets are routed at twice the width and spacing, which takes
# about 45 ps off the way to the far column at the slow corner.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[regexp {^clock_(root|trunk|split|branch)_\d+_out$|^clock_root_out$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
global_connect
detailed_placement

puts [format "Clock trunk: %d columns on the strip at y %.2f um" [llength $column_edges] $strip_middle]

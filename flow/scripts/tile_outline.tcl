# ==============================================================================
# tile_outline.tcl: tile outline from the netlist's cell area
# ==============================================================================

# The stock floorplan step sizes cells before any later step bars the kit's
# thin cells, so they are barred here.
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell area with scan flops
# ------------------------------------------------------------------------------
# Plain flops are counted at the size of the scan twin that replaces them
# after the floorplan, so the outline holds its utilization once scan is in.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set master [$db findMaster SDFHx${size}_$suffix]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect      $::env(TILE_ASPECT)
set margin      $::env(TILE_MARGIN)

# The die holds the aspect ratio and the core, inside the margin, holds the
# utilization: rows are added until the core is large enough. TILE_ROWS
# keeps a released outline instead, which must still hold the utilization.
set needed_area [expr {$cell_area / $utilization}]
if {[info exists ::env(TILE_ROWS)]} {
  set rows $::env(TILE_ROWS)
} else {
  set rows [expr {int(sqrt($needed_area / $aspect) / $row_height)}]
}
# The top puts the north and south pins on its own M3 and M5 tracks, which
# meet the tile's only when the die width less one margin is a whole number
# of their common pitch. The width grows by sites until it is.
set dbu_pitch  [expr {round($::env(TILE_EDGE_PIN_PITCH) * $dbu)}]
set dbu_margin [expr {round($margin * $dbu)}]
set dbu_site   [expr {round($site_width * $dbu)}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set die_height  [expr {$core_height + 2 * $margin}]
  set die_sites   [expr {round($die_height * $aspect / $site_width)}]
  while {($die_sites * $dbu_site - $dbu_margin) % $dbu_pitch != 0} {
    incr die_sites
  }
  set die_width   [expr {$die_sites * $site_width}]
  set core_width  [expr {$die_width - 2 * $margin}]
  if {$core_width * $core_height >= $needed_area} {
    break
  }
  if {[info exists ::env(TILE_ROWS)]} {
    error [format "tile outline: %d rows leave %.1f%% utilization, over %s%%" $rows \
             [expr {100.0 * $cell_area / ($core_width * $core_height)}] $::env(TILE_UTILIZATION)]
  }
  incr rows
}
set sites [expr {round($core_width / $site_width)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Tile cell area with scan flops %.1f um2" $cell_area]
puts [format "Tile core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" \
        $core_width $core_height $rows $sites [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
puts [format "Tile die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

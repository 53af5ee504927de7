# ==============================================================================
# geometry.tcl: vce_top sizes derived from the tile
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tile        [$db findMaster vce_tile]
set tile_width  [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Channel, strip and bands are rounded up to whole sites and rows, so that the
# tiles and the top's rows share one grid.
set channel [expr {ceil($::env(TOP_CHANNEL) / $site_width) * $site_width}]
set strip   [expr {ceil($::env(TOP_STRIP) / $row_height) * $row_height}]
set band    [expr {ceil($::env(TOP_BAND) / $row_height) * $row_height}]

# South to north: band, tiles 0 to 3, strip, tiles 4 to 7 mirrored, band.
# The margin keeps rails and straps off the die edge, so that only the M9
# straps become supply pins.
set margin      [expr {ceil($::env(TOP_MARGIN) / $row_height) * $row_height}]
set core_width  [expr {4 * ($channel + $tile_width)}]
set core_height [expr {2 * $band + 2 * $tile_height + $strip}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set south_row_y [expr {$margin + $band}]
set strip_y     [expr {$south_row_y + $tile_height}]
set north_row_y [expr {$strip_y + $strip}]

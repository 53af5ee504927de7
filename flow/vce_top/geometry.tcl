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

# The tiles' pins stand on the tile's own tracks, which must meet the top's.
# The north and south pins, on M3 and M5, need every tile's x on the common
# pitch of both layers, so the channel grows by sites until the first tile
# and the column pitch lie on it.
set edge_pitch [expr {round($::env(TOP_EDGE_PIN_PITCH) * $dbu)}]
set limit [expr {$channel + $::env(TOP_EDGE_PIN_PITCH) * 10}]
while {round(($margin + $channel) * $dbu) % $edge_pitch != 0
       || round(($channel + $tile_width) * $dbu) % $edge_pitch != 0} {
  set channel [expr {$channel + $site_width}]
  if {$channel > $limit} {
    error "geometry: no channel puts the tiles' edge pins on the top's tracks"
  }
}
set core_width [expr {4 * ($channel + $tile_width)}]
set die_width  [expr {$core_width + 2 * $margin}]

# The west pins, on M4, need the south row's origin on the track pitch, so
# the band grows by rows. The mirrored north row's origin must lie on the
# pitch less the tile height and twice the track offset, so the strip grows
# by rows too.
set pitch  [expr {round($::env(TOP_WEST_PIN_PITCH) * $dbu)}]
set offset [expr {round($::env(TOP_WEST_PIN_OFFSET) * $dbu)}]
while {round(($margin + $band) * $dbu) % $pitch != 0} {
  set band [expr {$band + $row_height}]
}
set north_residue [expr {(2 * $offset - round($tile_height * $dbu)) % $pitch}]
while {round(($margin + $band + $tile_height + $strip) * $dbu) % $pitch != $north_residue} {
  set strip [expr {$strip + $row_height}]
}
set core_height [expr {2 * $band + 2 * $tile_height + $strip}]
set die_height  [expr {$core_height + 2 * $margin}]

set south_row_y [expr {$margin + $band}]
set strip_y     [expr {$south_row_y + $tile_height}]
set north_row_y [expr {$strip_y + $strip}]

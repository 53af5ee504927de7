# ==============================================================================
# tiles.tcl: eight tiles in two rows about the spine strip
# ==============================================================================

source $::env(FLOW_DIR)/vce_top/geometry.tcl

# Tile t takes column t % 4. The north row is mirrored about the horizontal
# axis, so that every spine edge faces the strip and every bank edge faces
# its lane at the die boundary.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vce_tile"} {
    continue
  }
  if {![regexp {(\d+)$} [$inst getName] -> lane]} {
    error "tile instance [$inst getName] has no lane number"
  }
  set column [expr {$lane % 4}]
  set x [expr {$margin + $channel + $column * ($channel + $tile_width)}]
  if {$lane < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $south_row_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-10s lane %d  %-2s  %8.3f %8.3f %8.3f %8.3f" [$inst getName] $lane [$inst getOrient] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

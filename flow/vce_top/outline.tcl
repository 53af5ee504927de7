# ==============================================================================
# outline.tcl: vce_top outline from the tile size
# ==============================================================================

# The stock floorplan step sizes cells before any later step bars the kit's
# thin cells, so they are barred here.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/vce_top/geometry.tcl

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Top die %.3f x %.3f um: bands %.3f, tiles %.3f x %.3f, channels %.3f, strip %.3f" \
        $die_width $die_height $band $tile_width $tile_height $channel $strip]

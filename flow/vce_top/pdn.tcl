# ==============================================================================
# pdn.tcl: vce_top power grid and bump array
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and straps of the top
# ------------------------------------------------------------------------------
# M7 carries both straps and the top's signals. M8 and M9 carry only power
# and are laid as dense meshes of alternating VDD and VSS straps, as wide and
# as close as the kit allows (2 um at most, 1 um apart at that width), so
# that each bump's current spreads in both directions under it. With one
# pair of 1.6 um straps under each column of bumps, M9 alone dropped about
# 2% at a quarter of the unit's virus power, since a rail's bumps stand
# 100 um apart along each strap.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.32

# One more M7 pair runs the full height over the middle of each tile column.
# The sign-off drop analysis draws each tile's current at the middle of each
# of its M6 pins (its current file shows it), and from there along that thin
# strap to the nearest M7 strap; with the regular straps alone that was up to
# 6 um, and the tiles' points dropped up to 6 mV more than the grid around
# them. A real tile draws its current along the whole length of its pins, so
# the pair serves the analysis more than the tile. The pairs stand at least
# 0.54 um from the regular ones, and take four M7 tracks from the strip.
# (A macro grid with its own M7 straps over the tiles did the same, but cut
# the top's straps over the bands into pieces that no longer reached M8.)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vce_tile"} {
    set box [$inst getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
foreach middle [lsort -real -unique $middles] {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -number_of_straps 1 \
    -offset [expr {$middle - 0.772 - $core_x}]
}
add_pdn_stripe -grid top -layer M8 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to the M7 straps: below M6 each is a single cut
# on each layer (V5 the kit's own via, 32 nm high on M6), at the minimum
# width and on the routing tracks; the M6 to M7 array keeps a cut pitch of
# its own (with the default arrays the V6 cuts stood 34 nm apart, under the
# kit's 45 nm spacing). Arrays as wide as the strap laid bars across 13 M3
# and 10 M5 tracks at every rail, and M4 and M6 pads off the tracks: no wire
# crossed a strap column upright below M7, tile pins under a strap left the
# strip only sideways, and each strap column closed two or three horizontal
# tracks at every rail. The grid's finish (rail_stacks.tcl) cuts the M6
# landings back to the minimum width, makes each stack's M5 one rectangle,
# and sets two more stacks beside each, so that the resistance from rail to
# strap stays near the arrays': three of about 58 ohm in parallel against
# one array stack of about 20 ohm, most of it its single V5 cut.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 \
  -ongrid {M3 M4 M5 M6} -min_width_layers {M3 M4 M5 M6} -fixed_vias {VIA56}
add_pdn_connect -grid top -layers {M7 M8}
# The M8 to M9 arrays are thinned to a quarter of the cuts at the kit's
# 0.114 um pitch, to keep the size of the drop analysis in bounds.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.228

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# The tiles' M6 straps are their supply pins. Vias to M7 are spread to keep
# the V6 spacing rule.
#
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells vce_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# The bump list is written once the grid is built (bumps.tcl).

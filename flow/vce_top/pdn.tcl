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
# M7 carries both straps and the top's signals. M8 and M9 carry only power,
# and each M9 pair runs under one column of bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 10.1
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch $::env(BUMP_PITCH) \
  -offset [expr {$::env(BUMP_PITCH) / 2.0 - 2.4}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# The tiles' M6 straps are their supply pins. Vias to M7 are spread to keep
# the V6 spacing rule.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells vce_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Bump array
# ------------------------------------------------------------------------------
# Bumps alternate VDD and VSS on a square array. Each is recorded at the
# centre of its own net's M9 strap, where the drop analysis feeds the grid.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set pitch  $::env(BUMP_PITCH)
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

set bumps [open $::env(REPORTS_DIR)/bumps.tsv w]
puts $bumps "net\tlayer\tx_um\ty_um"
for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
  for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    if {($column + $row) % 2 == 0} {
      puts $bumps [format "VDD\tM9\t%.3f\t%.3f" [expr {$x - 1.6}] $y]
    } else {
      puts $bumps [format "VSS\tM9\t%.3f\t%.3f" [expr {$x + 1.6}] $y]
    }
  }
}
close $bumps

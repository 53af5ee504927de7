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
# The stacks from the rails to the M7 straps get a cut pitch of their own:
# with the default arrays their V6 cuts stood 34 nm apart, under the kit's
# 45 nm spacing.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# The tiles' M6 straps are their supply pins. Vias to M7 are spread to keep
# the V6 spacing rule.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells vce_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The bump list is written once the grid is built (bumps.tcl).

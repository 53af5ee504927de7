# ==============================================================================
# place_repair.tcl: setup repair of the placement
# ==============================================================================

# Threshold swaps come last, on the paths that still miss. A repair free to
# swap moved over a third of the top's cells to SLVT, past the 28% share
# that the specification allows.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap -repair_tns 100
repair_timing -setup -sequence vt_swap -repair_tns 100
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/scripts/place_report.tcl

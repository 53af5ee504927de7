# ==============================================================================
# config.mk: vce_tile layout settings
# ==============================================================================

export DESIGN_NAME     = vce_tile
export DESIGN_NICKNAME = vce_tile
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
export ASAP7_USE_VT          = LVT SLVT
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export TILE_UTILIZATION    = 52

# The outline that the search found at STAGE_DEPTH 2 is kept, so that the
# top's floorplan and bump map stay put.
export TILE_ROWS           = 181
export TILE_ASPECT         = 2.5
export TILE_MARGIN         = 1.08
export TILE_EDGE_PIN_PITCH = 0.144
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/tile_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
export PDN_TCL = $(FLOW_DIR)/vce_tile/pdn.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Islands are placed and fixed once the grid is built, ahead of placement.
export POST_PDN_TCL    = $(FLOW_DIR)/scripts/spare_cells.tcl
export SPARE_SITES_TCL = $(FLOW_DIR)/vce_tile/spare_sites.tcl
export SPARE_COLUMNS   = 7
export SPARE_ROWS      = 3

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/vce_tile/pins.tcl
# The west pins keep to M4. The north row of the top is mirrored, and no
# tile origin puts both M4 and M6 pins of a mirrored tile on the top's tracks.
export IO_PLACER_H          = M4
export IO_PLACER_V          = M3 M5
# Pins stand three tracks apart, not two. At two, ten bank pins in 0.4 um
# left more nets than M4 tracks just outside a mirrored tile's edge.
export PLACE_PINS_ARGS      = -corner_avoidance 1.0 -min_distance 3 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_OUT_BUFFER        = BUFx2_ASAP7_75t_L
export SCAN_END_EXCLUDE       = *_sync.first_stage*
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_repair.tcl
export PORT_BUFFER_CELL       = BUFx3_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree is built with the functional constraints but scan_en left free, so
# that repair after the tree also pads the shift paths for hold.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_wires.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/vce_tile/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(RESULTS_DIR)/1_2_yosys.sdc
export CTS_ARGS               = -max_skew 30

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 8

# The kit's delay cells are barred by the stock list, whose pattern *xp*
# takes out the thinnest cells for congestion. Hold repair may use them:
# HB1xp67 is slower than a BUFx2 in 80% of its area.
export HOLD_CELLS         = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/grt_repair.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/scripts/route_finish.tcl
export SKIP_REPORT_METRICS     = 1
export POST_FINAL_REPORT_TCL   = $(FLOW_DIR)/scripts/final_report.tcl

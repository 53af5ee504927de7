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

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export TILE_UTILIZATION   = 52
export TILE_ASPECT        = 2.5
export TILE_MARGIN        = 1.08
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
# Pins
# ------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/vce_tile/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M3 M5
export PLACE_PINS_ARGS      = -corner_avoidance 1.0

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

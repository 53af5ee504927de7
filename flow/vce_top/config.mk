# ==============================================================================
# config.mk: vce_top layout settings
# ==============================================================================

export DESIGN_NAME     = vce_top
export DESIGN_NICKNAME = vce_top
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Libraries and tile views
# ------------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(TILE_VIEW_DIR)/vce_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEW_DIR)/vce_tile_ss.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export TOP_CHANNEL         = 10
export TOP_STRIP           = 60
export TOP_BAND            = 2
export TOP_MARGIN          = 1.08
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/vce_top/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vce_top/tiles.tcl

# Rows stop one row short of the tiles' north and south edges, since a rail
# on the edge would lie on the tiles' M1 and M2 obstruction, and the bands
# keep seven of their eight rows. No placement halo is kept round the tiles,
# or the channels and bands would lose their cells.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.27
export MACRO_PLACE_HALO  = 0 0

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
export PDN_TCL    = $(FLOW_DIR)/vce_top/pdn.tcl
export BUMP_PITCH = 50

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/vce_top/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M3 M5
export PLACE_PINS_ARGS      = -corner_avoidance 1.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_OUT_BUFFER        = BUFx2_ASAP7_75t_L
export SCAN_END_EXCLUDE       = *_sync.first_stage*
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_repair.tcl

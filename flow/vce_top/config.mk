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
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/vce_tile_ss.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/vce_tile_ff.lib
export ADDITIONAL_LEFS = $(TILE_VIEW_DIR)/vce_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEW_DIR)/vce_tile_ss.lib
export ADDITIONAL_GDS  = $(TILE_GDS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export TOP_CHANNEL         = 10
export TOP_STRIP           = 60
export TOP_BAND            = 2
export TOP_MARGIN          = 1.08
export TOP_EDGE_PIN_PITCH  = 0.144
export TOP_WEST_PIN_PITCH  = 0.048
export TOP_WEST_PIN_OFFSET = 0.012
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/vce_top/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vce_top/tiles.tcl

# Rows stop two rows short of the tiles' north and south edges. A rail on the
# edge would lie on the tiles' M1 and M2 obstruction, and with one row free
# the port and hold buffers crowded the bank pins, where the router left end-
# of-line knots on M4. The bands keep ten of their twelve rows. No placement
# halo is kept round the tiles, or the channels and bands would lose their
# cells.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO  = 0 0

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
export PDN_TCL    = $(FLOW_DIR)/vce_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/vce_top/grid_finish.tcl
export BUMP_PITCH = 50

# Spare-cell islands follow the grid, ahead of placement. Positions in um.
export SPARE_SITES_TCL   = $(FLOW_DIR)/vce_top/spare_sites.tcl
export SPARE_STRIP_PITCH = 35
export SPARE_STRIP_WEST  = 11.6
export SPARE_STRIP_EAST  = 365
export SPARE_BAND_PITCH  = 45
export SPARE_BAND_WEST   = 105
export SPARE_BAND_EAST   = 465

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
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/vce_top/place_repair.tcl
export PORT_BUFFER_CELL       = BUFx3_ASAP7_75t_L
export TEST_CLOCK_BUFFER      = BUFx4f_ASAP7_75t_L

# The spine_data trees: one tap per tile column, the taps of each bit on a
# line of their own, the lines spread over the strip 4 um clear of the tile
# rows (spine_trees.tcl).
export SPINE_TAP_CELL         = BUFx4f_ASAP7_75t_L
export SPINE_TRUNK_MARGIN     = 4
export SPINE_TRUNK_LAYER      = M6

# The lines are closer where the top's other nets leave more horizontal
# tracks: rows of one placement row, and nets of up to 40 pins counted.
export SPINE_LINE_ROW         = 0.54
export SPINE_LINE_FANOUT      = 40

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree builder builds only the top's own registers' trees. The tiles'
# trunk, branches and taps follow, and are balanced against them.
export PRE_CTS_TCL             = $(FLOW_DIR)/vce_top/clock_detach.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/vce_top/clock_repair.tcl
export CLOCK_BLOCK_PIN         = clk
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_SDC_FILE            = $(RESULTS_DIR)/1_2_yosys.sdc
export CTS_ARGS                = -max_skew 30 -no_gate_clones -apply_ndr none
export CLOCK_TRUNK_CELL        = BUFx16f_ASAP7_75t_L
export CLOCK_PAD_CELL          = BUFx4f_ASAP7_75t_L
export CLOCK_PAD_LIMIT         = 24
export CLOCK_BALANCE_TOLERANCE = 6
export TILE_CLOCK_REPORT       = $(TILE_REPORT_DIR)/6_final_clock.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The hold margin is the difference that the routed and extracted layout
# showed against the global routes once the register roots were balanced
# again (5.4 ps at the fast corner). The delay cells serve hold repair as in
# the tile.
export SETUP_SLACK_MARGIN  = 20
export HOLD_SLACK_MARGIN   = 5
export HOLD_CELLS          = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Setup repair on the global routes took out 10,700 buffers, hold buffers
# among them, and hold repair then reached its cap with 3,200 ends open.
export SKIP_BUFFER_REMOVAL = 1

# Buffers with more setup slack than they need go to the smallest drive on
# the global routes, in ps (drive_recover.tcl). Sign-off's extraction took
# paths up to 10 ps slower than the global routes' estimate.
export DRIVE_RECOVER_SLACK  = 60
export DRIVE_RECOVER_MARGIN = 25

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------
# report_checks -from never ends where an input selects the clock ahead of
# the reference pin, as test_mode does here.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/vce_top/grt_balance.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/scripts/route_finish.tcl
export SKIP_REPORT_METRICS     = 1

# ------------------------------------------------------------------------------
# Clock balance and hold on the extracted layout
# ------------------------------------------------------------------------------
# The register roots take pads of the smallest buffer until they meet the
# tiles' registers on extracted wires; setup and hold are then repaired on
# the same wires. The hold margins cover the difference between this
# stage's extraction and the sign-off command's. On paths into the top's
# own registers, whose capture trees are long, the sign-off extraction takes
# the tree slower: 7.2 to 8.2 ps at FF on the paths from the tiles into the
# gated spine registers, and 10.1 ps on the one from u_tile_7/up_data[89]
# into the spine's source register, which missed hold at sign-off by 0.06 ps
# with 8 ps (top-signoff-6). Paths into the spine's registers get 12 ps. A
# margin of 12 ps on every path, or on every path into the top's registers,
# put a hold buffer on the input rd_data_valid[7], whose path into tile 7
# then missed setup at sign-off by 3.6 to 3.9 ps; other paths keep 8 ps.
export ECO_PAD_CELL              = BUFx2_ASAP7_75t_L
export ECO_SETUP_MARGIN          = 5
export ECO_HOLD_MARGIN           = 8
export ECO_REGISTER_HOLD_MARGIN  = 12
export ECO_REGISTER_HOLD_CELLS   = u_spine.*
export ECO_TILE_HOLD_MARGIN      = 16

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/vce_top/final_pre.tcl
export VT_RECOVER_SLACK      = 80
export VT_RECOVER_MARGIN     = 25
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report.tcl

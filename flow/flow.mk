# ==============================================================================
# flow.mk: synthesis to GDS by level
# ==============================================================================

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR   := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(abspath $(BUILD))/flow
STAMP      := $(FLOW_DIR)/scripts/stamp.sh
IMAGE_DIR  := $(ROOT_DIR)/doc/images

# $(call lc,TEXT) in lower case
lc = $(shell echo $(1) | tr A-Z a-z)

.PHONY: synth floorplan place cts route final views pictures FORCE
synth:     synth-tile synth-top
floorplan: floorplan-tile floorplan-top
place:     place-tile place-top
cts:       cts-tile cts-top
route:     route-tile route-top
final:     final-tile final-top
views:     views-tile views-top
pictures:  picture-tile picture-top $(IMAGE_DIR)/vce_top_small.png pictures-units

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
KIT_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT_DIR)/lib/NLDM

corner_libs = $(foreach vt,LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SYNTH_LIB_FILES := $(call corner_libs,SS)

# DFFHQx4 has no scan twin, and scan flops come in only by the swap after the
# floorplan. The thinnest cells are barred to ease congestion.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_DIR      := $(ROOT_DIR)/rtl
TILE_SOURCES := $(RTL_DIR)/vce_pkg.sv $(RTL_DIR)/vce_clock_gate.sv \
                $(sort $(wildcard $(RTL_DIR)/vce_tile*.sv))
TOP_SOURCES  := $(RTL_DIR)/vce_pkg.sv $(RTL_DIR)/vce_clock_gate.sv \
                $(RTL_DIR)/vce_clock_mux.sv $(RTL_DIR)/vce_sync.sv \
                $(sort $(wildcard $(RTL_DIR)/vce_top*.sv)) \
                $(sort $(wildcard $(RTL_DIR)/vce_tile*.sv))

TILE_SDC     := $(ROOT_DIR)/constraints/vce_tile.func.sdc
TOP_SDC      := $(ROOT_DIR)/constraints/vce_top.func.sdc
HELPER_SDC   := /opt/signoff/sdc.tcl

# The layout works on a copy of the functional constraints with scan_en left
# free, so that repair after the clock tree also pads the shift paths for
# hold. Exactly one line must go.
# $(call flow_sdc,SOURCE,TARGET)
flow_sdc = grep -v '^set_case_analysis 0 \[get_ports scan_en\]' $(1) > $(2); \
  test $$(( $$(wc -l < $(1)) - $$(wc -l < $(2)) )) -eq 1 \
  || (echo "flow_sdc: no single scan_en case line in $(1)"; false)

# Inside the unit, an input of the tile is timed from a register in another
# clock branch, so the trunk's 5% derate applies in full where the tile
# alone shares its root with the reference. The layout repairs hold on the
# tile's inputs as if they came TILE_INPUT_HOLD_MARGIN earlier: with the
# tile's 8 ps hold margin alone, the flat timing missed hold by 2.8 ps from
# rd_data into a tile. Exactly six lines must change.
TILE_INPUT_HOLD_MARGIN := 10
input_hold_margin = sed -E -i 's/^(set_input_delay +\{\*\}\$$core_reference -min) +0 /\1 -$(TILE_INPUT_HOLD_MARGIN) /' $(1); \
  test $$(grep -c -E '^set_input_delay +\{\*\}\$$core_reference -min -$(TILE_INPUT_HOLD_MARGIN) ' $(1)) -eq 6 \
  || (echo "input_hold_margin: not six input lines in $(1)"; false)

# ==============================================================================
# vce_tile
# ==============================================================================
TILE         := $(FLOW_BUILD)/vce_tile
TILE_CONFIG  := $(FLOW_DIR)/vce_tile/config.mk
TILE_RESULTS := $(TILE)/orfs/results/asap7/vce_tile/base
TILE_REPORTS := $(TILE)/orfs/reports/asap7/vce_tile/base
TILE_NETLIST := $(TILE)/synth/vce_tile.v

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile final-tile views-tile picture-tile
synth-tile:     $(TILE)/synth.done
floorplan-tile: $(TILE)/floorplan.done
place-tile:     $(TILE)/place.done
cts-tile:       $(TILE)/cts.done
grt-tile:       $(TILE)/grt.done
route-tile:     $(TILE)/route.done
final-tile:     $(TILE)/final.done
views-tile:     $(TILE)/views.done
picture-tile:   $(IMAGE_DIR)/vce_tile_place.png $(IMAGE_DIR)/vce_tile_route.png

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(TILE)/synth.sig: FORCE
	@mkdir -p $(TILE)/synth
	@echo $(TILE_SOURCES) > $(TILE)/synth/sources.f
	@$(STAMP) $@ $(TILE_SOURCES) $(TILE_SDC) $(HELPER_SDC) $(TOOLS_DIR)/synth.tcl \
	  value="$(SYNTH_LIB_FILES)" value="$(DONT_USE_CELLS)"

$(TILE)/synth.done: $(TILE)/synth.sig
	@echo "vce_tile: synthesis"
	@$(call synthesize,vce_tile,$(TILE)/synth,$(TILE_SDC),$(TILE)/synth/sources.f) \
	  || (tail -20 $(TILE)/synth/synth.log; false)
	@grep -E '^(cells|registers|area) ' $(TILE)/synth/results.rpt
	@grep slvt_pct $(TILE)/synth/vt.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ------------------------------------------------------------------------------
$(TILE)/floorplan.sig: $(TILE)/synth.done FORCE
	@$(STAMP) $@ $(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG) value="$(TILE_INPUT_HOLD_MARGIN)" \
	  $(FLOW_DIR)/scripts/tile_outline.tcl $(FLOW_DIR)/scripts/scan_swap.tcl \
	  $(FLOW_DIR)/scripts/spare_cells.tcl $(FLOW_DIR)/vce_tile/spare_sites.tcl \
	  $(FLOW_DIR)/vce_tile/pdn.tcl value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TILE)/floorplan.done: $(TILE)/floorplan.sig
	@echo "vce_tile: floorplan, scan swap and power grid"
	@mkdir -p $(TILE_RESULTS)
	@cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	@$(call flow_sdc,$(TILE_SDC),$(TILE_RESULTS)/1_2_yosys.sdc)
	@$(call input_hold_margin,$(TILE_RESULTS)/1_2_yosys.sdc)
	@$(call layout,$(TILE_CONFIG),$(TILE)/orfs,do-1_synth do-floorplan) > $(TILE)/floorplan.log 2>&1 \
	  || (tail -30 $(TILE)/floorplan.log; false)
	@touch $@

# ------------------------------------------------------------------------------
# Placement and scan stitch
# ------------------------------------------------------------------------------
$(TILE)/place.sig: $(TILE)/floorplan.done FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_CONFIG) \
	  $(FLOW_DIR)/vce_tile/pins.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
	  $(FLOW_DIR)/scripts/place_repair.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(FLOW_DIR)/scripts/place_report.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TILE)/place.done: $(TILE)/place.sig
	@echo "vce_tile: pins, placement, scan stitch and repair"
	@$(call layout,$(TILE_CONFIG),$(TILE)/orfs,do-place) > $(TILE)/place.log 2>&1 \
	  || (tail -30 $(TILE)/place.log; false)
	@cat $(TILE_REPORTS)/place_summary.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Clock tree and repair at both corners
# ------------------------------------------------------------------------------
$(TILE)/cts.sig: $(TILE)/place.done FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_CONFIG) \
	  $(FLOW_DIR)/scripts/cts_wires.tcl $(FLOW_DIR)/vce_tile/clock_repair.tcl \
	  $(FLOW_DIR)/scripts/scan_order.tcl $(FLOW_DIR)/scripts/cts_repair.tcl \
	  $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/stage_report.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TILE)/cts.done: $(TILE)/cts.sig
	@echo "vce_tile: clock tree and repair"
	@$(call layout,$(TILE_CONFIG),$(TILE)/orfs,do-cts) > $(TILE)/cts.log 2>&1 \
	  || (tail -30 $(TILE)/cts.log; false)
	@cat $(TILE_REPORTS)/4_cts_summary.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------
$(TILE)/grt.sig: $(TILE)/cts.done FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc $(TILE_CONFIG) \
	  $(FLOW_DIR)/scripts/grt_repair.tcl $(FLOW_DIR)/scripts/drive_recover.tcl $(FLOW_DIR)/scripts/stage_report.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TILE)/grt.done: $(TILE)/grt.sig
	@echo "vce_tile: global route and repair"
	@$(call layout,$(TILE_CONFIG),$(TILE)/orfs,do-grt) > $(TILE)/grt.log 2>&1 \
	  || (tail -30 $(TILE)/grt.log; false)
	@$(call pnr_grt_overflow,$(TILE)/orfs/logs/asap7/vce_tile/base/5_1_grt.log)
	@cat $(TILE_REPORTS)/5_grt_summary.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Detailed route and filler cells
# ------------------------------------------------------------------------------
$(TILE)/route.sig: $(TILE)/grt.done FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.sdc $(TILE_CONFIG) $(FLOW_DIR)/scripts/route_finish.tcl value="$(PNR_EXE)"

$(TILE)/route.done: $(TILE)/route.sig
	@echo "vce_tile: detailed route and filler cells"
	@$(call layout,$(TILE_CONFIG),$(TILE)/orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
	  > $(TILE)/route.log 2>&1 || (tail -30 $(TILE)/route.log; false)
	@grep -h -E '^Route finish' $(TILE)/orfs/logs/asap7/vce_tile/base/5_2_route.log
	@touch $@

# ------------------------------------------------------------------------------
# Final database, DEF and GDS
# ------------------------------------------------------------------------------
$(TILE)/final.sig: $(TILE)/route.done FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc $(TILE_CONFIG) \
	  $(FLOW_DIR)/scripts/final_report.tcl $(FLOW_DIR)/scripts/stage_report.tcl \
	  $(FLOW_DIR)/scripts/clock_report.tcl value="$(PNR_EXE)"

$(TILE)/final.done: $(TILE)/final.sig
	@echo "vce_tile: final database, DEF and GDS"
	@$(call layout,$(TILE_CONFIG),$(TILE)/orfs,do-finish do-gds) > $(TILE)/final.log 2>&1 \
	  || (tail -30 $(TILE)/final.log; false)
	@cat $(TILE_REPORTS)/6_final_summary.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Abstract and timing views of the routed tile
# ------------------------------------------------------------------------------
TILE_VIEWS := $(TILE)/views

$(TILE)/views.sig: $(TILE)/final.done FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(TILE_SDC) $(FLOW_DIR)/scripts/tile_views.tcl

# One session per corner, from constraints without set_driving_cell, which
# would otherwise be counted into every arc of the model. scan_en is left free
# as in the layout, so that the models keep the scan arcs for shift mode.
$(TILE)/views.done: $(TILE)/views.sig
	@echo "vce_tile: abstract and timing views"
	@mkdir -p $(TILE_VIEWS)
	@$(call flow_sdc,$(TILE_SDC),$(TILE_VIEWS)/vce_tile.flow.sdc)
	@grep -v '^ *set_driving_cell' $(TILE_VIEWS)/vce_tile.flow.sdc > $(TILE_VIEWS)/vce_tile.views.sdc
	@$(foreach corner,SS FF TT,\
	  VIEW_CORNER=$(corner) VIEW_LIBS="$(call corner_libs,$(corner))" VIEW_DIR=$(TILE_VIEWS) \
	  VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SDC=$(TILE_VIEWS)/vce_tile.views.sdc KIT_DIR=$(KIT_DIR) \
	  $(call pnr_script,$(FLOW_DIR)/scripts/tile_views.tcl,$(TILE_VIEWS)/views_$(corner).log) &&) true
	@grep -h '^view ' $(TILE_VIEWS)/views_*.log
	@touch $@

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
$(IMAGE_DIR)/vce_tile_place.png: $(TILE)/place.done
	@mkdir -p $(IMAGE_DIR)
	@echo "vce_tile: picture"
	@PICTURE_DEF=$(TILE_RESULTS)/3_place.def PICTURE_FILE=$@ PICTURE_WIDTH=1200 KIT_DIR=$(KIT_DIR) \
	  PICTURE_LEFS="" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(TILE)/picture.log 2>&1

$(IMAGE_DIR)/vce_tile_route.png: $(TILE)/final.done
	@mkdir -p $(IMAGE_DIR)
	@echo "vce_tile: routed picture"
	@PICTURE_DEF=$(TILE_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=1200 KIT_DIR=$(KIT_DIR) \
	  PICTURE_LEFS="" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(TILE)/picture_route.log 2>&1

# ------------------------------------------------------------------------------
# Landing check: the tile through global placement
# ------------------------------------------------------------------------------
.PHONY: flow-ci
flow-ci: $(TILE)/floorplan.done
	@echo "vce_tile: global placement and landing check"
	@$(call layout,$(TILE_CONFIG),$(TILE)/orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp) \
	  > $(TILE)/global_place.log 2>&1 || (tail -30 $(TILE)/global_place.log; false)
	@CHECK_DB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TILE_SDC) CHECK_DIR=$(TILE) \
	  CHECK_LIBS="$(SYNTH_LIB_FILES)" CHECK_LEFS="" KIT_DIR=$(KIT_DIR) \
	  $(call pnr_script,$(FLOW_DIR)/scripts/landing_check.tcl,$(TILE)/landing_check.log) \
	  || (cat $(TILE)/landing_check.log; false)
	@grep -E '^(check|result) ' $(TILE)/landing_check.log

FORCE:

# ==============================================================================
# vce_top
# ==============================================================================
TOP         := $(FLOW_BUILD)/vce_top
TOP_CONFIG  := $(FLOW_DIR)/vce_top/config.mk
TOP_RESULTS := $(TOP)/orfs/results/asap7/vce_top/base
TOP_REPORTS := $(TOP)/orfs/reports/asap7/vce_top/base
TOP_NETLIST := $(TOP)/synth/vce_top.v

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top views-top picture-top
synth-top:     $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
place-top:     $(TOP)/place.done
cts-top:       $(TOP)/cts.done
grt-top:       $(TOP)/grt.done
route-top:     $(TOP)/route.done
eco-top:       $(TOP)/eco.done
final-top:     $(TOP)/final.done
views-top:     $(TOP)/views.done
picture-top:   $(IMAGE_DIR)/vce_top_place.png $(IMAGE_DIR)/vce_top_route.png

# ------------------------------------------------------------------------------
# Synthesis, with the tile as a black box of its RTL ports
# ------------------------------------------------------------------------------
$(TOP)/synth.sig: FORCE
	@mkdir -p $(TOP)/synth
	@echo $(TOP_SOURCES) > $(TOP)/synth/sources.f
	@$(STAMP) $@ $(TOP_SOURCES) $(TOP_SDC) $(HELPER_SDC) $(TOOLS_DIR)/synth.tcl \
	  value="$(SYNTH_LIB_FILES)" value="$(DONT_USE_CELLS)"

$(TOP)/synth.done: $(TOP)/synth.sig
	@echo "vce_top: synthesis"
	@$(call synthesize,vce_top,$(TOP)/synth,$(TOP_SDC),$(TOP)/synth/sources.f,vce_tile) \
	  || (tail -20 $(TOP)/synth/synth.log; false)
	@grep -E '^(cells|registers|area) ' $(TOP)/synth/results.rpt
	@grep slvt_pct $(TOP)/synth/vt.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Floorplan, tiles, scan swap and power grid
# ------------------------------------------------------------------------------
TOP_LAYOUT_VARS := TILE_VIEW_DIR=$(TILE_VIEWS) TILE_REPORT_DIR=$(TILE_REPORTS) \
                   TILE_GDS=$(TILE_RESULTS)/6_final.gds $(TOP_LAYOUT_TOOL_VARS)

$(TOP)/floorplan.sig: $(TOP)/synth.done $(TILE)/views.done FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(FLOW_DIR)/vce_top/margins.sdc $(TOP_CONFIG) $(TILE_VIEWS)/vce_tile.lef \
	  $(TILE_VIEWS)/vce_tile_ss.lib $(TILE_VIEWS)/vce_tile_ff.lib $(FLOW_DIR)/vce_top/geometry.tcl $(FLOW_DIR)/vce_top/outline.tcl \
	  $(FLOW_DIR)/vce_top/tiles.tcl $(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/vce_top/pdn.tcl $(FLOW_DIR)/vce_top/bumps.tcl \
	  $(FLOW_DIR)/vce_top/grid_finish.tcl $(FLOW_DIR)/vce_top/rail_stacks.tcl \
	  $(FLOW_DIR)/scripts/spare_cells.tcl $(FLOW_DIR)/vce_top/spare_sites.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TOP)/floorplan.done: $(TOP)/floorplan.sig
	@echo "vce_top: floorplan, tiles, scan swap and power grid"
	@mkdir -p $(TOP_RESULTS)
	@cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	@$(call flow_sdc,$(TOP_SDC),$(TOP_RESULTS)/1_2_yosys.sdc)
	@cat $(FLOW_DIR)/vce_top/margins.sdc >> $(TOP_RESULTS)/1_2_yosys.sdc
	@$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_LAYOUT_VARS) do-1_synth do-floorplan) \
	  > $(TOP)/floorplan.log 2>&1 || (tail -30 $(TOP)/floorplan.log; false)
	@touch $@

# ------------------------------------------------------------------------------
# Placement and scan stitch
# ------------------------------------------------------------------------------
$(TOP)/place.sig: $(TOP)/floorplan.done FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) \
	  $(FLOW_DIR)/vce_top/pins.tcl $(FLOW_DIR)/vce_top/place_repair.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
	  $(FLOW_DIR)/vce_top/spine_trees.tcl \
	  $(FLOW_DIR)/scripts/place_repair.tcl $(FLOW_DIR)/scripts/port_buffers.tcl $(FLOW_DIR)/scripts/place_report.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TOP)/place.done: $(TOP)/place.sig
	@echo "vce_top: pins, placement, scan stitch and repair"
	@$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_LAYOUT_VARS) do-place) > $(TOP)/place.log 2>&1 \
	  || (tail -30 $(TOP)/place.log; false)
	@cat $(TOP_REPORTS)/place_summary.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Clock trunk and branches, balance and repair at both corners
# ------------------------------------------------------------------------------
$(TOP)/cts.sig: $(TOP)/place.done FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CONFIG) $(TILE_REPORTS)/6_final_clock.rpt \
	  $(FLOW_DIR)/vce_top/clock_trunk.tcl $(FLOW_DIR)/vce_top/clock_balance.tcl $(FLOW_DIR)/vce_top/clock_arrival.tcl \
	  $(FLOW_DIR)/vce_top/clock_repair.tcl $(FLOW_DIR)/scripts/cts_repair.tcl \
	  $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/stage_report.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TOP)/cts.done: $(TOP)/cts.sig
	@echo "vce_top: clock trunk and branches, balance and repair"
	@$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_LAYOUT_VARS) do-cts) > $(TOP)/cts.log 2>&1 \
	  || (tail -30 $(TOP)/cts.log; false)
	@grep -h -E '^Clock (trunk|balance):' $(TOP)/orfs/logs/asap7/vce_top/base/4_1_cts.log
	@cat $(TOP_REPORTS)/4_cts_summary.rpt $(TOP_REPORTS)/4_cts_clock.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------
$(TOP)/grt.sig: $(TOP)/cts.done FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) $(TOOLS_DIR)/layout_noise.tcl \
	  $(FLOW_DIR)/vce_top/grt_balance.tcl $(FLOW_DIR)/vce_top/clock_balance.tcl $(FLOW_DIR)/vce_top/clock_arrival.tcl \
	  $(FLOW_DIR)/scripts/grt_repair.tcl $(FLOW_DIR)/scripts/drive_recover.tcl $(FLOW_DIR)/scripts/stage_report.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TOP)/grt.done: $(TOP)/grt.sig
	@echo "vce_top: global route and repair"
	@$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_LAYOUT_VARS) do-grt) > $(TOP)/grt.log 2>&1 \
	  || (tail -30 $(TOP)/grt.log; false)
	@$(call pnr_grt_overflow,$(TOP)/orfs/logs/asap7/vce_top/base/5_1_grt.log)
	@cat $(TOP_REPORTS)/5_grt_summary.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Detailed route and filler cells
# ------------------------------------------------------------------------------
$(TOP)/route.sig: $(TOP)/grt.done FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_CONFIG) $(FLOW_DIR)/scripts/route_finish.tcl value="$(PNR_EXE)"

$(TOP)/route.done: $(TOP)/route.sig
	@echo "vce_top: detailed route and filler cells"
	@$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_LAYOUT_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
	  > $(TOP)/route.log 2>&1 || (tail -30 $(TOP)/route.log; false)
	@grep -h -E '^Route finish' $(TOP)/orfs/logs/asap7/vce_top/base/5_2_route.log
	@cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	@touch $@

# ------------------------------------------------------------------------------
# Clock balance and hold repair on the extracted layout
# ------------------------------------------------------------------------------
$(TOP)/eco.sig: $(TOP)/route.done FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_route_pre_eco.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) $(TILE_REPORTS)/6_final_clock.rpt \
	  $(FLOW_DIR)/vce_top/eco.tcl $(FLOW_DIR)/vce_top/clock_arrival.tcl value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TOP)/eco.done: $(TOP)/eco.sig
	@echo "vce_top: clock balance and hold on the extracted layout"
	@$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_LAYOUT_VARS) RUN_SCRIPT=$(FLOW_DIR)/vce_top/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run) > $(TOP)/eco.log 2>&1 || (tail -30 $(TOP)/eco.log; false)
	@grep -h -E '^ECO' $(TOP)/eco.log
	@touch $@

# ------------------------------------------------------------------------------
# Final database, DEF and GDS with the tiles merged
# ------------------------------------------------------------------------------
$(TOP)/final.sig: $(TOP)/eco.done FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) $(TILE_RESULTS)/6_final.gds \
	  $(FLOW_DIR)/vce_top/layer_rc.tcl $(FLOW_DIR)/vce_top/final_pre.tcl $(FLOW_DIR)/vce_top/vt_recover.tcl $(FLOW_DIR)/scripts/final_report.tcl \
	  $(FLOW_DIR)/scripts/stage_report.tcl $(FLOW_DIR)/scripts/clock_report.tcl value="$(PNR_EXE)"

$(TOP)/final.done: $(TOP)/final.sig
	@echo "vce_top: final database, DEF and GDS"
	@$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_LAYOUT_VARS) do-finish do-gds) > $(TOP)/final.log 2>&1 \
	  || (tail -30 $(TOP)/final.log; false)
	@cat $(TOP_REPORTS)/6_final_summary.rpt $(TOP_REPORTS)/6_final_clock.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
$(IMAGE_DIR)/vce_top_place.png: $(TOP)/place.done
	@mkdir -p $(IMAGE_DIR)
	@echo "vce_top: picture"
	@PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_FILE=$@ PICTURE_WIDTH=2400 KIT_DIR=$(KIT_DIR) \
	  PICTURE_LEFS="$(TILE_VIEWS)/vce_tile.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(TOP)/picture.log 2>&1

$(IMAGE_DIR)/vce_top_route.png: $(TOP)/final.done
	@mkdir -p $(IMAGE_DIR)
	@echo "vce_top: routed picture"
	@PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=2400 KIT_DIR=$(KIT_DIR) \
	  PICTURE_LEFS="$(TILE_VIEWS)/vce_tile.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(TOP)/picture_route.log 2>&1

# The README's picture is the routed layout at a third of the width
$(IMAGE_DIR)/vce_top_small.png: $(TOP)/final.done
	@mkdir -p $(IMAGE_DIR)
	@echo "vce_top: small picture"
	@PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=800 KIT_DIR=$(KIT_DIR) \
	  PICTURE_LEFS="$(TILE_VIEWS)/vce_tile.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(TOP)/picture_small.log 2>&1

# ------------------------------------------------------------------------------
# Abstract and timing views of the routed unit
# ------------------------------------------------------------------------------
TOP_VIEWS := $(TOP)/views

$(TOP)/views.sig: $(TOP)/final.done $(TILE)/views.done FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_SDC) $(TOP_SHIFT_SDC) \
	  $(FLOW_DIR)/scripts/top_views.tcl $(FLOW_DIR)/vce_top/layer_rc.tcl $(TILE_VIEWS)/vce_tile.lef \
	  $(wildcard $(TILE_VIEWS)/vce_tile_*.lib)

# As for the tile: one session per corner, each with the tiles' view of that
# corner, from the constraints without set_driving_cell. The functional views
# leave scan_en free as the layout does. The shift views come from the shift
# constraints, in which test_clk is the clock and core_clk and csr_clk stand
# at 0, so that the scan ports are timed against test_clk.
TOP_SHIFT_SDC := $(ROOT_DIR)/constraints/vce_top.shift.sdc

# $(call top_view,MODE,CORNER)
top_view = VIEW_MODE=$(1) VIEW_CORNER=$(2) \
  VIEW_LIBS="$(call corner_libs,$(2)) $(TILE_VIEWS)/vce_tile_$(call lc,$(2)).lib" \
  VIEW_MACRO_LEF=$(TILE_VIEWS)/vce_tile.lef VIEW_LAYER_RC=$(FLOW_DIR)/vce_top/layer_rc.tcl VIEW_DIR=$(TOP_VIEWS) \
  VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_VIEWS)/vce_top.$(1).views.sdc KIT_DIR=$(KIT_DIR) \
  $(call pnr_script,$(FLOW_DIR)/scripts/top_views.tcl,$(TOP_VIEWS)/views_$(1)_$(2).log)

$(TOP)/views.done: $(TOP)/views.sig
	@echo "vce_top: abstract and timing views of both modes"
	@mkdir -p $(TOP_VIEWS)
	@rm -f $(TOP_VIEWS)/views_*.log
	@$(call flow_sdc,$(TOP_SDC),$(TOP_VIEWS)/vce_top.flow.sdc)
	@grep -v '^ *set_driving_cell' $(TOP_VIEWS)/vce_top.flow.sdc > $(TOP_VIEWS)/vce_top.func.views.sdc
	@grep -v '^ *set_driving_cell' $(TOP_SHIFT_SDC) > $(TOP_VIEWS)/vce_top.shift.views.sdc
	@$(foreach mode,func shift,$(foreach corner,SS FF TT,$(call top_view,$(mode),$(corner)) &&)) true
	@grep -h '^view ' $(TOP_VIEWS)/views_*.log
	@grep -h '^insertion ' $(TOP_VIEWS)/views_*.log
	@touch $@

# ------------------------------------------------------------------------------
# First global route, which sets the strip's width
# ------------------------------------------------------------------------------
.PHONY: congestion-top
congestion-top: $(TOP)/place.done
	@echo "vce_top: first global route"
	@mkdir -p $(TOP)/congestion
	@ROUTE_DB=$(TOP_RESULTS)/3_place.odb ROUTE_SDC=$(TOP_RESULTS)/3_place.sdc ROUTE_DIR=$(TOP)/congestion \
	  ROUTE_LEFS="$(TILE_VIEWS)/vce_tile.lef" ROUTE_LIBS="$(SYNTH_LIB_FILES) $(TILE_VIEWS)/vce_tile_ss.lib" \
	  ROUTE_LAYERS=M2-M7 KIT_DIR=$(KIT_DIR) \
	  $(call pnr_script,$(FLOW_DIR)/scripts/congestion.tcl,$(TOP)/congestion/congestion.log)

# ==============================================================================
# flow.mk: synthesis, floorplan and placement by level
# ==============================================================================

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR   := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(abspath $(BUILD))/flow
STAMP      := $(FLOW_DIR)/scripts/stamp.sh
IMAGE_DIR  := $(ROOT_DIR)/doc/images

.PHONY: synth floorplan place views pictures FORCE
synth:     synth-tile synth-top
floorplan: floorplan-tile floorplan-top
place:     place-tile place-top
views:     views-tile
pictures:  picture-tile picture-top $(IMAGE_DIR)/vce_top_small.png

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

# ==============================================================================
# vce_tile
# ==============================================================================
TILE         := $(FLOW_BUILD)/vce_tile
TILE_CONFIG  := $(FLOW_DIR)/vce_tile/config.mk
TILE_RESULTS := $(TILE)/orfs/results/asap7/vce_tile/base
TILE_REPORTS := $(TILE)/orfs/reports/asap7/vce_tile/base
TILE_NETLIST := $(TILE)/synth/vce_tile.v

.PHONY: synth-tile floorplan-tile place-tile views-tile picture-tile
synth-tile:     $(TILE)/synth.done
floorplan-tile: $(TILE)/floorplan.done
place-tile:     $(TILE)/place.done
views-tile:     $(TILE)/views.done
picture-tile:   $(IMAGE_DIR)/vce_tile_place.png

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
	@$(STAMP) $@ $(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG) \
	  $(FLOW_DIR)/scripts/tile_outline.tcl $(FLOW_DIR)/scripts/scan_swap.tcl \
	  $(FLOW_DIR)/vce_tile/pdn.tcl value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TILE)/floorplan.done: $(TILE)/floorplan.sig
	@echo "vce_tile: floorplan, scan swap and power grid"
	@mkdir -p $(TILE_RESULTS)
	@cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	@cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	@$(call layout,$(TILE_CONFIG),$(TILE)/orfs,do-1_synth do-floorplan) > $(TILE)/floorplan.log 2>&1 \
	  || (tail -30 $(TILE)/floorplan.log; false)
	@touch $@

# ------------------------------------------------------------------------------
# Placement and scan stitch
# ------------------------------------------------------------------------------
$(TILE)/place.sig: $(TILE)/floorplan.done FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/2_floorplan.odb $(TILE_CONFIG) \
	  $(FLOW_DIR)/vce_tile/pins.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
	  $(FLOW_DIR)/scripts/place_repair.tcl $(FLOW_DIR)/scripts/place_report.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TILE)/place.done: $(TILE)/place.sig
	@echo "vce_tile: pins, placement, scan stitch and repair"
	@$(call layout,$(TILE_CONFIG),$(TILE)/orfs,do-place) > $(TILE)/place.log 2>&1 \
	  || (tail -30 $(TILE)/place.log; false)
	@cat $(TILE_REPORTS)/place_summary.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------
TILE_VIEWS := $(TILE)/views

$(TILE)/views.sig: $(TILE)/place.done FORCE
	@$(STAMP) $@ $(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(FLOW_DIR)/scripts/tile_views.tcl

# One session per corner, from constraints without set_driving_cell, which
# would otherwise be counted into every arc of the model.
$(TILE)/views.done: $(TILE)/views.sig
	@echo "vce_tile: abstract and timing views"
	@mkdir -p $(TILE_VIEWS)
	@grep -v '^ *set_driving_cell' $(TILE_SDC) > $(TILE_VIEWS)/vce_tile.views.sdc
	@$(foreach corner,SS FF TT,\
	  VIEW_CORNER=$(corner) VIEW_LIBS="$(call corner_libs,$(corner))" VIEW_DIR=$(TILE_VIEWS) \
	  VIEW_DB=$(TILE_RESULTS)/3_place.odb VIEW_SDC=$(TILE_VIEWS)/vce_tile.views.sdc KIT_DIR=$(KIT_DIR) \
	  $(call pnr_script,$(FLOW_DIR)/scripts/tile_views.tcl,$(TILE_VIEWS)/views_$(corner).log) &&) true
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

.PHONY: synth-top floorplan-top place-top picture-top
synth-top:     $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
place-top:     $(TOP)/place.done
picture-top:   $(IMAGE_DIR)/vce_top_place.png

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
TOP_LAYOUT_VARS := TILE_VIEW_DIR=$(TILE_VIEWS)

$(TOP)/floorplan.sig: $(TOP)/synth.done $(TILE)/views.done FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TILE_VIEWS)/vce_tile.lef \
	  $(TILE_VIEWS)/vce_tile_ss.lib $(FLOW_DIR)/vce_top/geometry.tcl $(FLOW_DIR)/vce_top/outline.tcl \
	  $(FLOW_DIR)/vce_top/tiles.tcl $(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/vce_top/pdn.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TOP)/floorplan.done: $(TOP)/floorplan.sig
	@echo "vce_top: floorplan, tiles, scan swap and power grid"
	@mkdir -p $(TOP_RESULTS)
	@cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	@cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_LAYOUT_VARS) do-1_synth do-floorplan) \
	  > $(TOP)/floorplan.log 2>&1 || (tail -30 $(TOP)/floorplan.log; false)
	@touch $@

# ------------------------------------------------------------------------------
# Placement and scan stitch
# ------------------------------------------------------------------------------
$(TOP)/place.sig: $(TOP)/floorplan.done FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) \
	  $(FLOW_DIR)/vce_top/pins.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
	  $(FLOW_DIR)/scripts/place_repair.tcl $(FLOW_DIR)/scripts/place_report.tcl \
	  value="$(PNR_EXE) $(DONT_USE_CELLS)"

$(TOP)/place.done: $(TOP)/place.sig
	@echo "vce_top: pins, placement, scan stitch and repair"
	@$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP_LAYOUT_VARS) do-place) > $(TOP)/place.log 2>&1 \
	  || (tail -30 $(TOP)/place.log; false)
	@cat $(TOP_REPORTS)/place_summary.rpt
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

# The README's picture is the same layout at a third of the width
$(IMAGE_DIR)/vce_top_small.png: $(TOP)/place.done
	@mkdir -p $(IMAGE_DIR)
	@echo "vce_top: small picture"
	@PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_FILE=$@ PICTURE_WIDTH=800 KIT_DIR=$(KIT_DIR) \
	  PICTURE_LEFS="$(TILE_VIEWS)/vce_tile.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(TOP)/picture_small.log 2>&1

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

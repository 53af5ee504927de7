# ============================================================================
# ci.mk: checks that every landing runs
# ============================================================================

CI_DIR        := $(BUILD)/ci
CI_TILE_DEF   := $(CI_DIR)/vce_tile_gp.def
CI_FAULT_DEF  := $(CI_DIR)/fault_clock_pin.def
FLOORPLAN     := KIT_DIR=$(KIT_DIR) openroad -no_init -no_splash -exit $(ROOT_DIR)/scripts/check_floorplan.tcl

.PHONY: ci ci-bench ci-early-tile ci-early-top ci-floorplan ci-floorplan-fault
ci: ci-bench flow-ci equiv-tile equiv-tile-fault ci-early-tile ci-early-top ci-floorplan ci-floorplan-fault

# ----------------------------------------------------------------------------
# Bench on the RTL, with mutants and, since the RTL freeze, coverage
# ----------------------------------------------------------------------------
ci-bench:
	signoff run signoff/vce_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_DIR)/bench

# ----------------------------------------------------------------------------
# Tile after global placement
# ----------------------------------------------------------------------------
# equiv-tile proves the placed netlist equal to the RTL, and
# equiv-tile-fault sees that proof fail on a planted fault. Both are in
# tools/, with the equivalence checker's command lines.

# The sign-off command and the floorplan check read DEF, so the globally
# placed database of the landing flow is written out once.
$(CI_TILE_DEF): flow-ci
	@mkdir -p $(CI_DIR)
	DEF_DB=$(TILE_RESULTS)/3_3_place_gp.odb DEF_FILE=$(abspath $@) \
	  $(call pnr_script,$(ROOT_DIR)/scripts/write_def.tcl,$(CI_DIR)/write_def.log) \
	  || (cat $(CI_DIR)/write_def.log; false)

ci-early-tile: $(CI_TILE_DEF)
	signoff run signoff/vce_tile.toml --early $(CI_TILE_DEF) -j $(THREADS) --out $(CI_DIR)/early_tile

ci-floorplan: $(CI_TILE_DEF)
	FLOORPLAN_DEF=$(CI_TILE_DEF) FLOORPLAN_CONFIG=$(TILE_CONFIG) $(FLOORPLAN)

# ----------------------------------------------------------------------------
# Floorplan check on a broken layout
# ----------------------------------------------------------------------------
# Passes only when the check fails, and for the planted reason.
ci-floorplan-fault: $(CI_TILE_DEF)
	KIT_DIR=$(KIT_DIR) FAULT_DEF_IN=$(CI_TILE_DEF) FAULT_DEF_OUT=$(CI_FAULT_DEF) \
	  openroad -no_init -no_splash -exit $(ROOT_DIR)/tests/faults/floorplan_clock_pin.tcl \
	  > $(CI_DIR)/fault_clock_pin.log 2>&1 || (cat $(CI_DIR)/fault_clock_pin.log; false)
	! FLOORPLAN_DEF=$(CI_FAULT_DEF) FLOORPLAN_CONFIG=$(TILE_CONFIG) $(FLOORPLAN) > $(CI_DIR)/fault_check.log 2>&1
	grep '^FAIL clock_pin' $(CI_DIR)/fault_check.log

# ----------------------------------------------------------------------------
# Top constraints on its netlist
# ----------------------------------------------------------------------------
ci-early-top: synth-top
	signoff run signoff/vce_top.toml --early $(TOP_NETLIST) -j $(THREADS) --out $(CI_DIR)/early_top

# ----------------------------------------------------------------------------
# Floorplan checks of the full placement
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: place-tile
	FLOORPLAN_DEF=$(TILE_RESULTS)/3_place.def FLOORPLAN_CONFIG=$(TILE_CONFIG) $(FLOORPLAN)

check-floorplan-top: place-top
	FLOORPLAN_DEF=$(TOP_RESULTS)/3_place.def FLOORPLAN_CONFIG=$(TOP_CONFIG) \
	  FLOORPLAN_LEFS=$(FLOW_BUILD)/vce_tile/views/vce_tile.lef $(FLOORPLAN)

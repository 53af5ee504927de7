# ==============================================================================
# handoff.mk: whole sign-off of both levels, and the views handed to the chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Each level is built to GDS from the committed files, release 1.1's top
# among them, and the metal-only change is made on that top. The sign-off
# command runs whole on the tile and then on the changed top (whose levels
# check reads the tile's report of the same GDS, and whose frozen check
# compares it with release 1.1's top), and the project's own checks follow.
# Every step runs; the target fails if any of them failed. SIGNOFF_ARGS may
# add --record or --release.
SIGNOFF_ARGS ?=

# The top's configuration must feed the bumps where the grid step put them.
BUMP_LIST := $(TOP_REPORTS)/bumps.tsv

.PHONY: check-bumps
check-bumps: final-top
	@python3 $(ROOT_DIR)/scripts/bump_sources.py $(BUMP_LIST) > $(abspath $(BUILD))/bump_sources.toml
	@for config in vce_top vce_top_eco; do \
	  python3 -c 'import sys; want = open(sys.argv[1]).read(); have = open(sys.argv[2]).read(); \
	    sys.exit(0 if want in have else "check-bumps: power.sources of " + sys.argv[2] + " differ from the grid step'"'"'s bump list")' \
	    $(abspath $(BUILD))/bump_sources.toml $(ROOT_DIR)/signoff/$$config.toml || exit 1; \
	done
	@echo "check-bumps: power.sources match the bump list"

.PHONY: signoff
signoff: views-tile spare-eco synth-eco eco-sources check-bumps
	@failed=0; \
	signoff run signoff/vce_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/vce_top_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# For each level: GDS, the routed database and DEF, abstract LEF, Liberty at
# SS, TT and FF, the routed netlist, the extracted parasitics (one set of
# rules serves every corner) and the constraints of both modes (which source
# the sign-off command's SDC helper where it is installed). MANIFEST lists
# every file with its checksum and the commit that built it.
HANDOFF := $(abspath $(BUILD))/handoff

# $(call handoff_level,LEVEL,RESULTS,VIEWS[,FOLDER])
define handoff_level
	@rm -rf $(or $(4),$(HANDOFF))/$(1) && mkdir -p $(or $(4),$(HANDOFF))/$(1)
	@cp $(2)/6_final.gds $(or $(4),$(HANDOFF))/$(1)/$(1).gds
	@cp $(2)/6_final.odb $(or $(4),$(HANDOFF))/$(1)/$(1).odb
	@cp $(2)/6_final.def $(or $(4),$(HANDOFF))/$(1)/$(1).def
	@cp $(2)/6_final.v   $(or $(4),$(HANDOFF))/$(1)/$(1).v
	@cp $(3)/$(1).lef    $(or $(4),$(HANDOFF))/$(1)/$(1).lef
	@$(foreach corner,ss tt ff,cp $(3)/$(1)_$(corner).lib $(or $(4),$(HANDOFF))/$(1)/$(1)_$(corner).lib &&) true
	@cp $(3)/$(1)_SS.spef $(or $(4),$(HANDOFF))/$(1)/$(1).spef
	@$(foreach mode,func shift,cp $(ROOT_DIR)/constraints/$(1).$(mode).sdc $(or $(4),$(HANDOFF))/$(1)/ &&) true
endef

.PHONY: handoff
handoff: views-tile views-top-eco
	$(call handoff_level,vce_tile,$(TILE_RESULTS),$(TILE_VIEWS))
	$(call handoff_level,vce_top,$(ECO_RESULTS),$(TOP_ECO_VIEWS))
	@commit=$$(git -C $(ROOT_DIR) rev-parse HEAD); \
	git -C $(ROOT_DIR) diff --quiet HEAD || commit="$$commit with uncommitted changes"; \
	cd $(HANDOFF) && { echo "# built from commit $$commit"; sha256sum vce_tile/* vce_top/*; } > MANIFEST
	@head -1 $(HANDOFF)/MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST) - 1)) files in $(HANDOFF)"

# ------------------------------------------------------------------------------
# Release 1.1 rebuilt
# ------------------------------------------------------------------------------
# The metal-only change starts from release 1.1's layouts, which the frozen
# sources build again. Their hand-off files must equal those of release
# 1.1's manifest (runs/release_1_1.manifest), the GDS with its time stamps
# set to zero (runs/release_1_1_gds.manifest).
BASE_HANDOFF := $(abspath $(BUILD))/release_1_1

.PHONY: release-base release-base-fault
release-base: views-tile views-top
	$(call handoff_level,vce_tile,$(TILE_RESULTS),$(TILE_VIEWS),$(BASE_HANDOFF))
	$(call handoff_level,vce_top,$(TOP_RESULTS),$(TOP_VIEWS),$(BASE_HANDOFF))
	@python3 $(ROOT_DIR)/scripts/release_manifest.py check $(ROOT_DIR)/runs/release_1_1.manifest \
	  $(ROOT_DIR)/runs/release_1_1_gds.manifest $(BASE_HANDOFF)

# Passes only when the comparison fails, and on the planted file alone
release-base-fault: release-base
	@mkdir -p $(BUILD)/release_1_1_fault
	@sed '/vce_top\/vce_top.def$$/ s/^......../00000000/' $(ROOT_DIR)/runs/release_1_1.manifest > $(BUILD)/release_1_1_fault/manifest
	@! python3 $(ROOT_DIR)/scripts/release_manifest.py check $(BUILD)/release_1_1_fault/manifest \
	  $(ROOT_DIR)/runs/release_1_1_gds.manifest $(BASE_HANDOFF) > $(BUILD)/release_1_1_fault/check.log
	@grep -x 'vce_top/vce_top.def *DIFFERS' $(BUILD)/release_1_1_fault/check.log \
	  && grep -q '^release manifest: 22 files, 1 differ$$' $(BUILD)/release_1_1_fault/check.log \
	  || { cat $(BUILD)/release_1_1_fault/check.log; echo "$@: not the planted file alone"; exit 1; }

# ==============================================================================
# handoff.mk: whole sign-off of both levels, and the views handed to the chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Each level is built to GDS from the committed files, the sign-off command
# runs whole on the tile and then on the top (whose levels check reads the
# tile's report of the same GDS), and the project's own checks follow. Every
# step runs; the target fails if any of them failed. SIGNOFF_ARGS may add
# --record or --release.
SIGNOFF_ARGS ?=

# The top's configuration must feed the bumps where the grid step put them.
BUMP_LIST := $(TOP_REPORTS)/bumps.tsv

.PHONY: check-bumps
check-bumps: final-top
	@python3 $(ROOT_DIR)/scripts/bump_sources.py $(BUMP_LIST) > $(abspath $(BUILD))/bump_sources.toml
	@python3 -c 'import sys; want = open(sys.argv[1]).read(); have = open(sys.argv[2]).read(); \
	  sys.exit(0 if want in have else "check-bumps: power.sources of " + sys.argv[2] + " differ from the grid step'"'"'s bump list")' \
	  $(abspath $(BUILD))/bump_sources.toml $(ROOT_DIR)/signoff/vce_top.toml
	@echo "check-bumps: power.sources match the bump list"

.PHONY: signoff
signoff: views-tile final-top check-bumps
	@failed=0; \
	signoff run signoff/vce_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/vce_top.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# For each level: GDS, the routed database and DEF, abstract LEF, Liberty at
# SS, TT and FF (the top's for each mode), the routed netlist, the extracted parasitics (one set of
# rules serves every corner) and the constraints of both modes (which source
# the sign-off command's SDC helper where it is installed). MANIFEST lists
# every file with its checksum and the commit that built it.
HANDOFF := $(abspath $(BUILD))/handoff

# $(call handoff_level,LEVEL,RESULTS,VIEWS,MORE_TIMING_VIEWS)
define handoff_level
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(2)/6_final.odb $(HANDOFF)/$(1)/$(1).odb
	@cp $(2)/6_final.def $(HANDOFF)/$(1)/$(1).def
	@cp $(2)/6_final.v   $(HANDOFF)/$(1)/$(1).v
	@cp $(3)/$(1).lef    $(HANDOFF)/$(1)/$(1).lef
	@$(foreach corner,ss tt ff,cp $(3)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).lib &&) true
	@$(foreach view,$(4),cp $(3)/$(1)_$(view).lib $(HANDOFF)/$(1)/$(1)_$(view).lib &&) true
	@cp $(3)/$(1)_SS.spef $(HANDOFF)/$(1)/$(1).spef
	@$(foreach mode,func shift,cp $(ROOT_DIR)/constraints/$(1).$(mode).sdc $(HANDOFF)/$(1)/ &&) true
endef

.PHONY: handoff
handoff: views-tile views-top
	$(call handoff_level,vce_tile,$(TILE_RESULTS),$(TILE_VIEWS))
	$(call handoff_level,vce_top,$(TOP_RESULTS),$(TOP_VIEWS),shift_ss shift_tt shift_ff)
	@commit=$$(git -C $(ROOT_DIR) rev-parse HEAD); \
	git -C $(ROOT_DIR) diff --quiet HEAD || commit="$$commit with uncommitted changes"; \
	cd $(HANDOFF) && { echo "# built from commit $$commit"; sha256sum vce_tile/* vce_top/*; } > MANIFEST
	@head -1 $(HANDOFF)/MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST) - 1)) files in $(HANDOFF)"

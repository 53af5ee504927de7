# ==============================================================================
# eco.mk: change requests on release 1.1, patched into a copy
# ==============================================================================

ECO_DIR    := $(ROOT_DIR)/eco
ECO_BUILD  := $(abspath $(BUILD))/eco
ECO_SRC    := $(ECO_BUILD)/src
ECO_PATCH  := $(ECO_DIR)/csr_status_error.patch
ECO_STAMP  := $(ECO_BUILD)/sources.stamp
ECO_INPUTS := $(shell find $(ROOT_DIR)/rtl $(ROOT_DIR)/tb -type f)

# Patched top-level RTL, in the order of TOP_SOURCES
ECO_TOP_SOURCES := $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(TOP_SOURCES))
ECO_SOURCES     := $(ECO_TOP_SOURCES)

.PHONY: eco-sources eco-bench
eco-sources: $(ECO_STAMP)

# The frozen sources must take the patch exactly: a hunk that needs an offset
# or fuzz means that rtl/ or tb/ moved since the patch was made, so it fails.
$(ECO_STAMP): $(ECO_PATCH) $(ECO_INPUTS) $(ECO_DIR)/eco.mk
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ROOT_DIR)/rtl $(ROOT_DIR)/tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(ECO_PATCH) > $(ECO_BUILD)/patch.log
	cat $(ECO_BUILD)/patch.log
	! grep -Eiq 'offset|fuzz|reject|failed' $(ECO_BUILD)/patch.log
	touch $@

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------
eco-bench: eco-sources
	signoff run signoff/vce_top_eco.toml --only design,bench -j $(THREADS) --out $(BUILD)/eco-bench/signoff

# ------------------------------------------------------------------------------
# Register runs in the four-state simulator
# ------------------------------------------------------------------------------
ECO_SIM_DIR   := $(ECO_BUILD)/sim
ECO_SIM_TESTS := axi core_reset csr_reset
ECO_SIM_FILES := $(ECO_TOP_SOURCES) $(ECO_SRC)/tb/kit_cells.sv $(ECO_SRC)/tb/vce_model.sv $(ECO_SRC)/tb/vce_tb.sv

.PHONY: eco-sim
eco-sim: eco-sources
	mkdir -p $(ECO_SIM_DIR)
	failed=0; \
	for test in $(ECO_SIM_TESTS); do \
	  status=0; \
	  $(call simulate,vce_tb,$(ECO_SRC)/tb,,$(ECO_SIM_FILES),+test=$$test +period_ns=1,$(ECO_SIM_DIR)/$$test.log) || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(ECO_SIM_DIR)/$$test.log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL (exit $$status), see $(ECO_SIM_DIR)/$$test.log"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

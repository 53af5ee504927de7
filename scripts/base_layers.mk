# ==============================================================================
# base_layers.mk: layers below V1 held against another build
# ==============================================================================

BASE_DIR     := $(OWN_BUILD)/base_layers
BASE_TRIALS  := $(BASE_DIR)/trials
BASE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
BASE_TIMEOUT ?= 1200

# Layers compared at once, one process each, at most four
BASE_THREADS ?= $(firstword $(filter 1 2 3,$(THREADS)) 4)

# $(call base_layers,REF_DEF,REF_GDS,DEF,GDS,REPORT) is one shell command. A
# comparison that does not finish within BASE_TIMEOUT fails.
base_layers = KIT_DIR=$(KIT_DIR) timeout $(BASE_TIMEOUT) $(BASE_PYTHON) $(SCRIPTS_DIR)/base_layers.py \
  --ref-def $(1) --ref-gds $(2) --def $(3) --gds $(4) --threads $(BASE_THREADS) --report $(5)

# ------------------------------------------------------------------------------
# Against a reference build
# ------------------------------------------------------------------------------
# make base-layers BASE_REF=DIR compares both levels of this build with the
# same levels of the build folder DIR. Both levels run before the verdict.
BASE_REF ?=

base_ref_results = $(BASE_REF)/flow/$(1)/orfs/results/asap7/$(1)/base

.PHONY: base-layers
base-layers:
	@test -n "$(BASE_REF)" || { echo "$@: name the reference build folder, BASE_REF=DIR"; exit 2; }
	@test -d "$(BASE_REF)" || { echo "$@: no build folder $(BASE_REF)"; exit 2; }
	@mkdir -p $(BASE_DIR)
	@failed=0; \
	for level in vce_tile:$(TILE_RESULTS) vce_top:$(TOP_RESULTS); do \
	  name=$${level%%:*}; results=$${level#*:}; \
	  reference=$(call base_ref_results,$$name); \
	  echo "$$name: base layers against $$reference"; \
	  status=0; \
	  $(call base_layers,$$reference/6_final.def,$$reference/6_final.gds,$$results/6_final.def,$$results/6_final.gds,$(BASE_DIR)/$$name.rpt) \
	    > $(BASE_DIR)/$$name.log 2>&1 || status=$$?; \
	  cat $(BASE_DIR)/$$name.log; \
	  test $$status -ne 124 || echo "$$name: no verdict within $(BASE_TIMEOUT) s"; \
	  test $$status -eq 0 || failed=1; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Trials on bad copies
# ------------------------------------------------------------------------------
# Each level's final DEF and GDS are copied four times: unchanged, one cell
# moved by a site, one cell added and one cell given another master. The
# target passes only when the comparison passes the unchanged copy and
# fails each bad one on its own category and on the GDS layers.

# $(call base_trials,LEVEL,RESULTS) is one shell command.
base_trials = { bad=0; rm -rf $(BASE_TRIALS)/$(1) && mkdir -p $(BASE_TRIALS)/$(1) && \
  $(BASE_PYTHON) $(SCRIPTS_DIR)/base_layers_trials.py --def $(2)/6_final.def --gds $(2)/6_final.gds \
    --out $(BASE_TRIALS)/$(1) > $(BASE_TRIALS)/$(1)/trials.txt && \
  for trial in same moved added master; do \
    case $$trial in \
      same)   expected=0; category='^BASE LAYERS SAME$$';; \
      moved)  expected=1; category='^  moved +1$$';; \
      added)  expected=1; category='^  added +1$$';; \
      master) expected=1; category='^  master changed +1$$';; \
    esac; \
    if [ $$expected -eq 0 ]; then layers='^  layers differing +0$$'; else layers='^  layers differing +[1-9]'; fi; \
    folder=$(BASE_TRIALS)/$(1)/$$trial; \
    status=0; \
    $(call base_layers,$(2)/6_final.def,$(2)/6_final.gds,$$folder/6_final.def,$$folder/6_final.gds,$$folder/report.txt) \
      > $$folder/log.txt 2>&1 || status=$$?; \
    echo "$(1) $$trial: $$(cat $$folder/trial.txt)"; \
    test $$status -ne 124 || echo "    no verdict within $(BASE_TIMEOUT) s"; \
    { grep -E "$$category|^    (moved|added|removed|master changed): |^  layers differing|^  time|^BASE LAYERS|^base_layers:" \
      $$folder/log.txt || true; } | sed -n '1,12s/^/    /p'; \
    if [ $$status -eq $$expected ] && grep -Eq "$$category" $$folder/log.txt && grep -Eq "$$layers" $$folder/log.txt; then \
      echo "$(1) $$trial: as expected (exit $$status)"; \
    else \
      echo "$(1) $$trial: NOT AS EXPECTED (exit $$status, wanted $$expected)"; bad=1; \
    fi; \
  done; test $$bad -eq 0; }

.PHONY: base-layers-trials
base-layers-trials:
	@failed=0; \
	$(call base_trials,vce_tile,$(TILE_RESULTS)) || failed=1; \
	$(call base_trials,vce_top,$(TOP_RESULTS)) || failed=1; \
	test $$failed -eq 0

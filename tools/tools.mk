# ==============================================================================
# tools.mk: command lines of the synthesis and layout tools
# ==============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------
SYNTH_EXE      := gatesyn
SYNTH_SCRIPT   := $(TOOLS_DIR)/synth.tcl
SYNTH_SDC_DIRS := /opt/signoff

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCE_LIST,BLACKBOXES)
synthesize = SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
  SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
  $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1

# ------------------------------------------------------------------------------
# Layout (laypnr under the stock flow's make)
# ------------------------------------------------------------------------------
PNR_EXE := $(shell command -v laypnr)

# $(call layout,CONFIG,WORK_DIR,TARGETS)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_DIR=$(FLOW_DIR) TOOLS_DIR=$(TOOLS_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(3)

# Hooks of the top's layout that hold laypnr's own commands
TOP_LAYOUT_TOOL_VARS := PRE_GLOBAL_ROUTE_TCL=$(TOOLS_DIR)/layout_noise.tcl

# $(call pnr_script,SCRIPT,LOG) runs one script in a session of its own
pnr_script = $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# $(call pnr_grt_overflow,LOG) prints a global-route stage's overflow: at the
# end of the first route and at the end of the stage
pnr_grt_overflow = awk -f $(TOOLS_DIR)/grt_overflow.awk $(1)

# ------------------------------------------------------------------------------
# Equivalence (eqcheck)
# ------------------------------------------------------------------------------
include $(TOOLS_DIR)/equiv.mk

# ------------------------------------------------------------------------------
# Simulation (Poppy, with Verilator's command line)
# ------------------------------------------------------------------------------
SIM_VERILATE := poppy verilate
include $(TOOLS_DIR)/sim.mk
include $(TOOLS_DIR)/faults.mk

# ============================================================================
# Makefile: build, test and sign-off of the unit
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
BUILD         ?= build
THREADS       ?= 8

.PHONY: all help
all: place

help:
	@echo "make bench      bench runs on the RTL, as the sign-off runs them"
	@echo "make depths     bench runs at staging depths 2, 3 and 8"
	@echo "make synth      synthesis of both levels"
	@echo "make place      floorplan, scan and placement of both levels"
	@echo "make own-checks scan shift, reset check, clocks, flat timing and spare distance"
	@echo "make signoff    both levels to GDS, the sign-off command on each, own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make ci         the checks that every landing runs"

# ----------------------------------------------------------------------------
# Tools and flow
# ----------------------------------------------------------------------------
include tools/tools.mk
include flow/flow.mk
include flow/pictures.mk
include ci.mk
include scripts/scripts.mk
include handoff.mk

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
.PHONY: bench depths
bench:
	signoff run signoff/vce_top.toml --only design,bench --out $(BUILD)/bench/signoff

depths:
	SIM_VERILATE="$(SIM_VERILATE)" bash tests/run_depths.sh

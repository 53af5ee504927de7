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
	@echo "make queue-case the bench's queue pattern in both simulators (fails in Verilator)"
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

# The bench's counter history appends to an array of queues by a variable
# index, which Verilator, the sign-off command's simulator, compiles wrongly.
# This case fails there while that holds, and passes in the four-state
# simulator. It is a listed miss and stays out of CI.
QUEUE_CASE := $(BUILD)/queue_case

.PHONY: queue-case
queue-case:
	@mkdir -p $(QUEUE_CASE)
	$(call simulate,queue_array_push,,,tests/cases/queue_array_push.sv,,$(QUEUE_CASE)/four_state.log)
	verilator --binary -Wno-fatal --top-module queue_array_push --Mdir $(QUEUE_CASE)/obj \
	  tests/cases/queue_array_push.sv > $(QUEUE_CASE)/build.log 2>&1
	$(QUEUE_CASE)/obj/Vqueue_array_push

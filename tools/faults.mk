# ==============================================================================
# faults.mk: bench on a planted fault, built with the simulator
# ==============================================================================

# make bench-fault BENCH_FAULT=tests/faults/NAME.tcl BENCH_TEST=RUN
BENCH_FAULT ?= $(ROOT_DIR)/tests/faults/bench_hold_tail.tcl
BENCH_TEST  ?= write_stall

.PHONY: bench-fault
bench-fault:
	BUILD=$(BUILD) THREADS=$(THREADS) SIM_VERILATE="$(SIM_VERILATE)" bash $(ROOT_DIR)/tb/run_fault.sh $(BENCH_FAULT) $(BENCH_TEST)

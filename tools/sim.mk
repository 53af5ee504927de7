# ==============================================================================
# sim.mk: Poppy command lines of the project's own checks
# ==============================================================================

SIM_EXE     := poppy
SIM_THREADS ?= 4

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------
# Compiles and runs at once. Every register and undriven net starts unknown,
# and the run exits non-zero on $error, $fatal or a failed assertion.
# $(call simulate,TOP,INCLUDE_DIRS,DEFINES,FILES,PLUSARGS,LOG)
simulate = $(SIM_EXE) sim --threads $(SIM_THREADS) --top $(1) $(addprefix -I,$(2)) \
  $(addprefix +define+,$(3)) $(4) $(5) > $(6) 2>&1

# Netlists run with the cell models' specify blocks left out, so that the
# checks see the logic alone, at zero delay.
# $(call simulate_netlist,TOP,INCLUDE_DIRS,DEFINES,FILES,PLUSARGS,LOG)
simulate_netlist = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --top $(1) $(addprefix -I,$(2)) \
  $(addprefix +define+,$(3)) $(4) $(5) > $(6) 2>&1

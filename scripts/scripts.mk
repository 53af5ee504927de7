# ==============================================================================
# scripts.mk: the project's own checks beside the sign-off command
# ==============================================================================

SCRIPTS_DIR := $(ROOT_DIR)/scripts
FAULTS_DIR  := $(ROOT_DIR)/tests/faults
OWN_BUILD   := $(abspath $(BUILD))/own

# Every session and simulation stops after this many seconds and then fails
OWN_TIMEOUT ?= 1200
own_limit   := timeout $(OWN_TIMEOUT)

.PHONY: own-checks own-faults
own-checks: scan-shift reset-xcheck clock-check flat-timing spare-distance
own-faults: scan-shift-fault reset-xcheck-fault clock-check-fault flat-timing-fault spare-distance-fault power-breakdown-fault

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------
# OWN_STAGE = routed takes each level's final database and fails without one.
# OWN_STAGE = latest takes the furthest database of each level (placed, with
# its clock tree, routed, final) for work ahead of the final one. A stage
# counts only while it is newer than the one before, so that a layout run in
# progress never mixes with the rest of an older one. Figures from an
# unrouted level rest on estimated or ideal wires.
OWN_STAGE ?= routed

own_database = $(if $(filter routed,$(OWN_STAGE)),$(1)/6_final.odb,$(shell \
  last=3_place.odb; \
  for stage in 4_cts.odb 5_route.odb 6_final.odb; do \
    if [ -f $(1)/$$stage ] && [ $(1)/$$stage -nt $(1)/$$last ]; then last=$$stage; else break; fi; \
  done; \
  echo $(1)/$$last))

TILE_DB := $(call own_database,$(TILE_RESULTS))
TOP_DB  := $(call own_database,$(TOP_RESULTS))

# $(call own_need,LEVEL,DATABASE) stops a recipe that has no database
own_need = test -f $(2) || { echo "$@: no $(if $(filter routed,$(OWN_STAGE)),routed )database of $(1) ($(2))"; exit 1; }

# ------------------------------------------------------------------------------
# Netlists, parasitics and chain tables
# ------------------------------------------------------------------------------
# A level is written again when its database, or the script, is newer than
# the last export, or the export came from another database.
OWN_EXPORT := $(OWN_BUILD)/export

# $(call own_export,LEVEL,DATABASE)
define own_export
	@$(call own_need,$(1),$(2))
	@mkdir -p $(OWN_EXPORT)/$(1)
	@stamp=$(OWN_EXPORT)/$(1)/export.done; \
	if [ ! $$stamp -nt $(2) ] || [ ! $$stamp -nt $(SCRIPTS_DIR)/export_level.tcl ] \
	   || [ "$$(cat $$stamp 2>/dev/null)" != "$(2)" ]; then \
	  rm -f $$stamp; \
	  EXPORT_DB=$(2) EXPORT_DIR=$(OWN_EXPORT)/$(1) KIT_DIR=$(KIT_DIR) \
	    $(own_limit) $(call pnr_script,$(SCRIPTS_DIR)/export_level.tcl,$(OWN_EXPORT)/$(1)/export.log) \
	    || { tail -20 $(OWN_EXPORT)/$(1)/export.log; exit 1; }; \
	  echo $(2) > $$stamp; \
	fi
	@cat $(OWN_EXPORT)/$(1)/$(1).export.rpt
endef

.PHONY: own-export-tile own-export-top
own-export-tile:
	$(call own_export,vce_tile,$(TILE_DB))

own-export-top:
	$(call own_export,vce_top,$(TOP_DB))

# The kit's Verilog models are RVT alone. The export's simulation copy of
# each netlist names them.
SIM_CELLS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# ==============================================================================
# Scan shift
# ==============================================================================
SCAN_DIR := $(OWN_BUILD)/scan_shift

# $(call scan_shift,LEVEL,CHAINS,BLOCK_CHAINS,DEFINES,NETLISTS,OUT_DIR) is one
# shell command, which fails unless every chain passes.
scan_shift = { mkdir -p $(6) && \
  CHAINS_LEVEL=$(OWN_EXPORT)/$(1)/$(1).chains CHAINS_BLOCK=$(3) CHAINS_OUT=$(6)/chains.svh \
    tclsh $(SCRIPTS_DIR)/scan_chains.tcl && \
  { status=0; $(own_limit) $(call simulate_netlist,scan_shift_tb,$(6),$(4),$(SIM_CELLS) $(5) $(SCRIPTS_DIR)/scan_shift_tb.sv,,$(6)/sim.log) \
      || status=$$?; \
    grep -E '^chain .*FAIL|^scan shift:' $(6)/sim.log || tail -20 $(6)/sim.log; \
    test $$status -eq 0 && grep -q '^scan shift: $(2) chains, 0 failed' $(6)/sim.log; }; }

.PHONY: scan-shift scan-shift-tile scan-shift-top
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: own-export-tile
	@echo "vce_tile: scan shift"
	@$(call scan_shift,vce_tile,4,,,$(OWN_EXPORT)/vce_tile/vce_tile.rvt.v,$(SCAN_DIR)/vce_tile)

scan-shift-top: own-export-tile own-export-top
	@echo "vce_top: scan shift through the top and eight tiles"
	@$(call scan_shift,vce_top,36,$(OWN_EXPORT)/vce_tile/vce_tile.chains,SCAN_LEVEL_TOP,\
	  $(OWN_EXPORT)/vce_tile/vce_tile.rvt.v $(OWN_EXPORT)/vce_top/vce_top.rvt.v,$(SCAN_DIR)/vce_top)

# ==============================================================================
# Four-state reset check
# ==============================================================================
RESET_DIR    := $(OWN_BUILD)/reset_xcheck
RESET_ORDERS := both core_first csr_first
RESET_RTL    := $(TOP_SOURCES) $(ROOT_DIR)/tb/kit_cells.sv

# $(call reset_xcheck,SIMULATE,FILES,OUT_DIR) is one shell command, which runs
# every order and fails unless each passes.
reset_xcheck = { mkdir -p $(3) && failed=0 && for order in $(RESET_ORDERS); do \
    status=0; $(own_limit) $(call $(1),reset_xcheck_tb,,,$(2) $(SCRIPTS_DIR)/reset_xcheck_tb.sv,+reset=$$order,$(3)/$$order.log) \
      || status=$$?; \
    grep -E '^[a-z_]+ +checked .*FAIL|^reset xcheck:' $(3)/$$order.log || tail -20 $(3)/$$order.log; \
    if [ $$status -ne 0 ] || ! grep -q "^reset xcheck: reset $$order, 0 of 13 outputs failed" $(3)/$$order.log; then \
      failed=1; \
    fi; \
  done && test $$failed -eq 0; }

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	@echo "vce_top: reset check on the RTL"
	@$(call reset_xcheck,simulate,$(RESET_RTL),$(RESET_DIR)/rtl)

reset-xcheck-netlist: own-export-tile own-export-top
	@echo "vce_top: reset check on the netlists"
	@$(call reset_xcheck,simulate_netlist,$(SIM_CELLS) $(OWN_EXPORT)/vce_tile/vce_tile.rvt.v \
	  $(OWN_EXPORT)/vce_top/vce_top.rvt.v,$(RESET_DIR)/netlist)

# ==============================================================================
# Insertion, skew and SLVT share
# ==============================================================================
CLOCK_DIR := $(OWN_BUILD)/clock_check

# $(call clock_check,DATABASE,LIBS,SDC,OUT_DIR,TILE_FIGURES,LOG,MODE)
clock_check = CHECK_DB=$(1) CHECK_LIBS="$(2)" CHECK_SDC=$(3) CHECK_DIR=$(4) CHECK_TILE_FIGURES=$(5) \
  CHECK_MODE=$(or $(7),func) CHECK_CORNER=slow KIT_DIR=$(KIT_DIR) $(own_limit) \
  $(call pnr_script,$(SCRIPTS_DIR)/clock_check.tcl,$(6))

CLOCK_TILE_LIBS := $(call corner_libs,SS)
CLOCK_TOP_LIBS  := $(call corner_libs,SS) $(TILE_VIEWS)/vce_tile_ss.lib

# Both levels run before the verdict, so that every figure is printed. A
# session that stops without its closing line fails.
.PHONY: clock-check
clock-check:
	@$(call own_need,vce_tile,$(TILE_DB))
	@$(call own_need,vce_top,$(TOP_DB))
	@test -f $(TILE_VIEWS)/vce_tile_ss.lib || { echo "$@: no slow timing view of vce_tile"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/vce_tile.clock.tcl
	@failed=0; \
	$(call clock_check,$(TILE_DB),$(CLOCK_TILE_LIBS),$(TILE_SDC),$(CLOCK_DIR),,$(CLOCK_DIR)/vce_tile.log) || failed=1; \
	grep -q '^clock check vce_tile:' $(CLOCK_DIR)/vce_tile.log || { tail -20 $(CLOCK_DIR)/vce_tile.log; exit 1; }; \
	cat $(CLOCK_DIR)/vce_tile.func.clock.rpt; \
	$(call clock_check,$(TOP_DB),$(CLOCK_TOP_LIBS),$(TOP_SDC),$(CLOCK_DIR),$(CLOCK_DIR)/vce_tile.clock.tcl,$(CLOCK_DIR)/vce_top.log) \
	  || failed=1; \
	grep -q '^clock check vce_top:' $(CLOCK_DIR)/vce_top.log || { tail -20 $(CLOCK_DIR)/vce_top.log; exit 1; }; \
	cat $(CLOCK_DIR)/vce_top.func.clock.rpt; \
	$(call clock_check,$(TOP_DB),$(CLOCK_TOP_LIBS),$(ROOT_DIR)/constraints/vce_top.shift.sdc,$(CLOCK_DIR),$(CLOCK_DIR)/vce_tile.clock.tcl,$(CLOCK_DIR)/vce_top_shift.log,shift) \
	  || failed=1; \
	grep -q '^clock check vce_top:' $(CLOCK_DIR)/vce_top_shift.log || { tail -20 $(CLOCK_DIR)/vce_top_shift.log; exit 1; }; \
	cat $(CLOCK_DIR)/vce_top.shift.clock.rpt; \
	test $$failed -eq 0

# ==============================================================================
# Flat timing across the hierarchy
# ==============================================================================
FLAT_DIR     := $(OWN_BUILD)/flat_timing
FLAT_MODES   := func shift
FLAT_CORNERS := slow:SS fast:FF
FLAT_TOP     := $(OWN_EXPORT)/vce_top/vce_top.v

# $(call flat_timing,MODE,CORNER,LIB_CORNER,TOP_NETLIST,OUT_DIR)
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call corner_libs,$(3))" FLAT_DIR=$(5) \
  FLAT_SDC=$(ROOT_DIR)/constraints/vce_top.$(1).sdc \
  FLAT_TILE_NETLIST=$(OWN_EXPORT)/vce_tile/vce_tile.v FLAT_TILE_SPEF=$(OWN_EXPORT)/vce_tile/vce_tile.spef \
  FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF=$$(test -f $(OWN_EXPORT)/vce_top/vce_top.spef && echo $(OWN_EXPORT)/vce_top/vce_top.spef) \
  $(own_limit) $(call pnr_script,$(SCRIPTS_DIR)/flat_timing.tcl,$(5)/$(1).$(2).log)

# One session for each mode and corner, one after the other. Every level must
# have its extracted parasitics, but for an unrouted top under OWN_STAGE =
# latest.
.PHONY: flat-timing
flat-timing: own-export-tile own-export-top
	@test -f $(OWN_EXPORT)/vce_tile/vce_tile.spef || { echo "$@: no parasitics of vce_tile"; exit 1; }
	@$(if $(filter routed,$(OWN_STAGE)),test -f $(OWN_EXPORT)/vce_top/vce_top.spef \
	  || { echo "$@: no parasitics of vce_top"; exit 1; })
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_timing,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(FLAT_TOP),$(FLAT_DIR)) \
	    || failed=1; \
	  grep -q '^flat timing ' $(FLAT_DIR)/$(mode).$(word 1,$(subst :, ,$(corner))).log \
	    || { tail -20 $(FLAT_DIR)/$(mode).$(word 1,$(subst :, ,$(corner))).log; exit 1; }; \
	  grep -E '^(wires|setup|hold|flat timing) ' $(FLAT_DIR)/$(mode).$(word 1,$(subst :, ,$(corner))).rpt;)) \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Every register has an unused spare of each kind within SPARE_LIMIT um in a
# straight line, measured on the DEF beside each level's database. The top's spine
# data registers and previous source beat stand over the whole strip and are
# left out.
SPARE_DIR     := $(OWN_BUILD)/spare_distance
SPARE_KINDS   := inv,buf,nand2,nor2,nand3,nor3,aoi21,aoi22,oai21,oai22,xor2,xnor2,delay,flop,tiehi,tielo
SPARE_LIMIT   := 25
SPARE_EXCLUDE := --exclude 'u_spine.g_spine*' --exclude 'u_spine.g_source*'

# $(call spare_distance,DEF,REPORT,EXCLUDE)
spare_distance = test -f $(1) || { echo "spare distance: no layout $(1)"; exit 1; }; \
  python3 $(SCRIPTS_DIR)/spare_distance.py $(1) --kinds $(SPARE_KINDS) --limit $(SPARE_LIMIT) $(3) --out $(2)

.PHONY: spare-distance
spare-distance:
	@mkdir -p $(SPARE_DIR)
	@$(call spare_distance,$(TILE_DB:.odb=.def),$(SPARE_DIR)/vce_tile.rpt,)
	@$(call spare_distance,$(TOP_DB:.odb=.def),$(SPARE_DIR)/vce_top.rpt,$(SPARE_EXCLUDE))

# ==============================================================================
# Planted faults
# ==============================================================================
# Each target passes only when its check fails, and for the planted reason.
FAULT_DIR := $(OWN_BUILD)/faults

# A scan flop of the tile with its scan enable tied low breaks its chain.
.PHONY: scan-shift-fault
scan-shift-fault: own-export-tile
	@echo "vce_tile: scan shift with a broken chain"
	@mkdir -p $(FAULT_DIR)/scan_shift
	@FAULT_IN=$(OWN_EXPORT)/vce_tile/vce_tile.rvt.v FAULT_OUT=$(FAULT_DIR)/scan_shift/vce_tile.rvt.v \
	  tclsh $(FAULTS_DIR)/scan_shift_enable.tcl
	@! $(call scan_shift,vce_tile,4,,,$(FAULT_DIR)/scan_shift/vce_tile.rvt.v,$(FAULT_DIR)/scan_shift)
	@grep -q '^scan shift: 4 chains, 1 failed' $(FAULT_DIR)/scan_shift/sim.log \
	  || { echo "$@: not exactly the one broken chain failed"; exit 1; }

# The csr domain's write response valid loses its reset.
.PHONY: reset-xcheck-fault
reset-xcheck-fault:
	@echo "vce_top: reset check with a register that is not reset"
	@rm -rf $(FAULT_DIR)/reset_xcheck
	@mkdir -p $(FAULT_DIR)/reset_xcheck
	@cp -r $(RTL_DIR) $(FAULT_DIR)/reset_xcheck/rtl
	@FAULT_FILE=$(FAULT_DIR)/reset_xcheck/rtl/vce_top_csr.sv tclsh $(FAULTS_DIR)/reset_bvalid.tcl
	@! $(call reset_xcheck,simulate,$(patsubst $(RTL_DIR)/%,$(FAULT_DIR)/reset_xcheck/rtl/%,$(TOP_SOURCES)) \
	  $(ROOT_DIR)/tb/kit_cells.sv,$(FAULT_DIR)/reset_xcheck)
	@grep -Eq '^s_axil_bvalid .* unknown +[1-9].*FAIL' $(FAULT_DIR)/reset_xcheck/both.log \
	  && grep -q '^reset xcheck: reset both, 1 of 13 outputs failed' $(FAULT_DIR)/reset_xcheck/both.log \
	  || { echo "$@: s_axil_bvalid was not the one output seen unknown"; exit 1; }

# One register of the tile is clocked through a string of delay cells.
.PHONY: clock-check-fault
clock-check-fault:
	@$(call own_need,vce_tile,$(TILE_DB))
	@echo "vce_tile: clock check with a late register"
	@mkdir -p $(FAULT_DIR)/clock_check
	@FAULT_DB_IN=$(TILE_DB) FAULT_DB_OUT=$(FAULT_DIR)/clock_check/vce_tile.odb \
	  $(own_limit) $(call pnr_script,$(FAULTS_DIR)/clock_late_register.tcl,$(FAULT_DIR)/clock_check/plant.log) \
	  || { tail -20 $(FAULT_DIR)/clock_check/plant.log; exit 1; }
	@grep '^Planted fault' $(FAULT_DIR)/clock_check/plant.log
	@! $(call clock_check,$(FAULT_DIR)/clock_check/vce_tile.odb,$(CLOCK_TILE_LIBS),$(TILE_SDC),$(FAULT_DIR)/clock_check,,$(FAULT_DIR)/clock_check/vce_tile.log)
	@grep -E '^skew within the tile .*FAIL' $(FAULT_DIR)/clock_check/vce_tile.func.clock.rpt \
	  || { echo "$@: the skew within the tile did not fail"; exit 1; }

# A spine bit of tile 0 runs through a string of delay cells in the top.
.PHONY: flat-timing-fault
flat-timing-fault: own-export-tile own-export-top
	@echo "vce_top: flat timing with a slow spine bit"
	@mkdir -p $(FAULT_DIR)/flat_timing
	@FAULT_IN=$(OWN_EXPORT)/vce_top/vce_top.v FAULT_OUT=$(FAULT_DIR)/flat_timing/vce_top.v \
	  tclsh $(FAULTS_DIR)/flat_slow_spine.tcl
	@! $(call flat_timing,func,slow,SS,$(FAULT_DIR)/flat_timing/vce_top.v,$(FAULT_DIR)/flat_timing)
	@grep -E '^setup boundary .*FAIL.*-> u_tile_0/' $(FAULT_DIR)/flat_timing/func.slow.rpt \
	  || { echo "$@: no failing setup path into u_tile_0"; exit 1; }

# The tile keeps only its four corner islands, 0, 6, 14 and 20.
.PHONY: spare-distance-fault
spare-distance-fault:
	@echo "vce_tile: spare distance with the corner islands alone"
	@mkdir -p $(FAULT_DIR)/spare_distance
	@test -f $(TILE_DB:.odb=.def) || { echo "$@: no layout $(TILE_DB:.odb=.def)"; exit 1; }
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- spare_/ && !/^ *- spare_(00|06|14|20)_/ { dropped++; next } { print } \
	  END { print dropped > "/dev/stderr" }' $(TILE_DB:.odb=.def) \
	  > $(FAULT_DIR)/spare_distance/body.def 2> $(FAULT_DIR)/spare_distance/dropped.txt
	@test "$$(cat $(FAULT_DIR)/spare_distance/dropped.txt)" -eq 323 \
	  || { echo "$@: not 17 islands of 19 cells dropped"; exit 1; }
	@awk -v dropped=323 '/^COMPONENTS [0-9]+ ;/ { $$2 -= dropped } { print }' $(FAULT_DIR)/spare_distance/body.def \
	  > $(FAULT_DIR)/spare_distance/vce_tile.def
	@! ( $(call spare_distance,$(FAULT_DIR)/spare_distance/vce_tile.def,$(FAULT_DIR)/spare_distance/vce_tile.rpt,) )
	@grep -E '^SPARE DISTANCE FAIL' $(FAULT_DIR)/spare_distance/vce_tile.rpt > /dev/null \
	  && awk '$$3 ~ /^[0-9.]+$$/ && $$3 > $(SPARE_LIMIT) { over++ } END { exit !over }' $(FAULT_DIR)/spare_distance/vce_tile.rpt \
	  || { echo "$@: no kind past the limit"; exit 1; }
	@echo "vce_tile: spare distance with all but the corner islands in use"
	@awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } \
	  inside && /^ *- spare_[0-9]+_tie_low/ && !/^ *- spare_(00|06|14|20)_/ { sub(/_tie_low/, "_taken"); taken++ } { print } \
	  END { print taken > "/dev/stderr" }' $(TILE_DB:.odb=.def) \
	  > $(FAULT_DIR)/spare_distance/vce_tile_used.def 2> $(FAULT_DIR)/spare_distance/taken.txt
	@test "$$(cat $(FAULT_DIR)/spare_distance/taken.txt)" -eq 17 || { echo "$@: not 17 tie nets taken"; exit 1; }
	@! ( $(call spare_distance,$(FAULT_DIR)/spare_distance/vce_tile_used.def,$(FAULT_DIR)/spare_distance/vce_tile_used.rpt,) )
	@grep -q '^in use    306 spare cells' $(FAULT_DIR)/spare_distance/vce_tile_used.rpt \
	  && awk '$$3 ~ /^[0-9.]+$$/ && $$3 > $(SPARE_LIMIT) { over++ } END { exit !over }' $(FAULT_DIR)/spare_distance/vce_tile_used.rpt \
	  || { echo "$@: the spares in use were not left out"; exit 1; }

# ------------------------------------------------------------------------------
# Virus power by class of cell
# ------------------------------------------------------------------------------
# From the power check of each level's sign-off run, with that run's netlist.
# The classes must add up to the run's own figure for the level's cells.
POWER_DIR      := $(OWN_BUILD)/power
POWER_TILE_RUN ?= $(BUILD)/signoff/vce_tile
POWER_TOP_RUN  ?= $(BUILD)/signoff/vce_top

# $(call power_breakdown,LEVEL,RUN,CSV)
power_breakdown = python3 $(SCRIPTS_DIR)/power_breakdown.py --level $(1) --instances $(2)/power/instances.tsv \
  --netlist $(2)/layout/final.v --report $(2)/report.json --activity $(2)/activity/activity.tcl --csv $(3)

.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@$(call power_breakdown,tile,$(POWER_TILE_RUN),$(POWER_DIR)/vce_tile.csv)
	@$(call power_breakdown,top,$(POWER_TOP_RUN),$(POWER_DIR)/vce_top.csv)

# The tile's table without the rows of its source buffer must fail the sum
power-breakdown-fault:
	@echo "vce_tile: power breakdown with the source buffer's registers left out"
	@mkdir -p $(FAULT_DIR)/power/power
	@cp $(POWER_TILE_RUN)/report.json $(FAULT_DIR)/power/
	@mkdir -p $(FAULT_DIR)/power/layout && cp $(POWER_TILE_RUN)/layout/final.v $(FAULT_DIR)/power/layout/
	@mkdir -p $(FAULT_DIR)/power/activity && cp $(POWER_TILE_RUN)/activity/activity.tcl $(FAULT_DIR)/power/activity/
	@grep -v '^u_read\.g_source' $(POWER_TILE_RUN)/power/instances.tsv > $(FAULT_DIR)/power/power/instances.tsv
	@! $(call power_breakdown,tile,$(FAULT_DIR)/power,$(FAULT_DIR)/power/vce_tile.csv) > $(FAULT_DIR)/power/check.log 2>&1
	@grep -q "classes sum to" $(FAULT_DIR)/power/check.log || { cat $(FAULT_DIR)/power/check.log; echo "$@: not the sum that failed"; exit 1; }

# ------------------------------------------------------------------------------
# IR maps at 1.25 times virus power
# ------------------------------------------------------------------------------
# Drawn from the voltages of the sign-off command's IR check of each level at
# the typical corner (0.7 V). The limits are each level's share at 1.0x times
# 1.25: 0.5% for the tile, 1.9% for the top.
.PHONY: ir-maps
ir-maps:
	@for net in VDD VSS; do \
	  python3 $(ROOT_DIR)/scripts/ir_map.py $(BUILD)/signoff/vce_tile/ir/$$net.voltage.csv --net $$net \
	    --supply 0.7 --limit 0.625 --pixel 0.25 --out $(ROOT_DIR)/doc/images/vce_tile_ir_$$net.png || exit 1; \
	  python3 $(ROOT_DIR)/scripts/ir_map.py $(BUILD)/signoff/vce_top/ir/$$net.voltage.csv --net $$net \
	    --supply 0.7 --limit 2.375 --pixel 1.0 --out $(ROOT_DIR)/doc/images/vce_top_ir_$$net.png || exit 1; \
	done

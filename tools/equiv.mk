# ==============================================================================
# equiv.mk: equivalence of the placed tile with eqcheck
# ==============================================================================

EQUIV_EXE   := eqcheck
EQUIV_BUILD  = $(BUILD)/equiv
EQUIV_DB     = $(TILE_RESULTS)/3_3_place_gp.odb

# eqcheck refuses a path through a symbolic link, so every path that the job
# names is resolved, and the check runs from its folder's physical path.
comma       := ,
EQUIV_LIBS   = $(subst ' ','$(comma) ',$(foreach lib,$(SYNTH_LIB_FILES),'$(realpath $(lib))'))
EQUIV_HINTS  = $(realpath $(TILE)/synth/stages)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# $(call equiv_inputs,FOLDER,VARIABLES) writes the netlist, its copy without
# scan outputs and the reference into FOLDER/inputs, since eqcheck refuses
# inputs in its working folder, and the job into FOLDER.
define equiv_inputs
	@mkdir -p $(1)/inputs
	@EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(1)/inputs/vce_tile.v EQUIV_COPY=$(1)/inputs/vce_tile_noscan.v $(2) \
	  $(call pnr_script,$(TOOLS_DIR)/equiv_netlist.tcl,$(1)/netlist.log) \
	  || (cat $(1)/netlist.log; false)
	@$(SYNTH_EXE) ref --top vce_tile $(addprefix --lib ,$(SYNTH_LIB_FILES)) --remove-port scan_out \
	  --findings $(1)/inputs/vce_tile_ref.findings -o $(1)/inputs/vce_tile_ref.v $(TILE_SOURCES) \
	  > $(1)/ref.log 2>&1 || (cat $(1)/ref.log; false)
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@HINTS@|$(EQUIV_HINTS)|" $(TOOLS_DIR)/equiv.job.in > $(1)/job.yaml
endef

# ------------------------------------------------------------------------------
# Placed tile against its RTL
# ------------------------------------------------------------------------------
# Only exit 0 passes. Exit 2 (no answer) fails like a difference.
.PHONY: equiv-tile equiv-tile-fault
equiv-tile: flow-ci
	@echo "vce_tile: equivalence of the globally placed netlist"
	$(call equiv_inputs,$(EQUIV_BUILD)/vce_tile)
	@cd -P $(EQUIV_BUILD)/vce_tile; status=0; $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h 'Verdict:' run.log; test $$status -eq 0

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------
# Passes only when eqcheck finds a difference (exit 1) at the planted port.
# The port reaches the netlist session only through this target, never from
# the environment into equiv-tile.
EQUIV_FAULT_PORT := wr_valid
unexport EQUIV_FAULT_PORT

equiv-tile-fault: flow-ci
	@echo "vce_tile: equivalence of a netlist with a planted fault"
	$(call equiv_inputs,$(EQUIV_BUILD)/vce_tile_fault,EQUIV_FAULT_PORT=$(EQUIV_FAULT_PORT))
	@grep -h '^Planted fault' $(EQUIV_BUILD)/vce_tile_fault/netlist.log
	@cd -P $(EQUIV_BUILD)/vce_tile_fault; status=0; $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h 'Verdict:' run.log; test $$status -eq 1
	@grep -q 'Found difference for PO: $(EQUIV_FAULT_PORT) ' $(EQUIV_BUILD)/vce_tile_fault/run.log \
	  || (echo "equiv-tile-fault: no difference reported at $(EQUIV_FAULT_PORT)"; false)

ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv

# ECO netlist against release 1.2
# both netlists are what the final stage writes, without physical cells
ECO_BASE_REFERENCE ?= $(BUILD)/final.v
ECO_BASE_CANDIDATE ?= $(ECO_BUILD)/final.v

# $(1) working folder, $(2) fault script or nothing, $(3) held inputs, $(4) exit code that passes, $(5) name of the run,
# $(6) summary file
# scan_out stays on both sides: the chains are the same in both netlists, so their last flops must agree as well
define eco_base_run
	@test -f "$(ECO_BASE_REFERENCE)" || { echo "FAIL $(5): no netlist $(ECO_BASE_REFERENCE)"; exit 1; }
	@test -f "$(ECO_BASE_CANDIDATE)" || { echo "FAIL $(5): no netlist $(ECO_BASE_CANDIDATE)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in && date +%s > $(1)/start

	@cp $(ECO_BASE_REFERENCE) $(1)/in/reference.v
	@$(if $(2),$(PYTHON) $(2) $(ECO_BASE_CANDIDATE) $(1)/in/candidate.v > $(1)/fault.log,cp $(ECO_BASE_CANDIDATE) $(1)/in/candidate.v) \
	  || { cat $(1)/fault.log 2>/dev/null; echo "FAIL $(5): no candidate netlist"; exit 1; }
	@$(if $(2),cat $(1)/fault.log)

	@$(PYTHON) tools/equiv.py netlist-job --folder $(1) --top $(TOP) --reference in/reference.v --candidate in/candidate.v \
	  --libs $(EQUIV_LIBS) --sdc $(SDC_FUNC) $(SDC_SHIFT) --hold $(3) --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) \
	  || { echo "FAIL $(5): no job"; exit 1; }

	@cd $$(realpath $(1)) && { $(EQUIV_EXE) --config job.yaml > check.log 2>&1; echo $$? > exit_code; }
	@$(PYTHON) tools/equiv.py summary --folder $(1) --name "$(5)" --expect $(4) --record $(6)
endef

.PHONY: eco-equiv-base eco-equiv-base-fault eco-equiv-base-fault-rewired eco-equiv-base-fault-unheld

eco-equiv-base:
	$(call eco_base_run,$(ECO_EQUIV_DIR)/$(LEVEL)/base,,$(EQUIV_HOLD),0,$(LEVEL) ECO against release 1.2,$(ECO_EQUIV_DIR)/$(LEVEL).base.txt)

# fault cases
# a memory read enable moved to the write enable's net must be found, and so must the ECO itself once
# scan_en is free, because in shift the memory enables now differ from release 1.2
eco-equiv-base-fault: eco-equiv-base-fault-rewired eco-equiv-base-fault-unheld

eco-equiv-base-fault-rewired:
	$(call eco_base_run,$(ECO_EQUIV_DIR)/$(LEVEL)/base_rewired,tests/faults/macro_read_enable_rewired.py,$(EQUIV_HOLD),1,fault macro_read_enable_rewired on the $(LEVEL) ECO,$(ECO_EQUIV_DIR)/$(LEVEL).base_rewired.txt)

eco-equiv-base-fault-unheld:
	$(call eco_base_run,$(ECO_EQUIV_DIR)/$(LEVEL)/base_unheld,,,1,$(LEVEL) ECO against release 1.2 with scan_en free,$(ECO_EQUIV_DIR)/$(LEVEL).base_unheld.txt)

# ECO layout against the patched RTL
# the release check on the ECO database, with the patched copy and the hints of its resynthesis
# the file list comes from the patched design's description, because ECO_RTL is derived from RTL and would
# refer to itself in these targets
ECO_EQUIV_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: eco-equiv eco-equiv-fault

eco-equiv eco-equiv-fault-%: private BUILD = $(ECO_BUILD)
eco-equiv eco-equiv-fault-%: private RTL = $(ECO_EQUIV_RTL)
eco-equiv eco-equiv-fault-%: private EQUIV_LAYOUT = $(ECO_BUILD)/6_final.odb
eco-equiv eco-equiv-fault-%: private EQUIV_HINTS = $(ECO_BUILD)/equivalence

eco-equiv: $(ECO_BUILD)/synth.v
	$(call equiv_run,$(ECO_EQUIV_DIR)/$(LEVEL)/check,,0,equivalence of the $(LEVEL) ECO $(EQUIV_STAGE),$(ECO_EQUIV_DIR)/$(LEVEL).txt)

# the level's fault scripts of the release check, on the ECO database
eco-equiv-fault: $(addprefix eco-equiv-fault-,$(EQUIV_FAULTS))
	@test -n "$(EQUIV_FAULTS)" || { echo "FAIL fault cases of the $(LEVEL) ECO: none in tests/faults"; exit 1; }

eco-equiv-fault-%: $(ECO_BUILD)/synth.v
	$(call equiv_run,$(ECO_EQUIV_DIR)/$(LEVEL)/$*,tests/faults/$*.tcl,1,fault $* on the $(LEVEL) ECO $(EQUIV_STAGE),$(ECO_EQUIV_DIR)/$*.txt)

# timer settings that the ECO's own timing shares with sign-off's timer
export PNR_TIMING := tools/timing.tcl
# a range of layers for chosen nets, which the metal-only ECO of the top routes below the frozen layers
export PNR_NET_LAYERS := tools/net_layers.tcl

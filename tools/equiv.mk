EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900

# the newest database of the level, by stage number
EQUIV_LAYOUT ?= $(lastword $(sort $(wildcard $(BUILD)/[0-9]_*.odb)))
EQUIV_STAGE = $(basename $(notdir $(EQUIV_LAYOUT)))
EQUIV_HINTS = $(BUILD)/equivalence
# cells that a metal-only change made into registers, renamed in the candidate's copy (tools/README.rst)
EQUIV_RENAME ?=
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

# scan
# the chains hold no function while scan_en is 0, and the text ties scan_out to 0
EQUIV_HOLD := scan_en=0
EQUIV_REMOVED := scan_out

# one check
# $(1) working folder, $(2) fault script or nothing, $(3) exit code that passes, $(4) name of the run, $(5) summary file
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs in in/
define equiv_run
	@test -f "$(EQUIV_LAYOUT)" || { echo "FAIL $(4): no layout database in $(BUILD)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in && date +%s > $(1)/start

	@EQUIV_LAYOUT=$(EQUIV_LAYOUT) EQUIV_FAULT=$(2) EQUIV_NETLIST=$(1)/$(EQUIV_STAGE).v EQUIV_CANDIDATE=$(1)/in/net.v \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED)" $(call PNR,flow/equiv_netlist.tcl,$(1)/netlist.log) > /dev/null \
	  || { tail -20 $(1)/netlist.log; echo "FAIL $(4): no netlist from $(EQUIV_LAYOUT)"; exit 1; }
	@$(if $(EQUIV_RENAME),$(PYTHON) tools/equiv.py rename --netlist $(1)/in/net.v --names $(EQUIV_RENAME) > $(1)/rename.log \
	  || { cat $(1)/rename.log; echo "FAIL $(4): no renamed netlist"; exit 1; },true)

	@$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  $(addprefix -G ,$(PARAMETERS)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) --threads $(EQUIV_THREADS) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; echo "FAIL $(4): no reference from the RTL"; exit 1; }

	@$(PYTHON) tools/equiv.py job --folder $(1) --top $(TOP) --reference in/ref.v --boxes in/ref.v.boxes \
	  --candidate in/net.v --findings in/ref.findings --libs $(EQUIV_LIBS) --sdc $(SDC_FUNC) $(SDC_SHIFT) \
	  --hold $(EQUIV_HOLD) --hints $(EQUIV_HINTS) --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) \
	  || { echo "FAIL $(4): no job"; exit 1; }

	@cd $$(realpath $(1)) && { $(EQUIV_EXE) --config job.yaml > check.log 2>&1; echo $$? > exit_code; }
	@$(PYTHON) tools/equiv.py summary --folder $(1) --name "$(4)" --expect $(3) --record $(5)
endef

.PHONY: equiv equiv-fault

equiv:
	$(call equiv_run,$(BUILD)/equiv/check,,0,equivalence of $(LEVEL) $(EQUIV_STAGE),build/equiv/$(LEVEL).txt)

# fault cases
# each script under tests/faults changes one gate of the level's database in memory, and the check must find it
EQUIV_FAULTS := $(basename $(notdir $(wildcard tests/faults/$(LEVEL)_*.tcl)))

equiv-fault: $(addprefix equiv-fault-,$(EQUIV_FAULTS))
	@test -n "$(EQUIV_FAULTS)" || { echo "FAIL fault cases of $(LEVEL): none in tests/faults"; exit 1; }

equiv-fault-%:
	$(call equiv_run,$(BUILD)/equiv/$*,tests/faults/$*.tcl,1,fault $* on $(EQUIV_STAGE),build/equiv/$*.txt)

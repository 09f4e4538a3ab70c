SHIFT_BUILD ?= $(ECO_DIR)/checks
SHIFT_LEVELS := rvq_stage rvq_front rvq_top
SHIFT_PARTITIONS := rvq_front rvq_stage
SHIFT_UNIT := rvq_top
SHIFT_RELEASE_base := build
SHIFT_RELEASE_eco ?= $(ECO_DIR)

.PHONY: eco-check-shift eco-check-shift-base eco-shift-power

# netlists of a level in a release: its own, and its partitions' at the top
shift_netlists = $(2)/$(1)/final.v $(if $(filter rvq_top,$(1)),$(foreach level,$(SHIFT_PARTITIONS),$(2)/$(level)/final.v))

# scan shift through every chain, with every macro enable and word watched
# arguments: level, release folder, work folder, further options
shift_check = $(PYTHON) checks/scan_shift.py --level $(1) --netlists $(call shift_netlists,$(1),$(2)) \
  --cell-models $(CHECK_CELL_MODELS) --macro-models $(CHECK_MACRO_MODELS) --simulator '$(GATE_SIM)' \
  --scan-flop '$(CHECK_SCAN_FLOP)' --spare-flops '$(CHECK_SPARE_FLOPS)' --chain-max $(CHECK_CHAIN_MAX) --macros \
  --work $(3) $(4)

# ECO netlists
eco-check-shift:
	@failed=0; for level in $(SHIFT_LEVELS); do \
	  $(CHECK_MAKE) shift-eco-$$level || failed=$$((failed + 1)); \
	done; \
	total=$(words $(SHIFT_LEVELS)); echo "eco-check-shift: $$((total - failed)) of $$total levels passed"; test $$failed -eq 0

shift-eco-%: FORCE
	@mkdir -p $(SHIFT_BUILD)/shift/$*
	@$(call shift_check,$*,$(SHIFT_RELEASE_eco),$(SHIFT_BUILD)/shift/$*) > $(SHIFT_BUILD)/shift/$*/check.log 2>&1; \
	  status=$$?; cat $(SHIFT_BUILD)/shift/$*/check.log; exit $$status

# fault case: the release 1.2 netlists
# there the check must fail for the macros alone, with every chain passing: enables asserted at every level,
# and changed words where the single-port SRAMs are (the 1.2 regfiles already hold wen_in off)
SHIFT_BASE_FAULTS_rvq_stage := enables contents
SHIFT_BASE_FAULTS_rvq_front := enables
SHIFT_BASE_FAULTS_rvq_top := enables contents

eco-check-shift-base:
	@failed=0; for level in $(SHIFT_LEVELS); do \
	  $(CHECK_MAKE) shift-base-$$level || failed=$$((failed + 1)); \
	done; \
	total=$(words $(SHIFT_LEVELS)); echo "eco-check-shift-base: $$((total - failed)) of $$total fault cases passed"; \
	test $$failed -eq 0

shift-base-%: FORCE
	@mkdir -p $(SHIFT_BUILD)/shift_base/$*
	@log=$(SHIFT_BUILD)/shift_base/$*/check.log; \
	if $(call shift_check,$*,$(SHIFT_RELEASE_base),$(SHIFT_BUILD)/shift_base/$*) > $$log 2>&1; then \
	  cat $$log; echo "fault $* 1.2: FAIL (the check passed the 1.2 netlists)"; exit 1; fi; \
	cat $$log; \
	grep -q '^  scan shift: PASS' $$log || { echo "fault $* 1.2: FAIL (the chains failed, or the run did not finish)"; exit 1; }; \
	for fault in $(SHIFT_BASE_FAULTS_$*); do \
	  grep -q "macro $$fault: FAIL" $$log || { echo "fault $* 1.2: FAIL (no macro $$fault failure)"; exit 1; }; \
	done; \
	echo "fault $* 1.2: PASS (the chains pass and the check fails on macro $(SHIFT_BASE_FAULTS_$*))"

# shift power of the unit
# the unit's shift simulation dumps its activity, and the timer takes it with each level's typical parasitics;
# the dump is about 2.4 GB and is removed once the power is written
SHIFT_POWER_RELEASES := base eco
SHIFT_POWER_LABEL_base := 1.2
SHIFT_POWER_LABEL_eco := delivered
SHIFT_POWER_DIR = $(SHIFT_BUILD)/shift_power
SHIFT_POWER_SCOPE := scan_shift_tb/dut/level
shift_spefs = $(foreach pair,$(FLAT_INSTANCES),$(word 1,$(subst =, ,$(pair)))=$(1)/$(word 2,$(subst =, ,$(pair)))/final_typical.spef)

eco-shift-power:
	@failed=0; for release in $(SHIFT_POWER_RELEASES); do \
	  $(CHECK_MAKE) shift-power-$$release || failed=$$((failed + 1)); \
	done; \
	$(PYTHON) checks/shift_power.py $(foreach release,$(SHIFT_POWER_RELEASES),--release $(SHIFT_POWER_LABEL_$(release))=$(SHIFT_POWER_DIR)/$(release)) \
	  --levels $(SHIFT_PARTITIONS) --out $(SHIFT_POWER_DIR)/shift_power.txt || failed=$$((failed + 1)); \
	test $$failed -eq 0

# the simulation may fail on the macros (as 1.2 does), but its chains must pass and its activity must be there
shift-power-%: FORCE
	@rm -rf $(SHIFT_POWER_DIR)/$* && mkdir -p $(SHIFT_POWER_DIR)/$*
	@echo "shift power of the $(SHIFT_POWER_LABEL_$*) netlists"
	@$(call shift_check,$(SHIFT_UNIT),$(SHIFT_RELEASE_$*),$(SHIFT_POWER_DIR)/$*/simulation,--activity $(SHIFT_POWER_DIR)/$*/shift.vcd) \
	  > $(SHIFT_POWER_DIR)/$*/simulation.log 2>&1; \
	grep '^FAIL\|scan shift: \|^  macro edges\|^  macro level' $(SHIFT_POWER_DIR)/$*/simulation.log; \
	grep -q '^  scan shift: PASS' $(SHIFT_POWER_DIR)/$*/simulation.log && test -s $(SHIFT_POWER_DIR)/$*/shift.vcd \
	  || { echo "shift power $*: FAIL (no shift simulation with passing chains)"; exit 1; }
	@POWER_LIBS="$(FLAT_LIBS_typical)" POWER_NETLISTS="$(call shift_netlists,$(SHIFT_UNIT),$(SHIFT_RELEASE_$*))" \
	POWER_TOP=$(SHIFT_UNIT) POWER_PARTITIONS="$(SHIFT_PARTITIONS)" POWER_MEMORIES="$(FLAT_MEMORIES)" \
	POWER_TOP_SPEF=$(SHIFT_RELEASE_$*)/$(SHIFT_UNIT)/final_typical.spef POWER_SPEFS="$(call shift_spefs,$(SHIFT_RELEASE_$*))" \
	POWER_SDC=constraints/$(SHIFT_UNIT).shift.sdc POWER_ACTIVITY=$(SHIFT_POWER_DIR)/$*/shift.vcd \
	POWER_SCOPE=$(SHIFT_POWER_SCOPE) POWER_REPORT=$(SHIFT_POWER_DIR)/$*/power.tsv \
	$(call PNR,flow/shift_power.tcl,$(SHIFT_POWER_DIR)/$*/power.log) | grep '^shift power\|^missing' ; \
	test -s $(SHIFT_POWER_DIR)/$*/power.tsv || { echo "shift power $*: FAIL (no power report)"; exit 1; }
	@rm -f $(SHIFT_POWER_DIR)/$*/shift.vcd


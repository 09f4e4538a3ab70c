# continuous integration
# every step leaves build/ci/STEP.pass or STEP.fail with its log, and the summary fails if any failed

CI_DIR := build/ci
SIGNOFF ?= signoff
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_LAYOUT_CHECKS := constrained,sdc,exceptions,macros,grid,routing,slack
CI_SUBMAKE = $(MAKE) --no-print-directory

# run one step: $(1) its name, $(2) the command
define ci_step
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).pass $(CI_DIR)/$(1).fail
	@echo "step $(1) started $$(date +%H:%M:%S)"
	@if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then touch $(CI_DIR)/$(1).pass; echo "step $(1) passed"; \
	else touch $(CI_DIR)/$(1).fail; echo "step $(1) FAILED"; tail -25 $(CI_DIR)/$(1).log; fi
endef

.PHONY: ci ci-model ci-partitions ci-top ci-faults ci-summary

ci:
	@rm -rf $(CI_DIR)
	@$(CI_SUBMAKE) ci-model
	@$(CI_SUBMAKE) -j5 ci-partitions
	@$(CI_SUBMAKE) ci-top
	@$(CI_SUBMAKE) ci-faults
	@$(CI_SUBMAKE) ci-summary

# model and cases
ci-model:
	$(call ci_step,model-tests,$(PYTHON) -m unittest discover -s model)
	$(call ci_step,model-cases,$(PYTHON) model/rvq_cases.py $(CI_DIR)/cases && diff -r $(CI_DIR)/cases tests/cases)
	$(call ci_step,model-cases-eco,$(CI_SUBMAKE) eco-rtl && $(PYTHON) $(ECO_DIR)/model/rvq_cases.py $(CI_DIR)/cases_eco \
	  && diff -r $(CI_DIR)/cases_eco $(ECO_DIR)/tests/cases)

# function checks of each level, and the layout of the partitions, side by side
ci-partitions: ci-function-rvq_top ci-function-partitions ci-layout-rvq_stage ci-layout-rvq_front

# the delivered design's configurations, on the patched copy of the sources
ci-function-rvq_top:
	$(call ci_step,function-rvq_top,$(SIGNOFF) run signoff/rvq_top.eco.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/rvq_top.eco.function -j 3)

ci-function-partitions:
	$(call ci_step,function-rvq_stage,$(SIGNOFF) run signoff/rvq_stage.eco.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/rvq_stage.eco.function -j 3)
	$(call ci_step,function-rvq_front,$(SIGNOFF) run signoff/rvq_front.eco.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/rvq_front.eco.function -j 3)

# the base flow to the hand-off views, the early sign-off and the project's checks of the base layout,
# then the ECO on the routed level, its equivalence and the sign-off command's layout and timing
# checks on the ECO's database, its frozen table among them
CI_ECO_LAYOUT_CHECKS := $(CI_LAYOUT_CHECKS),frozen

ci-layout-%:
	$(call ci_step,flow-$*,$(CI_SUBMAKE) handoff LEVEL=$*)
	$(call ci_step,early-$*,$(SIGNOFF) run signoff/$*.toml --early build/$*/3_2_place.def --out build/signoff/$*.early)
	$(call ci_step,checks-$*,$(CI_SUBMAKE) check-floorplan check-scan check-reset LEVEL=$*)
	$(call ci_step,eco-$*,$(CI_SUBMAKE) $(if $(filter $*,$(ECO_LEVELS)),eco-partition eco-timing,eco-synth eco-top eco-top-frozen) LEVEL=$*)
	$(call ci_step,equiv-$*,$(CI_SUBMAKE) eco-equiv LEVEL=$*)
	$(call ci_step,layout-$*,$(SIGNOFF) run signoff/$*.eco.toml --only $(CI_ECO_LAYOUT_CHECKS) --out build/signoff/$*.eco.layout -j 3)

# the unit's checks run on the delivered design, from the ECO's project root
ci-top: ci-layout-rvq_top
	$(call ci_step,eco-root,$(CI_SUBMAKE) eco-root)
	$(call ci_step,clock-rvq_top,$(ECO_MAKE) check-clock LEVEL=rvq_top)
	$(call ci_step,flat-timing,$(ECO_MAKE) flat-timing LEVEL=rvq_top)
	$(call ci_step,budgets,$(ECO_MAKE) check-budgets LEVEL=rvq_top)
	$(call ci_step,bench-checks-rtl,$(ECO_MAKE) bench-checks-rtl LEVEL=rvq_top)
	$(call ci_step,eco-equiv-base,$(foreach level,$(ECO_LEVELS),$(CI_SUBMAKE) eco-equiv-base LEVEL=$(level) &&) true)
	$(call ci_step,eco-check-shift,$(CI_SUBMAKE) eco-check-shift)
	$(call ci_step,check-scan-exit,$(CI_SUBMAKE) check-scan-exit)
	$(call ci_step,handoff-unit,$(ECO_MAKE) handoff-unit handoff-load-check LEVEL=rvq_top $(ECO_HANDOFF))

# each project check fails on its bad input
ci-faults:
	$(call ci_step,check-faults,$(CI_SUBMAKE) check-faults FLAT_BUILD=$(ECO_DIR)/flat)
	$(call ci_step,equiv-fault,$(CI_SUBMAKE) equiv-fault LEVEL=rvq_stage)
	$(call ci_step,macro-power-fault,mkdir -p $(CI_DIR) && $(CI_SUBMAKE) check-macro-power-fault)
	$(call ci_step,bench-faults,$(CI_SUBMAKE) bench-faults LEVEL=rvq_top)
	$(call ci_step,handoff-faults,$(CI_SUBMAKE) handoff-faults LEVEL=rvq_top PACKAGE_DIR=$(ECO_DIR)/package FLAT_BUILD=$(ECO_DIR)/flat)
	$(call ci_step,eco-equiv-fault,$(foreach level,$(ECO_LEVELS),$(CI_SUBMAKE) eco-equiv-base-fault LEVEL=$(level) &&) true)
	$(call ci_step,eco-check-shift-base,$(CI_SUBMAKE) eco-check-shift-base)
	$(call ci_step,check-scan-exit-fault,$(CI_SUBMAKE) check-scan-exit-fault)
	$(call ci_step,eco-top-frozen-fault,$(CI_SUBMAKE) eco-top-frozen-fault LEVEL=rvq_top)

ci-summary:
	@passed=$$(ls $(CI_DIR)/*.pass 2>/dev/null | wc -l); failed=$$(ls $(CI_DIR)/*.fail 2>/dev/null | wc -l); \
	ls $(CI_DIR)/*.fail 2>/dev/null | sed 's|.*/|failed: |; s|\.fail$$||'; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0

# full sign-off
# every level rebuilt from its RTL to GDS and views as release 1.2, with the project's checks of that
# layout; then the ECO on each partition's routed database and the unit assembled again, the sign-off
# command in full on the delivered design's configurations, and the project's own scripts on the
# delivered design: equivalence to the patched RTL and to release 1.2, per-macro power, the unit's
# clock, flat timing and port budgets, the bench and its handoff checks on the flat netlist, the scan
# shift and scan exit checks with their fault cases, shift power, the timing correlation and the
# hand-off package
SIGNOFF_LEVELS := rvq_stage rvq_front rvq_top
SIGNOFF_STEPS := build/signoff/steps
# --record, where the figures have moved on purpose, renews runs/signoff.csv for the commit that follows
SIGNOFF_FLAGS ?=
# the SRAMs stand in the partitions, so the top's power run has none of its own to check
MACRO_POWER_LEVELS := rvq_stage rvq_front

.PHONY: signoff signoff-partitions signoff-unit signoff-% check-macro-power

# each step is recorded as in CI, so one failure does not stop the rest, and the summary fails after all ran
# the partitions run side by side, then the top, then the unit's checks
signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@$(CI_SUBMAKE) -j2 signoff-partitions CI_DIR=$(SIGNOFF_STEPS)
	@$(CI_SUBMAKE) signoff-rvq_top CI_DIR=$(SIGNOFF_STEPS)
	@$(CI_SUBMAKE) signoff-unit CI_DIR=$(SIGNOFF_STEPS)
	@$(CI_SUBMAKE) ci-summary CI_DIR=$(SIGNOFF_STEPS)

signoff-partitions: $(addprefix signoff-,$(ECO_LEVELS))

signoff-%:
	$(call ci_step,flow-$*,$(CI_SUBMAKE) handoff LEVEL=$*)
	$(call ci_step,checks-$*,$(CI_SUBMAKE) check-floorplan check-scan check-reset LEVEL=$*)
	$(call ci_step,eco-$*,$(CI_SUBMAKE) $(if $(filter $*,$(ECO_LEVELS)),eco-partition eco-timing,eco-synth eco-top eco-top-frozen) LEVEL=$*)
	$(call ci_step,signoff-$*,$(SIGNOFF) run signoff/$*.eco.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$*.eco)
	$(call ci_step,equiv-$*,$(CI_SUBMAKE) eco-equiv LEVEL=$*)
	$(if $(filter $*,$(ECO_LEVELS)),$(call ci_step,equiv-base-$*,$(CI_SUBMAKE) eco-equiv-base LEVEL=$*))
	$(if $(filter $*,$(MACRO_POWER_LEVELS)),$(call ci_step,macro-power-$*,$(CI_SUBMAKE) check-macro-power LEVEL=$* \
	  MACRO_POWER_CONFIG=signoff/$*.eco.toml MACRO_POWER_RUN=build/signoff/$*.eco))

signoff-unit:
	$(call ci_step,eco-root,$(CI_SUBMAKE) eco-root)
	$(call ci_step,clock,$(ECO_MAKE) check-clock LEVEL=rvq_top)
	$(call ci_step,flat-timing,$(ECO_MAKE) flat-timing LEVEL=rvq_top)
	$(call ci_step,budgets,$(ECO_MAKE) check-budgets LEVEL=rvq_top)
	$(call ci_step,flat-bench,$(ECO_MAKE) flat-bench LEVEL=rvq_top)
	$(call ci_step,bench-checks,$(ECO_MAKE) bench-checks LEVEL=rvq_top)
	$(call ci_step,eco-check-shift,$(CI_SUBMAKE) eco-check-shift)
	$(call ci_step,eco-check-shift-base,$(CI_SUBMAKE) eco-check-shift-base)
	$(call ci_step,check-scan-exit,$(CI_SUBMAKE) check-scan-exit check-scan-exit-fault)
	$(call ci_step,eco-shift-power,$(CI_SUBMAKE) eco-shift-power)
	$(call ci_step,eco-correlation,$(CI_SUBMAKE) eco-correlation LEVEL=rvq_top)
	$(call ci_step,handoff-unit,$(ECO_MAKE) handoff-unit handoff-load-check LEVEL=rvq_top $(ECO_HANDOFF))

# each SRAM of the level's sign-off power run against the specification's estimate
MACRO_POWER_CONFIG ?= signoff/$(LEVEL).toml
MACRO_POWER_RUN ?= build/signoff/$(LEVEL)

check-macro-power:
	$(PYTHON) checks/macro_power.py --config $(MACRO_POWER_CONFIG) --instances $(MACRO_POWER_RUN)/power/instances.tsv

# the macro power check on the power run of a workload that used one set only
check-macro-power-fault:
	@if $(PYTHON) checks/macro_power.py --config signoff/rvq_stage.toml --instances tests/faults/macro_power_one_set.tsv > $(CI_DIR)/macro_power_fault.log 2>&1; \
	then echo "macro power check passed a one-set workload"; exit 1; \
	else grep -q "u_codebook.u_even_a.u_ram.*3.229 mW" $(CI_DIR)/macro_power_fault.log && echo "macro power check fails on a one-set workload, as it must"; fi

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

# function checks of each level, and the layout of the partitions, side by side
ci-partitions: ci-function-rvq_top ci-function-partitions ci-layout-rvq_stage ci-layout-rvq_front

ci-function-rvq_top:
	$(call ci_step,function-rvq_top,$(SIGNOFF) run signoff/rvq_top.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/rvq_top.function -j 3)

ci-function-partitions:
	$(call ci_step,function-rvq_stage,$(SIGNOFF) run signoff/rvq_stage.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/rvq_stage.function -j 3)
	$(call ci_step,function-rvq_front,$(SIGNOFF) run signoff/rvq_front.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/rvq_front.function -j 3)

# flow to the hand-off views, then the early sign-off, the project's checks, equivalence
# and the sign-off command's layout and timing checks on the routed level
ci-layout-%:
	$(call ci_step,flow-$*,$(CI_SUBMAKE) handoff LEVEL=$*)
	$(call ci_step,early-$*,$(SIGNOFF) run signoff/$*.toml --early build/$*/3_2_place.def --out build/signoff/$*.early)
	$(call ci_step,checks-$*,$(CI_SUBMAKE) check-floorplan check-scan check-reset LEVEL=$*)
	$(call ci_step,equiv-$*,$(CI_SUBMAKE) equiv LEVEL=$*)
	$(call ci_step,layout-$*,$(SIGNOFF) run signoff/$*.toml --only $(CI_LAYOUT_CHECKS) --out build/signoff/$*.layout -j 3)

ci-top: ci-layout-rvq_top
	$(call ci_step,clock-rvq_top,$(CI_SUBMAKE) check-clock LEVEL=rvq_top)
	$(call ci_step,flat-timing,$(CI_SUBMAKE) flat-timing LEVEL=rvq_top)
	$(call ci_step,budgets,$(CI_SUBMAKE) check-budgets LEVEL=rvq_top)
	$(call ci_step,handoff-unit,$(CI_SUBMAKE) handoff-unit handoff-load-check LEVEL=rvq_top)
	$(call ci_step,bench-checks-rtl,$(CI_SUBMAKE) bench-checks-rtl LEVEL=rvq_top)

# each project check fails on its bad input
ci-faults:
	$(call ci_step,check-faults,$(CI_SUBMAKE) check-faults)
	$(call ci_step,equiv-fault,$(CI_SUBMAKE) equiv-fault LEVEL=rvq_stage)
	$(call ci_step,macro-power-fault,mkdir -p $(CI_DIR) && $(CI_SUBMAKE) check-macro-power-fault)
	$(call ci_step,bench-faults,$(CI_SUBMAKE) bench-faults LEVEL=rvq_top)
	$(call ci_step,handoff-faults,$(CI_SUBMAKE) handoff-faults LEVEL=rvq_top)

ci-summary:
	@passed=$$(ls $(CI_DIR)/*.pass 2>/dev/null | wc -l); failed=$$(ls $(CI_DIR)/*.fail 2>/dev/null | wc -l); \
	ls $(CI_DIR)/*.fail 2>/dev/null | sed 's|.*/|failed: |; s|\.fail$$||'; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0

# full sign-off
# every level from its RTL to GDS and views, the sign-off command in full, then the project's own
# scripts: floorplan, scan and reset checks, equivalence, per-macro power, the unit's clock, flat
# timing and the port budgets, the bench and its handoff checks on the flat netlist, and the
# hand-off package
SIGNOFF_LEVELS := rvq_stage rvq_front rvq_top
SIGNOFF_STEPS := build/signoff/steps
# --record, where the figures have moved on purpose, renews runs/signoff.csv for the commit that follows
SIGNOFF_FLAGS ?=
# the SRAMs stand in the partitions, so the top's power run has none of its own to check
MACRO_POWER_LEVELS := rvq_stage rvq_front

.PHONY: signoff signoff-steps signoff-% check-macro-power

# each step is recorded as in CI, so one failure does not stop the rest, and the summary fails after all ran
signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@$(CI_SUBMAKE) signoff-steps CI_DIR=$(SIGNOFF_STEPS)
	@$(CI_SUBMAKE) ci-summary CI_DIR=$(SIGNOFF_STEPS)

signoff-steps: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	$(call ci_step,clock,$(CI_SUBMAKE) check-clock LEVEL=rvq_top)
	$(call ci_step,flat-timing,$(CI_SUBMAKE) flat-timing LEVEL=rvq_top)
	$(call ci_step,budgets,$(CI_SUBMAKE) check-budgets LEVEL=rvq_top)
	$(call ci_step,flat-bench,$(CI_SUBMAKE) flat-bench LEVEL=rvq_top)
	$(call ci_step,bench-checks,$(CI_SUBMAKE) bench-checks LEVEL=rvq_top)
	$(call ci_step,handoff-unit,$(CI_SUBMAKE) handoff-unit handoff-load-check LEVEL=rvq_top)

signoff-%:
	$(call ci_step,flow-$*,$(CI_SUBMAKE) handoff LEVEL=$*)
	$(call ci_step,signoff-$*,$(SIGNOFF) run signoff/$*.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$*)
	$(call ci_step,checks-$*,$(CI_SUBMAKE) check-floorplan check-scan check-reset LEVEL=$*)
	$(call ci_step,equiv-$*,$(CI_SUBMAKE) equiv LEVEL=$*)
	$(if $(filter $*,$(MACRO_POWER_LEVELS)),$(call ci_step,macro-power-$*,$(CI_SUBMAKE) check-macro-power LEVEL=$*))

# each SRAM of the level's sign-off power run against the specification's estimate
check-macro-power:
	$(PYTHON) checks/macro_power.py --config signoff/$(LEVEL).toml --instances build/signoff/$(LEVEL)/power/instances.tsv

# the macro power check on the power run of a workload that used one set only
check-macro-power-fault:
	@if $(PYTHON) checks/macro_power.py --config signoff/rvq_stage.toml --instances tests/faults/macro_power_one_set.tsv > $(CI_DIR)/macro_power_fault.log 2>&1; \
	then echo "macro power check passed a one-set workload"; exit 1; \
	else grep -q "u_codebook.u_even_a.u_ram.*3.229 mW" $(CI_DIR)/macro_power_fault.log && echo "macro power check fails on a one-set workload, as it must"; fi

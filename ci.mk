# continuous integration
# every step leaves build/ci/STEP.pass or STEP.fail with its log and its times, and the summary fails if any failed
# The steps form one graph: each waits only for the steps whose results it reads, and make runs them side
# by side. Every tool's thread count is pinned (the flows' THREADS, the sign-off command's -j, the
# equivalence runs' own), and the graph's width keeps their sum near the machine's 15 cores. A step's
# own make runs serially, so that no two jobs build one file.

CI_DIR := build/ci
SIGNOFF ?= signoff
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_LAYOUT_CHECKS := constrained,sdc,exceptions,macros,grid,routing,slack
CI_SUBMAKE = $(MAKE) --no-print-directory -j1
# steps that may run at once; each takes one to eight threads
CI_JOBS ?= 7
# cores of each sign-off run: the top's mutants are the longest single step
CI_CORES_FUNCTION_rvq_top := 6
CI_CORES_FUNCTION_rvq_stage := 3
CI_CORES_FUNCTION_rvq_front := 2
CI_CORES_EARLY := 2
CI_CORES_LAYOUT := 4

# run one step: $(1) its name, $(2) the command
# the step's log, its start and end times (seconds since the epoch), and a pass or fail mark
define ci_step
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).pass $(CI_DIR)/$(1).fail
	@echo "step $(1) started $$(date +%H:%M:%S)"
	@start=$$(date +%s); if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then touch $(CI_DIR)/$(1).pass; echo "step $(1) passed"; \
	else touch $(CI_DIR)/$(1).fail; echo "step $(1) FAILED"; tail -25 $(CI_DIR)/$(1).log; fi; \
	echo "$$start $$(date +%s)" > $(CI_DIR)/$(1).time
endef

.PHONY: ci ci-steps ci-summary ci-times

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps
	@date +%s > $(CI_DIR)/end
	@$(CI_SUBMAKE) ci-times ci-summary

# the graph's ends, longest chains first, since make starts what is ready in this order; make finds the rest
CI_ENDS := layout-rvq_stage function-rvq_top layout-rvq_top layout-rvq_front function-rvq_stage function-rvq_front \
  $(foreach level,rvq_stage rvq_front rvq_top,early-$(level) checks-$(level) equiv-$(level)) \
  handoff-faults check-scan-exit-fault check-faults eco-equiv-fault eco-check-shift-base equiv-fault bench-faults \
  model-tests model-cases macro-power-fault spares metal-equiv-base metal-equiv-fault metal-check-shift-fault \
  result-set-mutants metal-timing-fault
ci-steps: $(addprefix ci-step-,$(CI_ENDS))

# model and cases; model-cases-eco also makes the patched copy of the sources that later steps read
ci-step-model-tests:
	$(call ci_step,model-tests,$(PYTHON) -m unittest discover -s model)
ci-step-model-cases:
	$(call ci_step,model-cases,$(PYTHON) model/rvq_cases.py $(CI_DIR)/cases && diff -r $(CI_DIR)/cases tests/cases)
ci-step-model-cases-eco:
	$(call ci_step,model-cases-eco,$(CI_SUBMAKE) eco-rtl && $(PYTHON) $(ECO_DIR)/model/rvq_cases.py $(CI_DIR)/cases_eco \
	  && diff -r $(CI_DIR)/cases_eco $(ECO_DIR)/tests/cases)
ci-step-model-cases-metal: ci-step-model-cases-eco
	$(call ci_step,model-cases-metal,$(CI_SUBMAKE) metal-root && $(PYTHON) $(METAL_DIR)/model/rvq_cases.py $(CI_DIR)/cases_metal \
	  && diff -r $(CI_DIR)/cases_metal $(METAL_DIR)/tests/cases)

# function checks of each level, on the delivered design's configurations and the patched copies of the sources
# the partitions' wait for their flows, so that the first minutes' flows keep their cores
# the delivered top is the metal-only ECO's (release 1.5.1), the partitions are release 1.5's
DELIVERED_rvq_stage := rvq_stage.spare
DELIVERED_rvq_front := rvq_front.spare
DELIVERED_rvq_top := rvq_top.metal

ci-step-function-%: ci-step-model-cases-metal
	$(call ci_step,function-$*,$(SIGNOFF) run signoff/$(DELIVERED_$*).toml --only $(CI_FUNCTION_CHECKS) \
	  --out build/signoff/$(DELIVERED_$*).function -j $(CI_CORES_FUNCTION_$*))
ci-step-function-rvq_stage: | ci-step-flow-rvq_stage
ci-step-function-rvq_front: | ci-step-flow-rvq_front

# each level: the base flow to the hand-off views; then side by side the early sign-off, the project's
# checks of the base layout and the ECO on the routed level; then the ECO's equivalence and the sign-off
# command's layout and timing checks on the ECO's database (with the partitions' frozen tables)
CI_LAYOUT_CHECKS_rvq_stage := $(CI_LAYOUT_CHECKS),frozen
CI_LAYOUT_CHECKS_rvq_front := $(CI_LAYOUT_CHECKS),frozen
CI_LAYOUT_CHECKS_rvq_top := $(CI_LAYOUT_CHECKS),frozen

# the project's checks of each level's base layout; at the top also the partitions' input minimums that
# its hold aims read
CHECKS_rvq_stage := check-floorplan check-scan check-reset
CHECKS_rvq_front := $(CHECKS_rvq_stage)
CHECKS_rvq_top := $(CHECKS_rvq_stage) check-port-minimums

ci-step-flow-%:
	$(call ci_step,flow-$*,$(CI_SUBMAKE) handoff LEVEL=$*)
ci-step-early-%: ci-step-flow-%
	$(call ci_step,early-$*,$(SIGNOFF) run signoff/$*.toml --early build/$*/3_2_place.def --out build/signoff/$*.early \
	  -j $(CI_CORES_EARLY))
ci-step-checks-%: ci-step-flow-%
	$(call ci_step,checks-$*,$(CI_SUBMAKE) $(CHECKS_$*) LEVEL=$*)
ci-step-eco-%: ci-step-flow-% ci-step-model-cases-eco
	$(call ci_step,eco-$*,$(CI_SUBMAKE) $(if $(filter $*,$(ECO_LEVELS)),eco-partition eco-timing,eco-top) LEVEL=$*)
ci-step-equiv-%: ci-step-eco-%
	$(call ci_step,equiv-$*,$(if $(filter $*,$(ECO_TOP)),$(CI_SUBMAKE) metal-unit-equiv,$(CI_SUBMAKE) eco-equiv LEVEL=$*))
ci-step-layout-%: ci-step-eco-%
	$(call ci_step,layout-$*,$(SIGNOFF) run signoff/$(DELIVERED_$*).toml --only $(CI_LAYOUT_CHECKS_$*) \
	  --out build/signoff/$(DELIVERED_$*).layout -j $(CI_CORES_LAYOUT))

# release 1.3.1's top is routed on the partitions' base views (the start of release 1.5's frozen table),
# release 1.5's top on their ECO views, and the delivered top is release 1.5's with the metal-only ECO
ci-step-flow-rvq_top: ci-step-flow-rvq_stage ci-step-flow-rvq_front
ci-step-eco-rvq_top: ci-step-eco-rvq_stage ci-step-eco-rvq_front
ci-step-metal: ci-step-eco-rvq_top ci-step-model-cases-metal
	$(call ci_step,metal,$(CI_SUBMAKE) metal-top)
ci-step-layout-rvq_top: ci-step-metal
ci-step-equiv-rvq_top: ci-step-metal

# the unit's checks on the delivered design, from the metal-only ECO's project root, whose partitions
# are the ECO's of release 1.3 with their spares and whose top is the metal-only ECO's
ci-step-clock-rvq_top: ci-step-metal
	$(call ci_step,clock-rvq_top,$(CI_SUBMAKE) metal-unit-check-clock)
ci-step-flat-timing: ci-step-metal
	$(call ci_step,flat-timing,$(CI_SUBMAKE) metal-unit-flat-timing)
ci-step-budgets: ci-step-flat-timing
	$(call ci_step,budgets,$(CI_SUBMAKE) metal-unit-check-budgets)
ci-step-bench-checks-rtl: ci-step-model-cases-metal
	$(call ci_step,bench-checks-rtl,$(CI_SUBMAKE) metal-unit-bench-checks-rtl)
ci-step-eco-equiv-base: ci-step-eco-rvq_stage ci-step-eco-rvq_front
	$(call ci_step,eco-equiv-base,$(foreach level,$(ECO_LEVELS),$(CI_SUBMAKE) eco-equiv-base LEVEL=$(level) &&) true)
ci-step-eco-check-shift: ci-step-eco-rvq_top
	$(call ci_step,eco-check-shift,$(CI_SUBMAKE) eco-check-shift SHIFT_LEVELS="$(ECO_LEVELS)")
ci-step-metal-check-shift: ci-step-metal
	$(call ci_step,metal-check-shift,$(CI_SUBMAKE) metal-check-shift)
ci-step-metal-check-shift-fault: ci-step-metal-check-shift
	$(call ci_step,metal-check-shift-fault,$(CI_SUBMAKE) metal-check-shift-fault)
ci-step-check-scan-exit: ci-step-metal-check-shift ci-step-eco-check-shift
	$(call ci_step,check-scan-exit,$(CI_SUBMAKE) metal-check-scan-exit)
ci-step-handoff-unit: ci-step-budgets ci-step-clock-rvq_top ci-step-check-scan-exit
	$(call ci_step,handoff-unit,$(CI_SUBMAKE) metal-handoff)

# the metal-only ECO's top against release 1.5's, and the mutants of its new logic on the RTL bench
ci-step-metal-equiv-base: ci-step-metal
	$(call ci_step,metal-equiv-base,$(CI_SUBMAKE) metal-equiv-base LEVEL=rvq_top)
ci-step-metal-equiv-fault: ci-step-metal-equiv-base
	$(call ci_step,metal-equiv-fault,$(CI_SUBMAKE) metal-equiv-base-fault LEVEL=rvq_top)
ci-step-metal-timing-fault: ci-step-metal
	$(call ci_step,metal-timing-fault,$(CI_SUBMAKE) metal-unit-metal-timing-fault)
ci-step-result-set-mutants: ci-step-model-cases-metal
	$(call ci_step,result-set-mutants,$(CI_SUBMAKE) check-result-set-mutants check-result-set-mutants-fault)

# the spare groups of every level against the plan, the metal-only ECO's used spares left out of the top's
ci-step-spares: ci-step-metal
	$(call ci_step,spares,$(CI_SUBMAKE) metal-check-spares)

# each project check fails on its bad input; each case waits for the check whose outputs it shares
ci-step-check-faults: ci-step-budgets ci-step-clock-rvq_top ci-step-checks-rvq_stage ci-step-flow-rvq_top
	$(call ci_step,check-faults,$(CI_SUBMAKE) check-faults FLAT_BUILD=$(METAL_DIR)/flat)
ci-step-equiv-fault: ci-step-flow-rvq_stage ci-step-equiv-rvq_stage
	$(call ci_step,equiv-fault,$(CI_SUBMAKE) equiv-fault LEVEL=rvq_stage)
ci-step-macro-power-fault:
	$(call ci_step,macro-power-fault,mkdir -p $(CI_DIR) && $(CI_SUBMAKE) check-macro-power-fault)
ci-step-bench-faults: ci-step-bench-checks-rtl
	$(call ci_step,bench-faults,$(CI_SUBMAKE) bench-faults LEVEL=rvq_top)
ci-step-handoff-faults: ci-step-handoff-unit
	$(call ci_step,handoff-faults,$(CI_SUBMAKE) handoff-faults LEVEL=rvq_top PACKAGE_DIR=$(METAL_DIR)/package FLAT_BUILD=$(METAL_DIR)/flat \
	  && $(CI_SUBMAKE) flat-credit-fault FLAT_BUILD=$(METAL_DIR)/flat)
ci-step-eco-equiv-fault: ci-step-eco-equiv-base
	$(call ci_step,eco-equiv-fault,$(foreach level,$(ECO_LEVELS),$(CI_SUBMAKE) eco-equiv-base-fault LEVEL=$(level) &&) true)
ci-step-eco-check-shift-base: ci-step-flow-rvq_top
	$(call ci_step,eco-check-shift-base,$(CI_SUBMAKE) eco-check-shift-base)
ci-step-check-scan-exit-fault: ci-step-check-scan-exit
	$(call ci_step,check-scan-exit-fault,$(CI_SUBMAKE) metal-check-scan-exit-fault)

# each step's start and length from the run's start, and the run's length
ci-times:
	@$(PYTHON) tools/ci_times.py --folder $(CI_DIR)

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

.PHONY: signoff check-macro-power

# each step is recorded as in CI, so one failure does not stop the rest, and the summary fails after all ran
# The steps form a graph as in CI: the partitions' flows and sign-off runs side by side, the top's flow
# once the partitions' views are there, the top's sign-off once the partitions' reports are there (it
# reads them), and the unit's checks as soon as the unit is assembled, beside the top's sign-off run.
SIGNOFF_JOBS ?= 4
SIGNOFF_CORES := 4

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS) && date +%s > $(SIGNOFF_STEPS)/start
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) so-steps CI_DIR=$(SIGNOFF_STEPS)
	@date +%s > $(SIGNOFF_STEPS)/end
	@$(CI_SUBMAKE) ci-times ci-summary CI_DIR=$(SIGNOFF_STEPS)

SO_ENDS := signoff-rvq_top eco-correlation signoff-rvq_stage signoff-rvq_front flat-bench bench-checks eco-shift-power \
  handoff-unit check-scan-exit eco-check-shift-base spares check-faults metal-equiv-base metal-check-shift-fault \
  result-set-mutants metal-timing-fault metal-equiv-rename-fault \
  $(foreach level,$(SIGNOFF_LEVELS),checks-$(level) equiv-$(level)) \
  $(foreach level,$(ECO_LEVELS),equiv-base-$(level)) $(foreach level,$(MACRO_POWER_LEVELS),macro-power-$(level))
so-steps: $(addprefix so-step-,$(SO_ENDS))

# the patched copy of the sources first, since both partitions' ECOs read it and would otherwise both make it
# each level: its base flow, the project's checks of that layout and the ECO, then the sign-off command in
# full on the delivered design's configuration, the ECO's equivalence to the patched RTL and, at a
# partition, to release 1.2 and each SRAM's power
so-step-flow-%:
	$(call ci_step,flow-$*,$(CI_SUBMAKE) handoff LEVEL=$*)
so-step-checks-%: so-step-flow-%
	$(call ci_step,checks-$*,$(CI_SUBMAKE) $(CHECKS_$*) LEVEL=$*)
so-step-eco-rtl:
	$(call ci_step,eco-rtl,$(CI_SUBMAKE) eco-rtl)
so-step-eco-%: so-step-flow-% so-step-eco-rtl
	$(call ci_step,eco-$*,$(CI_SUBMAKE) $(if $(filter $*,$(ECO_LEVELS)),eco-partition eco-timing,eco-top) LEVEL=$*)
so-step-signoff-%: so-step-eco-%
	$(call ci_step,signoff-$*,$(SIGNOFF) run signoff/$(DELIVERED_$*).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(DELIVERED_$*))
so-step-equiv-%: so-step-eco-%
	$(call ci_step,equiv-$*,$(if $(filter $*,$(ECO_TOP)),$(CI_SUBMAKE) metal-unit-equiv,$(CI_SUBMAKE) eco-equiv LEVEL=$*))
so-step-equiv-base-%: so-step-eco-%
	$(call ci_step,equiv-base-$*,$(CI_SUBMAKE) eco-equiv-base LEVEL=$*)
so-step-macro-power-%: so-step-signoff-%
	$(call ci_step,macro-power-$*,$(CI_SUBMAKE) check-macro-power LEVEL=$* \
	  MACRO_POWER_CONFIG=signoff/$(DELIVERED_$*).toml MACRO_POWER_RUN=build/signoff/$(DELIVERED_$*))

so-step-flow-rvq_top: so-step-flow-rvq_stage so-step-flow-rvq_front
so-step-eco-rvq_top: so-step-eco-rvq_stage so-step-eco-rvq_front
so-step-signoff-rvq_top: so-step-signoff-rvq_stage so-step-signoff-rvq_front so-step-metal
so-step-equiv-rvq_top: so-step-metal

# the metal-only ECO on release 1.5's top, then the unit's checks on the delivered design from its root
so-step-metal-rtl: so-step-eco-rtl
	$(call ci_step,metal-rtl,$(CI_SUBMAKE) metal-root)
so-step-metal: so-step-eco-rvq_top so-step-metal-rtl
	$(call ci_step,metal,$(CI_SUBMAKE) metal-top)
so-step-clock: so-step-metal
	$(call ci_step,clock,$(CI_SUBMAKE) metal-unit-check-clock)
so-step-flat-timing: so-step-metal
	$(call ci_step,flat-timing,$(CI_SUBMAKE) metal-unit-flat-timing)
so-step-budgets: so-step-flat-timing
	$(call ci_step,budgets,$(CI_SUBMAKE) metal-unit-check-budgets)
so-step-flat-bench: so-step-metal
	$(call ci_step,flat-bench,$(CI_SUBMAKE) metal-unit-flat-bench)
so-step-bench-checks: so-step-flat-bench
	$(call ci_step,bench-checks,$(CI_SUBMAKE) metal-unit-bench-checks)
so-step-eco-check-shift: so-step-eco-rvq_top
	$(call ci_step,eco-check-shift,$(CI_SUBMAKE) eco-check-shift SHIFT_LEVELS="$(ECO_LEVELS)")
so-step-metal-check-shift: so-step-metal
	$(call ci_step,metal-check-shift,$(CI_SUBMAKE) metal-check-shift)
so-step-metal-check-shift-fault: so-step-metal-check-shift
	$(call ci_step,metal-check-shift-fault,$(CI_SUBMAKE) metal-check-shift-fault)
so-step-eco-check-shift-base: so-step-flow-rvq_top
	$(call ci_step,eco-check-shift-base,$(CI_SUBMAKE) eco-check-shift-base)
so-step-check-scan-exit: so-step-metal-check-shift so-step-eco-check-shift
	$(call ci_step,check-scan-exit,$(CI_SUBMAKE) metal-check-scan-exit metal-check-scan-exit-fault)
so-step-eco-shift-power: so-step-metal so-step-flow-rvq_top
	$(call ci_step,eco-shift-power,$(CI_SUBMAKE) metal-shift-power)
so-step-eco-correlation: so-step-signoff-rvq_top
	$(call ci_step,eco-correlation,$(CI_SUBMAKE) eco-correlation LEVEL=rvq_top ECO_TOP_BUILD=$(METAL_DIR)/$(ECO_TOP) \
	  ECO_CORRELATION_SIGNOFF=build/signoff/$(DELIVERED_rvq_top))
so-step-spares: so-step-metal
	$(call ci_step,spares,$(CI_SUBMAKE) metal-check-spares)
so-step-metal-equiv-base: so-step-metal
	$(call ci_step,metal-equiv-base,$(CI_SUBMAKE) metal-equiv-base metal-equiv-base-fault LEVEL=rvq_top)
so-step-metal-timing-fault: so-step-metal
	$(call ci_step,metal-timing-fault,$(CI_SUBMAKE) metal-unit-metal-timing-fault)
so-step-metal-equiv-rename-fault: so-step-equiv-rvq_top
	$(call ci_step,metal-equiv-rename-fault,$(CI_SUBMAKE) metal-unit-metal-equiv-rename-fault)
so-step-result-set-mutants: so-step-metal-rtl
	$(call ci_step,result-set-mutants,$(CI_SUBMAKE) check-result-set-mutants check-result-set-mutants-fault)
so-step-check-faults: so-step-budgets so-step-clock so-step-checks-rvq_stage so-step-flow-rvq_top
	$(call ci_step,check-faults,$(CI_SUBMAKE) check-faults FLAT_BUILD=$(METAL_DIR)/flat)
so-step-handoff-unit: so-step-budgets so-step-clock so-step-check-scan-exit so-step-bench-checks
	$(call ci_step,handoff-unit,$(CI_SUBMAKE) metal-handoff)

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

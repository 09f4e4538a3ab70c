# bench with checks inside the unit
# The sign-off bench may not reach inside the design, so these checks run here with the same bench
# and cases: the input store's checks where rvq_front_input exists (RTL), and the handoff checks on
# the RTL and the flat netlist.
BENCH_CHECK_DIR ?= build/bench_checks
BENCH_DESIGN := designs/rvq_top.json
BENCH_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_DESIGN))
BENCH_TESTS := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(run.split("=", 1)[1] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))
BENCH_BOUNDARIES := 5
BENCH_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_*.v)
BENCH_MACRO_MODELS := $(wildcard tb/macros/*.sv)
BENCH_RTL_CHECKS := tb/rvq_front_input_checks.sv tb/rvq_handoff_checks.sv tb/rvq_handoff_rtl.sv
BENCH_NETLIST_CHECKS := tb/rvq_handoff_checks.sv tb/rvq_handoff_netlist.sv

# $(1) file list, then the run's plusargs; the bench runs from the project's root, where its cases are
bench_sim = $(subst {top},rvq_tb,$(subst {files},$(1),$(GATE_SIM)))
bench_list = mkdir -p $(dir $(1)) && printf '%s\n' $(abspath $(2)) > $(1)

# a run passes on a clean exit, BENCH PASS and a pass line for every boundary; $(1) log, $(2) exit code
bench_passed = test $(2) -eq 0 && grep -qx 'BENCH PASS' $(1) && ! grep -q '^handoff .*FAIL$$' $(1) \
  && test $$(grep -c '^handoff .*, pass$$' $(1)) -eq $(BENCH_BOUNDARIES)

# handoff figures over the runs of one folder, boundary by boundary
define bench_handoffs
awk -F': |, ' '/^handoff .* subvectors/ { name = substr($$1, 9); split($$3, range, " "); \
  if (!(name in total)) { names++; order[names] = name; low[name] = range[1]; high[name] = range[3] } \
  total[name] += $$2; if (range[1] < low[name]) low[name] = range[1]; if (range[3] > high[name]) high[name] = range[3] } \
  END { for (i = 1; i <= names; i++) printf "  handoff %s: %d to %d cycles over %d subvectors\n", \
  order[i], low[order[i]], high[order[i]], total[order[i]] }' $(1)
endef

.PHONY: bench-checks bench-checks-rtl bench-checks-flat bench-faults

bench-checks: bench-checks-rtl bench-checks-flat

# RTL, the same sources that the bench runs at every level
bench-checks-rtl:
	@test -n "$(BENCH_TESTS)" || { echo "bench checks on the RTL: FAIL (no runs in $(BENCH_DESIGN))"; exit 1; }
	@$(call bench_list,$(BENCH_CHECK_DIR)/rtl/files.f,$(BENCH_CELL_MODELS) $(BENCH_MACRO_MODELS) $(BENCH_RTL) tb/rvq_tb.sv $(BENCH_RTL_CHECKS))
	@passed=0; failed=0; for test in $(BENCH_TESTS); do \
	  log=$(BENCH_CHECK_DIR)/rtl/$$test.log; \
	  $(call bench_sim,$(BENCH_CHECK_DIR)/rtl/files.f) +test=$$test > $$log 2>&1; code=$$?; \
	  if $(call bench_passed,$$log,$$code); then echo "  $$test PASS"; passed=$$((passed + 1)); \
	  else echo "  $$test FAIL, log $$log"; failed=$$((failed + 1)); fi; \
	done; \
	$(call bench_handoffs,$(BENCH_CHECK_DIR)/rtl/*.log); \
	echo "bench checks on the RTL: $$passed passed, $$failed failed"; test $$failed -eq 0

# flat netlist, through the flat bench with the checks joined to the bench's file
bench-checks-flat:
	@test -n "$(BENCH_TESTS)" || { echo "bench checks on the flat netlist: FAIL (no runs in $(BENCH_DESIGN))"; exit 1; }
	@mkdir -p $(BENCH_CHECK_DIR)/flat
	@cat tb/rvq_tb.sv $(BENCH_NETLIST_CHECKS) > $(BENCH_CHECK_DIR)/flat/rvq_tb_checks.sv
	@$(PYTHON) checks/flat_bench.py --netlists $(FLAT_NETLISTS) \
	  --cell-models $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) --macro-models $(BENCH_MACRO_MODELS) \
	  --bench $(BENCH_CHECK_DIR)/flat/rvq_tb_checks.sv --cases tests/cases --tests $(BENCH_TESTS) \
	  --cycles-per-vector $(FLAT_CYCLES_PER_VECTOR) --simulator '$(GATE_SIM)' --work $(BENCH_CHECK_DIR)/flat; status=$$?; \
	failed=0; for test in $(BENCH_TESTS); do \
	  log=$(BENCH_CHECK_DIR)/flat/$$test.log; \
	  if ! $(call bench_passed,$$log,0); then echo "  $$test: handoff checks FAIL, log $$log"; failed=$$((failed + 1)); fi; \
	done; \
	$(call bench_handoffs,$(BENCH_CHECK_DIR)/flat/*.log); \
	echo "bench checks on the flat netlist: $$failed runs failed the handoff checks"; test $$status -eq 0 -a $$failed -eq 0

# fault cases
# each runs the RTL with a planted bad state or a changed copy of one file, and passes only when the
# check fails as it must
BENCH_FAULT_DIR = $(BENCH_CHECK_DIR)/faults
BENCH_FAULT_TEST := kv_swap
BENCH_FAULTS := front_input_overlap front_input_full front_input_start handoff_channel_register
BENCH_OVERLAP := a beat arrived while the hold register still writes the one before
BENCH_FULL := a beat arrived with no free beat left in the store
BENCH_STORE := front end input store:

bench_rtl_files = $(BENCH_CELL_MODELS) $(BENCH_MACRO_MODELS) $(BENCH_RTL) tb/rvq_tb.sv $(BENCH_RTL_CHECKS)

# $(1) case, whose file list is in place, $(2) plusargs; leaves the log and the exit code
define bench_fault_run
$(call bench_sim,$(BENCH_FAULT_DIR)/$(1).f) +test=$(BENCH_FAULT_TEST) $(2) > $(BENCH_FAULT_DIR)/$(1).log 2>&1; \
echo $$? > $(BENCH_FAULT_DIR)/$(1).code
endef

bench-faults:
	@failed=0; for fault in $(BENCH_FAULTS); do \
	  $(MAKE) --no-print-directory bench-fault-$$fault || failed=$$((failed + 1)); \
	done; echo "bench fault cases: $$(( $(words $(BENCH_FAULTS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# a bad state planted once after reset: a beat stored over the hold register (overlap) or into a
# full store (full); the matching check fires, once
BENCH_PLANT_front_input_overlap := overlap
BENCH_PLANT_front_input_full := full
BENCH_SAYS_front_input_overlap := $(BENCH_OVERLAP)
BENCH_SAYS_front_input_full := $(BENCH_FULL)

bench-fault-front_input_overlap bench-fault-front_input_full: bench-fault-%:
	@$(call bench_list,$(BENCH_FAULT_DIR)/$*.f,$(bench_rtl_files) tests/faults/front_input_plant.sv)
	@$(call bench_fault_run,$*,+plant=$(BENCH_PLANT_$*))
	@log=$(BENCH_FAULT_DIR)/$*.log; \
	if test $$(cat $(BENCH_FAULT_DIR)/$*.code) -ne 0 && grep -q '^plant: $(BENCH_PLANT_$*)' $$log \
	  && test $$(grep -c '$(BENCH_STORE)' $$log) -eq 1 && grep -q '$(BENCH_SAYS_$*)' $$log; then \
	  grep -m 1 '$(BENCH_SAYS_$*)' $$log; echo "fault $*: PASS (the check fired once on the planted state)"; \
	else echo "fault $*: FAIL (log $$log)"; exit 1; fi

# both bad states planted before reset reaches the front end: the checks stay quiet and the run
# passes, while a copy of the checks without the wait for reset fires on the same run
bench-fault-front_input_start:
	@$(call bench_list,$(BENCH_FAULT_DIR)/front_input_start.f,$(bench_rtl_files) tests/faults/front_input_plant.sv)
	@sed -f tests/faults/front_input_unqualified.sed tb/rvq_front_input_checks.sv > $(BENCH_FAULT_DIR)/rvq_front_input_checks.sv
	@if cmp -s tb/rvq_front_input_checks.sv $(BENCH_FAULT_DIR)/rvq_front_input_checks.sv; then \
	  echo "fault front_input_start: FAIL (the unqualified copy equals the checks)"; exit 1; fi
	@$(call bench_list,$(BENCH_FAULT_DIR)/front_input_unqualified.f,$(patsubst tb/rvq_front_input_checks.sv,$(BENCH_FAULT_DIR)/rvq_front_input_checks.sv,$(bench_rtl_files)) tests/faults/front_input_plant.sv)
	@$(call bench_fault_run,front_input_start,+plant=start)
	@$(call bench_fault_run,front_input_unqualified,+plant=start)
	@start=$(BENCH_FAULT_DIR)/front_input_start.log; unqualified=$(BENCH_FAULT_DIR)/front_input_unqualified.log; \
	if $(call bench_passed,$$start,$$(cat $(BENCH_FAULT_DIR)/front_input_start.code)) && ! grep -q '$(BENCH_STORE)' $$start \
	  && grep -q '$(BENCH_OVERLAP)' $$unqualified && grep -q '$(BENCH_FULL)' $$unqualified; then \
	  echo "fault front_input_start: PASS (quiet from the planted start; the copy without the wait fired)"; \
	else echo "fault front_input_start: FAIL (logs $$start, $$unqualified)"; exit 1; fi

# a register added in the channel from stage 1 to stage 2: that boundary takes 5 cycles, the others 4
bench-fault-handoff_channel_register:
	@mkdir -p $(BENCH_FAULT_DIR)
	@sed -f tests/faults/handoff_channel_register.sed rtl/rvq_top.sv > $(BENCH_FAULT_DIR)/rvq_top.sv
	@if cmp -s rtl/rvq_top.sv $(BENCH_FAULT_DIR)/rvq_top.sv; then \
	  echo "fault handoff_channel_register: FAIL (the copy equals rtl/rvq_top.sv)"; exit 1; fi
	@$(call bench_list,$(BENCH_FAULT_DIR)/handoff_channel_register.f,$(patsubst rtl/rvq_top.sv,$(BENCH_FAULT_DIR)/rvq_top.sv,$(bench_rtl_files)))
	@$(call bench_fault_run,handoff_channel_register,)
	@log=$(BENCH_FAULT_DIR)/handoff_channel_register.log; \
	if grep -q 'handoff stage 1 to stage 2 took 5 cycles' $$log && grep -q '^handoff stage 1 to stage 2: .*, 5 to 5 cycles, .*FAIL$$' $$log \
	  && test $$(grep -c '^handoff .* 4 to 4 cycles' $$log) -eq $$(( $(BENCH_BOUNDARIES) - 1 )); then \
	  grep '^handoff ' $$log; echo "fault handoff_channel_register: PASS (the check failed at that boundary only)"; \
	else echo "fault handoff_channel_register: FAIL (log $$log)"; exit 1; fi

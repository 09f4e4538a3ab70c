# mutants of the result set bit
# each mutant is a copy of the patched packer with one edit from tests/faults, run with the other
# patched sources on the RTL bench; the check passes only when the bench fails on every mutant
RESULT_SET_DIR ?= build/result_set_mutants
RESULT_SET_PACKER = $(METAL_DIR)/rtl/rvq_packer.sv
RESULT_SET_CASES = $(METAL_DIR)/tests/cases
RESULT_SET_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))
RESULT_SET_TESTS = $(METAL_TESTS)
RESULT_SET_CHECKS = $(addprefix $(METAL_DIR)/,$(BENCH_RTL_CHECKS))

RESULT_SET_MUTANTS := stuck_zero fill_entry other_entry every_cycle never bit_18 bit_16 done_set

# result_set alone fails on every mutant, every_cycle included, which passes every other run;
# RESULT_SET_RUNS_name gives one mutant a list of its own
RESULT_SET_RUNS := result_set
result_set_runs = $(or $(RESULT_SET_RUNS_$(1)),$(RESULT_SET_RUNS))

# $(1) mutant, $(2) its runs, $(3) folder; prints one line and leaves killed, survived or error in the
# mutant's folder
define result_set_mutant
folder=$(3)/$(1); rm -rf $$folder && mkdir -p $$folder; \
if ! sed -f tests/faults/result_set_$(1).sed $(RESULT_SET_PACKER) > $$folder/rvq_packer.sv; then \
  echo "mutant $(1): ERROR (no copy made)"; echo error > $$folder/verdict; \
else \
  $(call bench_list,$$folder/files.f,$(BENCH_CELL_MODELS) $(BENCH_MACRO_MODELS) \
    $(patsubst $(RESULT_SET_PACKER),$$folder/rvq_packer.sv,$(RESULT_SET_RTL)) $(METAL_DIR)/tb/rvq_tb.sv $(RESULT_SET_CHECKS)); \
  verdict=survived; passed=0; \
  for test in $(2); do \
    log=$$folder/$$test.log; \
    $(call bench_sim,$$folder/files.f) +test=$$test +cases=$(RESULT_SET_CASES) > $$log 2>&1; code=$$?; \
    if $(call bench_passed,$$log,$$code); then passed=$$((passed + 1)); continue; fi; \
    if grep -qx 'BENCH FAIL' $$log && grep -q '^error at cycle' $$log; then \
      verdict=killed; echo "mutant $(1): killed by $$test, $$(grep -m 1 '^error at cycle' $$log | sed 's/^error at cycle \([0-9]*\) ([^)]*): /cycle \1, /')"; \
    else verdict=error; echo "mutant $(1): ERROR (run $$test neither passed nor failed, log $$log)"; fi; \
    break; \
  done; \
  if test $$verdict = survived; then echo "mutant $(1): SURVIVED ($$passed runs passed: $(strip $(2)))"; fi; \
  echo $$verdict > $$folder/verdict; \
fi
endef

# $(1) mutants, $(2) folder; fails unless the bench failed on every mutant
define result_set_check
test -n "$(strip $(RESULT_SET_TESTS))" || { echo "result set mutants: FAIL (no runs in $(METAL_DESIGN))"; exit 1; }; \
$(foreach mutant,$(1),$(if $(filter-out $(RESULT_SET_TESTS),$(call result_set_runs,$(mutant))), \
  { echo "result set mutants: FAIL (runs of $(mutant) not in $(METAL_DESIGN))"; exit 1; };)) \
$(foreach mutant,$(1),$(call result_set_mutant,$(mutant),$(call result_set_runs,$(mutant)),$(2));) \
killed=0; other=0; for mutant in $(1); do \
  if test "$$(cat $(2)/$$mutant/verdict)" = killed; then killed=$$((killed + 1)); else other=$$((other + 1)); fi; \
done; \
echo "result set mutants: $$killed killed, $$other not killed"; test $$other -eq 0
endef

.PHONY: check-result-set-mutants check-result-set-mutants-fault

check-result-set-mutants: $(METAL_DIR)/rtl/.patched
	@$(call result_set_check,$(RESULT_SET_MUTANTS),$(RESULT_SET_DIR))

# a mutant equal to the patched packer passes the bench, so the check must fail on it
check-result-set-mutants-fault: $(METAL_DIR)/rtl/.patched
	@mkdir -p $(RESULT_SET_DIR)
	@log=$(RESULT_SET_DIR)/fault.log; \
	( $(call result_set_check,unchanged,$(RESULT_SET_DIR)/fault) ) > $$log 2>&1; code=$$?; cat $$log; \
	if test $$code -ne 0 && grep -q '^mutant unchanged: SURVIVED' $$log \
	  && grep -qx 'BENCH PASS' $(RESULT_SET_DIR)/fault/unchanged/result_set.log; then \
	  echo "fault result_set_unchanged: PASS (the check failed on an unchanged packer)"; \
	else echo "fault result_set_unchanged: FAIL (log $$log)"; exit 1; fi

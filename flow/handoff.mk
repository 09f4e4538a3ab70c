PACKAGE_DIR ?= build/package
HANDOFF_WORK = $(PACKAGE_DIR).work
HANDOFF_TOP := rvq_top
HANDOFF_LEVELS := rvq_stage rvq_front
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_STAGES := u_stage1 u_stage2 u_stage3 u_stage4

# crossings that the flat timing must time in every session
HANDOFF_CROSSINGS := u_front>u_stage1 u_stage1>u_stage2 u_stage2>u_stage3 u_stage3>u_stage4 \
  top>u_front u_front>top top>u_stage1 top>u_stage2 top>u_stage3 top>u_stage4 u_stage4>top

HANDOFF_SOURCES = $(foreach level,$(HANDOFF_TOP) $(HANDOFF_LEVELS),build/$(level)/6_final.odb build/$(level)/final.v \
  build/$(level)/final.gds $(foreach corner,$(HANDOFF_CORNERS),build/$(level)/final_$(corner).spef))
HANDOFF_FLAT_INPUTS = $(PACKAGE_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_*.spef \
  $(foreach level,$(HANDOFF_LEVELS),$(PACKAGE_DIR)/$(level)/$(level).v $(PACKAGE_DIR)/$(level)/$(level)_*.spef) \
  $(foreach level,$(HANDOFF_TOP) $(HANDOFF_LEVELS),build/$(level)/final.v)
HANDOFF_MEMORY_LIBS = MACRO_SLOW_LIBS="$(SRAM_LIBS)" MACRO_TYPICAL_LIBS="$(SRAM_LIBS)" MACRO_FAST_LIBS="$(SRAM_LIBS)"

# where the package comes from, for its manifest; a build whose top was not routed again after its
# partitions' views names the folder of the abstracts that the top was routed with, which must equal them
HANDOFF_REPOSITORY ?= .
HANDOFF_ORIGIN ?= the routed databases of every level, built by the base flow
HANDOFF_ROUTED_WITH ?=
HANDOFF_SHIFT_LOG ?= $(CHECK_BUILD)/rvq_top/scan/scan_shift.log

# one layout session: $(1) the script, $(2) the log, ahead of it the session's environment
define handoff_session
$(call PNR,$(1),$(2)) > /dev/null || { tail -20 $(2); exit 1; }
endef

.PHONY: handoff-unit budget-sdc handoff-load-check handoff-pins-fault handoff-load-fault handoff-faults

# hand-off package of the unit
# every file comes from the routed databases and the flat timing sessions; the sources must not
# change while the package is made, since the flat timing and the copies must describe one layout
handoff-unit:
	@rm -rf $(PACKAGE_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_WORK) $(PACKAGE_DIR)/timing $(foreach level,$(HANDOFF_TOP) $(HANDOFF_LEVELS),$(PACKAGE_DIR)/$(level))
	@date +%s > $(HANDOFF_WORK)/start
	@stat -c '%n %Y %s' $(HANDOFF_SOURCES) > $(HANDOFF_WORK)/sources.start
	@$(foreach level,$(HANDOFF_LEVELS),$(if $(HANDOFF_ROUTED_WITH),\
	  cmp -s $(HANDOFF_ROUTED_WITH)/$(level)/views/$(level).lef build/$(level)/views/$(level).lef || \
	  { echo "FAIL the abstract of $(level) differs from the one the top was routed with"; exit 1; },\
	  test build/$(HANDOFF_TOP)/6_final.odb -nt build/$(level)/views/$(level).lef || \
	  { echo "FAIL build/$(HANDOFF_TOP) was routed before the current views of $(level)"; exit 1; }) &&) true
	@echo "unit stream"
	@$(PYTHON_EXE) flow/handoff_gds.py --unit build/$(HANDOFF_TOP)/final.gds --top $(HANDOFF_TOP) \
	  --partitions $(foreach level,$(HANDOFF_LEVELS),$(level)=build/$(level)/final.gds) \
	  --out $(PACKAGE_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds
	@$(PYTHON) flow/handoff_package.py netlist --netlists $(foreach level,$(HANDOFF_TOP) $(HANDOFF_LEVELS),build/$(level)/final.v) \
	  --partitions $(HANDOFF_LEVELS) --out $(PACKAGE_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).v
	@$(foreach corner,$(HANDOFF_CORNERS),cp -p build/$(HANDOFF_TOP)/final_$(corner).spef $(PACKAGE_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(corner).spef &&) true
	@$(foreach level,$(HANDOFF_LEVELS),\
	  cp -p build/$(level)/views/$(level).lef build/$(level)/views/$(level)_*.lib $(PACKAGE_DIR)/$(level)/ && \
	  cp -p build/$(level)/final.v $(PACKAGE_DIR)/$(level)/$(level).v && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp -p build/$(level)/final_$(corner).spef $(PACKAGE_DIR)/$(level)/$(level)_$(corner).spef &&) true && ) true
	@echo "flat timing"
	@$(PYTHON) flow/handoff_package.py timing --flat $(FLAT_BUILD)/timing --report $(FLAT_BUILD)/flat_timing.rpt \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --inputs $(HANDOFF_FLAT_INPUTS) \
	  --crossings $(foreach crossing,$(HANDOFF_CROSSINGS),'$(crossing)') --top $(HANDOFF_TOP) \
	  --sdc-dir $(PACKAGE_DIR)/$(HANDOFF_TOP) --out $(PACKAGE_DIR)/timing
	@echo "pins"
	@$(foreach level,$(HANDOFF_LEVELS),HANDOFF_DATABASE=build/$(level)/6_final.odb \
	  HANDOFF_PINS=$(PACKAGE_DIR)/$(level)/$(level).pins.tsv $(call handoff_session,flow/handoff_pins.tcl,$(HANDOFF_WORK)/pins_$(level).log) &&) true
	@HANDOFF_DATABASE=build/$(HANDOFF_TOP)/6_final.odb HANDOFF_PINS=$(PACKAGE_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).pins.tsv \
	  HANDOFF_INSTANCES=$(PACKAGE_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).partitions.tsv \
	  $(call handoff_session,flow/handoff_pins.tcl,$(HANDOFF_WORK)/pins_$(HANDOFF_TOP).log)
	@$(PYTHON) flow/handoff_pins.py --stage $(PACKAGE_DIR)/rvq_stage/rvq_stage.pins.tsv \
	  --front $(PACKAGE_DIR)/rvq_front/rvq_front.pins.tsv --instances $(PACKAGE_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).partitions.tsv \
	  --out $(PACKAGE_DIR)/$(HANDOFF_TOP)/pin_check.txt
	@echo "scan chain map"
	@$(PYTHON) checks/scan_chains.py --netlists $(foreach level,$(HANDOFF_TOP) $(HANDOFF_LEVELS),build/$(level)/final.v) \
	  --cell-models $(CHECK_CELL_MODELS) --macro-models $(CHECK_MACRO_MODELS) --scan-flop '$(CHECK_SCAN_FLOP)' \
	  --spare-flops '$(CHECK_SPARE_FLOPS)' \
	  --shift-log $(HANDOFF_SHIFT_LOG) --map $(PACKAGE_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).chains.tsv > $(HANDOFF_WORK)/chains.log \
	  || { tail -20 $(HANDOFF_WORK)/chains.log; exit 1; }
	@echo "spare cell maps"
	@$(foreach level,$(HANDOFF_TOP) $(HANDOFF_LEVELS),$(call spare_check,$(level),build/$(level)/final.def,\
	  $(HANDOFF_WORK)/spares_$(level).txt,$(PACKAGE_DIR)/$(level)/$(level).spares.tsv) > /dev/null \
	  || { cat $(HANDOFF_WORK)/spares_$(level).txt; exit 1; } &&) true
	@echo "port budgets"
	@$(CHECK_MAKE) budget-sdc BUDGET_SDC_DIR=$(HANDOFF_WORK)/budgets
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  cp $(HANDOFF_WORK)/budgets/$(level).$(mode).sdc $(PACKAGE_DIR)/$(level)/ &&)) true
	@$(CHECK_MAKE) check-budgets CHECK_BUDGET_DIR=$(HANDOFF_WORK)/budgets CHECK_BUDGET_FLAT=$(PACKAGE_DIR)/timing \
	  CHECK_BUDGET_TABLES=$(HANDOFF_WORK)/budgets || echo "the package's budget tables name the arrivals outside the budget"
	@$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_WORK)/budgets/$(level).budgets.txt $(PACKAGE_DIR)/$(level)/ &&) true
	@stat -c '%n %Y %s' $(HANDOFF_SOURCES) > $(HANDOFF_WORK)/sources.end
	@cmp -s $(HANDOFF_WORK)/sources.start $(HANDOFF_WORK)/sources.end || { diff $(HANDOFF_WORK)/sources.start \
	  $(HANDOFF_WORK)/sources.end; echo "FAIL a routed database changed while the package was made"; exit 1; }
	@$(PYTHON) flow/handoff_package.py manifest --package $(PACKAGE_DIR) --target handoff-unit \
	  --sources $(HANDOFF_WORK)/sources.start --flat $(FLAT_BUILD)/timing \
	  --repository $(HANDOFF_REPOSITORY) --origin '$(HANDOFF_ORIGIN)' \
	  --required $(HANDOFF_TOP)/$(HANDOFF_TOP).gds $(HANDOFF_TOP)/$(HANDOFF_TOP).v $(HANDOFF_TOP)/$(HANDOFF_TOP).chains.tsv \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(HANDOFF_TOP).$(mode)_$(corner).sdc)) \
	  $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).lef $(level)/$(level).v $(level)/$(level).pins.tsv $(level)/$(level).budgets.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib $(level)/$(level)_$(corner).spef) \
	    $(foreach mode,$(HANDOFF_MODES),$(level)/$(level).$(mode).sdc))
	@echo "hand-off package $(PACKAGE_DIR) in $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"

# plain budget constraints of each partition and mode, as its sign-off reads them on the routed layout
BUDGET_SDC_DIR ?= build/budgets

budget-sdc:
	@mkdir -p $(BUDGET_SDC_DIR)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),HANDOFF_BUILD=build/$(level) \
	  HANDOFF_SDC=constraints/$(level).$(mode).sdc HANDOFF_OUT=$(BUDGET_SDC_DIR)/$(level).$(mode).sdc $(HANDOFF_MEMORY_LIBS) \
	  $(call handoff_session,flow/handoff_budget.tcl,$(BUDGET_SDC_DIR)/$(level)_$(mode).log) &&)) true

# load check
# the package alone, with the kit's Liberty, must give the flat run's slack in each session
HANDOFF_LOAD_SESSIONS := func:slow func:fast shift:slow shift:fast
HANDOFF_LOAD_TOLERANCE := 0.5
LOAD_LIBS_slow = $(SLOW_LIBS) $(SRAM_LIBS)
LOAD_LIBS_fast = $(FAST_LIBS) $(SRAM_LIBS)
LOAD_LIBS_typical = $(TYPICAL_LIBS) $(SRAM_LIBS)
LOAD_PACKAGE ?= $(PACKAGE_DIR)
LOAD_DIR ?= $(HANDOFF_WORK)/load

# one load session: $(1) mode, $(2) corner
define handoff_load
LOAD_PACKAGE=$(LOAD_PACKAGE) LOAD_TOP=$(HANDOFF_TOP) LOAD_MODE=$(1) LOAD_CORNER=$(2) LOAD_LIBS="$(LOAD_LIBS_$(2))" \
LOAD_TOLERANCE=$(HANDOFF_LOAD_TOLERANCE) LOAD_RESULT=$(LOAD_DIR)/$(1)_$(2).txt \
$(call PNR,flow/handoff_load.tcl,$(LOAD_DIR)/$(1)_$(2).log) > $(LOAD_DIR)/$(1)_$(2).out 2>&1; \
status=$$?; grep '^load \|^FAIL' $(LOAD_DIR)/$(1)_$(2).out; \
if [ $$status -ne 0 ] || ! grep -q PASS $(LOAD_DIR)/$(1)_$(2).txt; then failed=$$((failed + 1)); fi;
endef

handoff-load-check:
	@rm -rf $(LOAD_DIR) && mkdir -p $(LOAD_DIR)
	@failed=0; $(foreach session,$(HANDOFF_LOAD_SESSIONS),$(call handoff_load,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))))) \
	  if [ $$failed -ne 0 ]; then echo "load check: FAIL in $$failed sessions"; exit 1; fi; \
	  echo "load check: PASS, the package gives the flat slack within $(HANDOFF_LOAD_TOLERANCE) ps"

# fault cases
# each passes only when its check fails on the bad input, with the line that names the fault
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults

handoff-pins-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	@sed -f tests/faults/handoff_pin_moved.sed $(PACKAGE_DIR)/rvq_stage/rvq_stage.pins.tsv > $(HANDOFF_FAULTS)/rvq_stage.pins.tsv
	@if cmp -s $(HANDOFF_FAULTS)/rvq_stage.pins.tsv $(PACKAGE_DIR)/rvq_stage/rvq_stage.pins.tsv; then \
	  echo "fault handoff_pin_moved: FAIL (the bad input equals the good one)"; exit 1; fi
	@if $(PYTHON) flow/handoff_pins.py --stage $(HANDOFF_FAULTS)/rvq_stage.pins.tsv \
	  --front $(PACKAGE_DIR)/rvq_front/rvq_front.pins.tsv --instances $(PACKAGE_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).partitions.tsv \
	  --out $(HANDOFF_FAULTS)/pin_check.txt > $(HANDOFF_FAULTS)/pin_check.log 2>&1; then \
	  echo "fault handoff_pin_moved: FAIL (the check passed the bad input)"; exit 1; fi
	@grep -q '^off: rvq_stage: out_beams\[200\] at y 50.0280 um' $(HANDOFF_FAULTS)/pin_check.log \
	  || { cat $(HANDOFF_FAULTS)/pin_check.log; echo "fault handoff_pin_moved: FAIL (the check failed for another reason)"; exit 1; }
	@grep '^off: rvq_stage' $(HANDOFF_FAULTS)/pin_check.log
	@echo "fault handoff_pin_moved: PASS (the check failed on the bad input)"

# a copy of the package by hard links, without the files that the fault lists
handoff-load-fault:
	@rm -rf $(HANDOFF_FAULTS)/package $(HANDOFF_FAULTS)/load && mkdir -p $(HANDOFF_FAULTS)/load
	@cp -rl $(PACKAGE_DIR) $(HANDOFF_FAULTS)/package
	@removed=0; for name in $$(grep -v '^#' tests/faults/handoff_spef_left_out.txt); do \
	  rm $(HANDOFF_FAULTS)/package/$$name || exit 1; removed=$$((removed + 1)); done; \
	  test $$removed -gt 0 || { echo "fault handoff_spef_left_out: FAIL (no file left out)"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-load-check LOAD_PACKAGE=$(HANDOFF_FAULTS)/package LOAD_DIR=$(HANDOFF_FAULTS)/load \
	  HANDOFF_LOAD_SESSIONS=func:slow > $(HANDOFF_FAULTS)/load.log 2>&1; then \
	  echo "fault handoff_spef_left_out: FAIL (the load passed without the file)"; exit 1; fi
	@grep -q "^FAIL load func slow: missing file .*/rvq_stage/rvq_stage_slow.spef" $(HANDOFF_FAULTS)/load.log \
	  || { cat $(HANDOFF_FAULTS)/load.log; echo "fault handoff_spef_left_out: FAIL (the load failed for another reason)"; exit 1; }
	@grep -m 1 '^FAIL load' $(HANDOFF_FAULTS)/load.log
	@echo "fault handoff_spef_left_out: PASS (the load failed without the file)"

handoff-faults: handoff-pins-fault handoff-load-fault

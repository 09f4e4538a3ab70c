# metal-only ECO of the top (release 1.5.1)
# the sources take release 1.3's patches and then this ECO's; a scripted stage rewires spare cells of
# release 1.5's routed top in the layers below the frozen ones, and the final stage runs on the result
METAL_DIR := build/metal
METAL_ROOT := $(METAL_DIR)/root
METAL_PATCHES := eco/result_set/rtl.patch eco/result_set/tb.patch
METAL_EDITS := eco/result_set/connections.txt
METAL_REGISTERS := eco/result_set/registers.txt
METAL_TOP_LAYER := M4
METAL_DESIGN := designs/rvq_top.metal.json

.PHONY: metal-rtl metal-root metal-top metal-layout

$(eval $(call patched_copy,$(METAL_DIR),$(ECO_PATCHES) $(METAL_PATCHES)))
$(eval $(call project_root,$(METAL_DIR)))

metal-rtl: $(METAL_DIR)/rtl/.patched

# the root's build folder is this one: the partitions are the ECO's, the start is release 1.5's top
$(METAL_DIR)/.partitions: $(METAL_ROOT)/.linked
	@$(foreach level,$(ECO_LEVELS),ln -sfn ../eco/$(level) $(METAL_DIR)/$(level) &&) true
	@ln -sfn ../eco/$(ECO_TOP) $(METAL_DIR)/start
	@touch $@

metal-root: $(METAL_DIR)/.partitions

# spares that the connection list uses; their flops are on chains now
METAL_SPARES_USED := $(sort $(shell awk '!/^\#/ && $$1 ~ /^spare_/ { split($$1, name, "/"); print name[1] }' $(METAL_EDITS)))
METAL_SPARE_FLOPS = $(CHECK_SPARE_FLOPS) $(addprefix !,$(filter %_sdfh_0,$(METAL_SPARES_USED)))
METAL_CHECKS = CHECK_SPARE_FLOPS='$(METAL_SPARE_FLOPS)' SPARE_CHECK_USED_$(ECO_TOP)='$(METAL_SPARES_USED)'

# the runs of the ECO's bench, the locked ones and its own, for the bench checks and the flat netlist
METAL_TESTS := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(run.split()[0].split("=", 1)[1] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(METAL_DESIGN))

METAL_MAKE = $(MAKE) --no-print-directory -C $(METAL_ROOT) TOP_CLOCK=trunk LEVEL=$(ECO_TOP) PARTITIONS= METAL_STAGE=1 \
  $(METAL_CHECKS) FLAT_TESTS="$(METAL_TESTS)" BENCH_TESTS="$(METAL_TESTS)" EQUIV_RENAME=$(METAL_REGISTERS)

metal-top: metal-root
	@$(METAL_MAKE) metal-layout synth metal-timing

# the stages, in the root
ifdef METAL_STAGE
METAL_START := build/start/6_final.odb
METAL_STAGE_SETTINGS = $(METAL_TOP_LAYER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT)

$(BUILD)/6_2_metal.sha: $(METAL_START) FORCE
	$(call stamp,$(METAL_START) $(METAL_EDITS) flow/metal_stage.tcl $(PNR_NET_LAYERS) $(LAYOUT_COMMON),$(METAL_STAGE_SETTINGS))

$(BUILD)/6_2_metal.odb: $(BUILD)/6_2_metal.sha
	@mkdir -p $(LOGS)
	@echo metal stage of $(LEVEL)
	@METAL_START=$(METAL_START) METAL_EDITS=$(METAL_EDITS) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
	  $(call PNR,flow/metal_stage.tcl,$(LOGS)/6_2_metal.log) > /dev/null || { tail -20 $(LOGS)/6_2_metal.log; exit 1; }
	@cat $(BUILD)/reports/metal_edits.txt

# the final stage writes 6_final.odb as the base's does, so its own target is the netlist
$(BUILD)/6_3_final.sha: $(BUILD)/6_2_metal.odb FORCE
	$(call stamp,$(BUILD)/6_2_metal.odb flow/$(FINAL_SCRIPT).tcl $(TIMED_STAGE) $(FINAL_SCRIPT_FILES) $(LAYOUT_COMMON),$(MACRO_TYPICAL_LIBS) $(FINAL_SCRIPT_SETTINGS))

$(BUILD)/final.v: $(BUILD)/6_3_final.sha flow/gds.py $(GDS_LIBRARIES)
	@echo final stage of the metal ECO of $(LEVEL)
	@FINAL_INPUT=6_2_metal $(call PNR,flow/$(FINAL_SCRIPT).tcl,$(LOGS)/6_final.log) > /dev/null || { tail -20 $(LOGS)/6_final.log; exit 1; }
	$(gds_stream)
	@cat $(BUILD)/reports/final.summary.txt

metal-layout: $(BUILD)/final.v

# paths through the used spares' outputs, and the data pins of every flop on the leaves that their flops
# joined, in each mode at SS and FF on the final stage's sign-off extraction; each must keep the unit's 5 ps
METAL_TIMING_CASES := func:slow func:fast shift:slow shift:fast
METAL_THROUGH = $(foreach name,$(METAL_SPARES_USED),$(name)/$(if $(findstring _sdfh_,$(name)),QN,Y))
METAL_LEAVES = $(filter %_sdfh_0,$(METAL_SPARES_USED))
METAL_TIMING_DIR ?= $(BUILD)/reports

# $(1) mode:corner, $(2) folder, $(3) pins to time through
define metal_timing_case
BUILD_DIR=$(BUILD) ECO_MODE=$(word 1,$(subst :, ,$(1))) ECO_CORNER=$(word 2,$(subst :, ,$(1))) ECO_SPEF=$(BUILD)/final.spef \
  ECO_THROUGH="$(3)" ECO_LEAVES="$(METAL_LEAVES)" ECO_REPORT=$(2)/metal_timing.$(subst :,.,$(1)).txt \
  $(call PNR,flow/eco_timing_report.tcl,$(2)/metal_timing.$(subst :,.,$(1)).log) > /dev/null \
  || { tail -3 $(2)/metal_timing.$(subst :,.,$(1)).log; exit 1; }
endef

metal-timing:
	@mkdir -p $(METAL_TIMING_DIR)
	@$(foreach case,$(METAL_TIMING_CASES),$(call metal_timing_case,$(case),$(METAL_TIMING_DIR),$(METAL_THROUGH)) &&) true
	@cat $(foreach case,$(METAL_TIMING_CASES),$(METAL_TIMING_DIR)/metal_timing.$(subst :,.,$(case)).txt) \
	  | tee $(METAL_TIMING_DIR)/metal_timing.txt
	@awk '/worst slack/ { lines++; if ($$(NF - 1) + 0 < $(ECO_TIMING_MARGIN)) bad++ } \
	  END { if (lines != 4 * $(words $(METAL_TIMING_CASES))) { print "FAIL " lines " slack lines, " 4 * $(words $(METAL_TIMING_CASES)) " expected"; exit 1 } \
	  if (bad) { print "FAIL " bad " checks of the change under $(ECO_TIMING_MARGIN) ps"; exit 1 } \
	  print "the used spares and the joined leaves keep at least $(ECO_TIMING_MARGIN) ps in every mode at SS and FF" }' \
	  $(METAL_TIMING_DIR)/metal_timing.txt

# fault case of the names that the equivalence job gives the used spare flops: with the two names
# swapped the checker must find no proof
METAL_SWAPPED = $(BUILD)/equiv/registers_swapped.txt

metal-equiv-rename-run: override EQUIV_RENAME = $(METAL_SWAPPED)
metal-equiv-rename-run:
	@mkdir -p $(dir $(METAL_SWAPPED))
	@awk '!/^#/ && NF == 2 { instance[++count] = $$1; register[count] = $$2 } \
	  END { if (count < 2) exit 1; for (i = 1; i <= count; i++) print instance[i], register[i % count + 1] }' \
	  $(METAL_REGISTERS) > $(METAL_SWAPPED)
	$(call equiv_run,$(BUILD)/equiv/rename_fault,,0,equivalence with the registers' names swapped,$(BUILD)/equiv/rename_fault.txt)

metal-equiv-rename-fault:
	@if $(MAKE) --no-print-directory metal-equiv-rename-run > $(BUILD)/equiv/rename_fault.log 2>&1; then \
	  echo "fault metal_registers_swapped: FAIL (the check passed)"; exit 1; fi
	@grep -q 'INCONCLUSIVE\|NOT-EQUIVALENT' $(BUILD)/equiv/rename_fault.log \
	  && echo "fault metal_registers_swapped: PASS (no proof with the names swapped)" \
	  || { tail -5 $(BUILD)/equiv/rename_fault.log; echo "fault metal_registers_swapped: FAIL (it failed for another reason)"; exit 1; }

# fault case: a pin of the list that the layout lacks must stop the check
metal-timing-fault:
	@mkdir -p $(BUILD)/reports/fault
	@if ( $(call metal_timing_case,func:slow,$(BUILD)/reports/fault,$(METAL_THROUGH) spare_g99_inv_0/Y) ) \
	  > $(BUILD)/reports/fault/metal_timing.out 2>&1; then \
	  echo "fault metal_timing_pin_missing: FAIL (the check passed)"; exit 1; fi
	@grep -q 'pins of ECO_THROUGH found' $(BUILD)/reports/fault/metal_timing.func.slow.log \
	  && echo "fault metal_timing_pin_missing: PASS (the check stopped on the missing pin)" \
	  || { echo "fault metal_timing_pin_missing: FAIL (it failed for another reason)"; exit 1; }
endif

# scan shift at the top, with every chain, and the exit from scan test on the ECO's netlists
.PHONY: metal-check-shift metal-check-shift-fault metal-check-scan-exit metal-check-scan-exit-fault metal-check-spares \
  metal-shift-power

metal-check-shift:
	@$(MAKE) --no-print-directory shift-eco-$(ECO_TOP) SHIFT_RELEASE_eco=$(METAL_DIR) SHIFT_BUILD=$(METAL_DIR)/checks $(METAL_CHECKS)

# the same with the used spare flops still taken for spares, which must fail
metal-check-shift-fault:
	@if $(MAKE) --no-print-directory shift-eco-$(ECO_TOP) SHIFT_RELEASE_eco=$(METAL_DIR) SHIFT_BUILD=$(METAL_DIR)/checks/fault \
	  > $(METAL_DIR)/checks/shift_fault.log 2>&1; then \
	  echo "fault used_spares_counted_apart: FAIL (the check passed)"; exit 1; fi
	@tail -3 $(METAL_DIR)/checks/shift_fault.log
	@echo "fault used_spares_counted_apart: PASS (the check failed)"

METAL_EXIT = $(METAL_CHECKS) EXIT_DIR=$(METAL_DIR)/checks/exit \
  EXIT_NETLISTS="$(foreach level,$(ECO_TOP) $(ECO_LEVELS),$(METAL_DIR)/$(level)/final.v)" \
  EXIT_SHIFT_LOG=$(METAL_DIR)/checks/shift/$(ECO_TOP)/scan_shift.log

metal-check-scan-exit:
	@$(MAKE) --no-print-directory check-scan-exit $(METAL_EXIT)

metal-check-scan-exit-fault:
	@$(MAKE) --no-print-directory check-scan-exit-fault $(METAL_EXIT)

# shift power of release 1.2's netlists and the delivered ones
metal-shift-power:
	@$(MAKE) --no-print-directory eco-shift-power SHIFT_RELEASE_eco=$(METAL_DIR) SHIFT_BUILD=$(METAL_DIR)/checks $(METAL_CHECKS)

metal-check-spares:
	@$(MAKE) --no-print-directory check-spares SPARE_CHECK_RELEASE=$(METAL_DIR) SPARE_CHECK_BUILD=$(METAL_DIR)/checks/spares $(METAL_CHECKS)

# hand-off package of the delivered design, from the metal-only ECO's root
METAL_HANDOFF = HANDOFF_REPOSITORY=$(CURDIR) HANDOFF_ROUTED_WITH=$(CURDIR)/build \
  HANDOFF_SHIFT_LOG=build/checks/shift/$(ECO_TOP)/scan_shift.log \
  HANDOFF_ORIGIN='the ECO databases of rvq_stage and rvq_front (release 1.3) with their spare groups (release 1.5) and the database of rvq_top of release 1.5 with the metal-only ECO of release 1.5.1 on its spares'

# a target of the root, run from here with the ECO's settings (make metal-unit-check-clock)
metal-unit-%: metal-root
	@$(METAL_MAKE) -j1 $*

metal-handoff: metal-root
	@$(METAL_MAKE) -j1 handoff-unit handoff-load-check $(METAL_HANDOFF)

# picture of the change for its run record: the cells around it and the wires of the touched nets
metal-picture:
	@PYTHONPATH=flow $(PYTHON_EXE) flow/metal_picture.py --def $(METAL_DIR)/$(ECO_TOP)/final.def --lefs $(CELL_LEFS) \
	  --edits $(METAL_EDITS) --nets $(METAL_DIR)/$(ECO_TOP)/reports/metal_edits.txt --png runs/rvq_top_metal.png

FLAT_BUILD := build/flat
FLAT_TOP := rvq_top
FLAT_PARTITIONS := rvq_front rvq_stage
FLAT_NETLISTS := $(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),build/$(level)/final.v)

.PHONY: flat-timing flat-bench

# flat timing
# one session for each mode and corner, every partition instance with the parasitics of its own level
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
FLAT_INSTANCES := u_front=rvq_front u_stage1=rvq_stage u_stage2=rvq_stage u_stage3=rvq_stage u_stage4=rvq_stage
FLAT_MEMORIES := $(SRAM_1P) $(SRAM_2P)
FLAT_LIBS_slow = $(SLOW_LIBS) $(SRAM_LIBS)
FLAT_LIBS_typical = $(TYPICAL_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS) $(SRAM_LIBS)

flat_spefs = $(foreach pair,$(FLAT_INSTANCES),$(word 1,$(subst =, ,$(pair)))=build/$(word 2,$(subst =, ,$(pair)))/final_$(1).spef)

# the verdict is read from each session's summary, so a session that stops early fails there
define flat_session
mkdir -p $(FLAT_BUILD)/timing/$(1)_$(2); \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_SDC=constraints/$(FLAT_TOP).$(1).sdc \
FLAT_TOP_SPEF=build/$(FLAT_TOP)/final_$(2).spef FLAT_SPEFS="$(call flat_spefs,$(2))" \
FLAT_REPORTS=$(FLAT_BUILD)/timing/$(1)_$(2) \
$(call PNR,flow/flat_timing.tcl,$(FLAT_BUILD)/timing/$(1)_$(2)/session.log) \
  | grep '^flat timing\|^missing\|^parasitics given\|^the constraint check' || true;
endef

flat-timing:
	@rm -rf $(FLAT_BUILD)/timing
	@export FLAT_TOP="$(FLAT_TOP)" FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
	  FLAT_MEMORIES="$(FLAT_MEMORIES)"; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))
	@$(PYTHON) flow/flat_summary.py --reports $(FLAT_BUILD)/timing --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --inputs $(FLAT_NETLISTS) $(foreach corner,$(FLAT_CORNERS),$(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),build/$(level)/final_$(corner).spef)) \
	  --out $(FLAT_BUILD)/flat_timing.rpt

# testbench on the flat netlist
# the unit's own netlist and its partitions' with the kit's cell models and the memory models, scan_en held at 0
FLAT_TESTS ?= workload kv_swap gap_boundary config_in_vector codebook_load ties backpressure malformed reset_traffic reset_state mixed
FLAT_CYCLES_PER_VECTOR := 2112

flat-bench:
	@$(PYTHON) checks/flat_bench.py --netlists $(FLAT_NETLISTS) \
	  --cell-models $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) --macro-models $(wildcard tb/macros/*.sv) \
	  --bench tb/rvq_tb.sv --cases tests/cases --tests $(FLAT_TESTS) --cycles-per-vector $(FLAT_CYCLES_PER_VECTOR) \
	  --simulator '$(GATE_SIM)' --work $(FLAT_BUILD)/bench

# fault case
# the summary must fail on a credit report that lacks a line, here the pessimism line of one path
FLAT_FAULT_DIR = $(FLAT_BUILD)/faults/flat_credit_pessimism_removed
FLAT_FAULT_SESSION := func_fast

.PHONY: flat-credit-fault

flat-credit-fault:
	@rm -rf $(FLAT_FAULT_DIR) && mkdir -p $(FLAT_FAULT_DIR) && cp -r $(FLAT_BUILD)/timing $(FLAT_FAULT_DIR)/timing
	@sed -f tests/faults/flat_credit_pessimism_removed.sed $(FLAT_BUILD)/timing/$(FLAT_FAULT_SESSION)/credit.rpt \
	  > $(FLAT_FAULT_DIR)/timing/$(FLAT_FAULT_SESSION)/credit.rpt
	@if cmp -s $(FLAT_BUILD)/timing/$(FLAT_FAULT_SESSION)/credit.rpt $(FLAT_FAULT_DIR)/timing/$(FLAT_FAULT_SESSION)/credit.rpt; then \
	  echo "fault flat_credit_pessimism_removed: FAIL (the bad input equals the good one)"; exit 1; fi
	@if $(PYTHON) flow/flat_summary.py --reports $(FLAT_FAULT_DIR)/timing --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --out $(FLAT_FAULT_DIR)/flat_timing.rpt > $(FLAT_FAULT_DIR)/summary.log 2>&1; then \
	  echo "fault flat_credit_pessimism_removed: FAIL (the summary passed the bad input)"; exit 1; fi
	@grep -q '^FAIL  clock credit: .*/$(FLAT_FAULT_SESSION)/credit.rpt, hold rvq_front>rvq_stage worst: 0 clock reconvergence pessimism lines' \
	  $(FLAT_FAULT_DIR)/summary.log || { tail -5 $(FLAT_FAULT_DIR)/summary.log; \
	  echo "fault flat_credit_pessimism_removed: FAIL (the summary failed for another reason)"; exit 1; }
	@grep '^FAIL\|^flat timing:' $(FLAT_FAULT_DIR)/summary.log
	@echo "fault flat_credit_pessimism_removed: PASS (the summary failed on the bad input)"

CHECK_BUILD := build/checks
CHECK_LEVELS ?= rvq_stage rvq_front rvq_top

# targets of the plan that the flow's settings do not carry
# origin grid in x and y (um), M6 corridor tracks per band, widest channel (um), unit aspect ratio and tolerance
CHECK_GRID := 1.728 8.64
CHECK_CORRIDOR := 45 135
CHECK_CHANNEL_MAX := 12
CHECK_ASPECT := 3 0.05
CHECK_SLVT_MAX := 0.28
CHECK_CHAIN_MAX := 800
CHECK_SCAN_FLOP := SDFH*
# the spare flops stand on no chain until a fix joins them (specification, Spare cells)
CHECK_SPARE_FLOPS := spare_g*_sdfh_*

# the specification's minimum reset length, and the idle cycles checked after it
CHECK_RESET_CYCLES := 8
CHECK_AFTER_RESET := 64

# inputs of one level
CHECK_PLACED = build/$(LEVEL)/3_2_place
CHECK_DIR = $(CHECK_BUILD)/$(LEVEL)
CHECK_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_MACRO_MODELS = $(wildcard tb/macros/*.sv)
CHECK_NETLISTS = $(CHECK_DIR)/netlist.v $(if $(filter rvq_top,$(LEVEL)),$(foreach level,$(BLACKBOXES),$(CHECK_BUILD)/$(level)/netlist.v))

CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_KINDS := check-floorplan check-scan check-reset

.PHONY: checks check-floorplan check-scan check-reset check-budgets clock-moves check-faults FORCE

# every level
# each level runs in its own make call, which reads that level's settings
checks:
	@passed=0; failed=0; for level in $(CHECK_LEVELS); do for check in $(CHECK_KINDS); do \
	  if $(CHECK_MAKE) $$check LEVEL=$$level; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; done; echo "checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# floorplan and scan targets
CHECK_FLOORPLAN_ARGS = --level $(LEVEL) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --libs $(SLOW_LIBS) \
  --floorplan build/$(LEVEL)/floorplan/floorplan.tcl --limits signoff/$(LEVEL).limits.toml \
  --utilization "$(UTILIZATION)" --chains "$(SCAN_CHAINS)" --routing-layers "$(MIN_ROUTING_LAYER)" "$(MAX_ROUTING_LAYER)" \
  --grid $(CHECK_GRID) --corridor-tracks $(CHECK_CORRIDOR) --channel-max $(CHECK_CHANNEL_MAX) --aspect $(CHECK_ASPECT) \
  --slvt-max $(CHECK_SLVT_MAX) --chain-max $(CHECK_CHAIN_MAX) --scan-flop '$(CHECK_SCAN_FLOP)' \
  $(if $(filter rvq_front,$(LEVEL)),--stage-def build/rvq_stage/3_2_place.def) \
  $(if $(filter-out rvq_top,$(LEVEL)),$(addprefix --abstract ,$(wildcard build/$(LEVEL)/views/$(LEVEL).lef))) \
  $(if $(filter rvq_top,$(LEVEL)),--partition-floorplans $(foreach level,$(BLACKBOXES),$(level)=build/$(level)/floorplan/floorplan.tcl))

# the check runs in OpenROAD's Python, which reads DEF and LEF into its database
OPENROAD_EXE ?= openroad
CHECK_ODB_PYTHON = $(OPENROAD_EXE) -python -no_splash -exit

check-floorplan:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ODB_PYTHON) checks/floorplan_targets.py --def $(CHECK_PLACED).def $(CHECK_FLOORPLAN_ARGS) \
	  > $(CHECK_DIR)/floorplan.log 2>&1; status=$$?; grep -v '^\[INFO\|ORD-0039' $(CHECK_DIR)/floorplan.log; exit $$status

# netlist of a placed level
# the placed database is read as the flow left it; the checks never run a flow stage themselves
$(CHECK_BUILD)/%/netlist.v: FORCE
	@test -f build/$*/3_2_place.odb || { echo "FAIL no placed database build/$*/3_2_place.odb"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ build/$*/3_2_place.odb -nt $@ ]; then \
	  CHECK_DATABASE=build/$*/3_2_place.odb CHECK_NETLIST=$@ $(call PNR,checks/write_netlist.tcl,$(@D)/netlist.log) \
	    > /dev/null || { tail -20 $(@D)/netlist.log; rm -f $@; echo "FAIL no netlist from build/$*/3_2_place.odb"; exit 1; }; \
	fi

# scan shift and reset state in gate-level simulation
CHECK_SIM_ARGS = --level $(LEVEL) --netlists $(CHECK_NETLISTS) --cell-models $(CHECK_CELL_MODELS) \
  --macro-models $(CHECK_MACRO_MODELS) --simulator '$(GATE_SIM)'

check-scan: $(CHECK_NETLISTS)
	@$(PYTHON) checks/scan_shift.py $(CHECK_SIM_ARGS) --scan-flop '$(CHECK_SCAN_FLOP)' --chain-max $(CHECK_CHAIN_MAX) \
	  --work $(CHECK_DIR)/scan

check-reset: $(CHECK_NETLISTS)
	@$(PYTHON) checks/reset_state.py $(CHECK_SIM_ARGS) --reset-cycles $(CHECK_RESET_CYCLES) \
	  --check-cycles $(CHECK_AFTER_RESET) --work $(CHECK_DIR)/reset

# clock at the partition clock pins and the top's registers, on the routed unit
# the specification's limits (Clock distribution): spread between the partitions' registers (each
# partition's clock pin plus its view's insertion, since the port budgets count from the registers and
# release 1.4's trunk brings the registers together, not the pins), slew at a partition clock pin at SS,
# offset of a port register from the mean arrival
CHECK_CLOCK_SPREAD := 14
CHECK_CLOCK_SLEW := 30
CHECK_CLOCK_PORT_OFFSET := 20

# the plan's bounds in a build, at SS and FF, each a failure of the check; the aim is the mean of the
# partitions' registers
# spread between the partitions' registers (specification, Clock structure of release 1.4)
CHECK_CLOCK_PLAN_REGISTER_SPREAD := 14
# slew at a partition clock pin, SS only (specification, Clock structure of release 1.4)
CHECK_CLOCK_PLAN_SLEW := 30
# port register from the aim (specification, Clock structure of release 1.4)
CHECK_CLOCK_PLAN_AIM_OFFSET := 10
# mean of the top's registers from the aim (specification, Clock structure of release 1.4)
CHECK_CLOCK_PLAN_MEAN_OFFSET := 5
# register of the top that drives a partition input, from the aim (specification, Clock structure of
# release 1.4)
CHECK_CLOCK_PLAN_DRIVER_OFFSET := 45

# movement between builds (specification, Clock structure of release 1.4): CLOCK_MOVE_BUILDS lists
# NAME=clock_pins.tsv of each build's clock check
CLOCK_MOVE_SPREAD := 8
CLOCK_MOVE_MEAN := 5
CLOCK_MOVE_REGISTER := 14
CLOCK_MOVE_BUILDS ?=

CHECK_CLOCK_DATABASE ?= build/rvq_top/6_final.odb
CHECK_CLOCK_DIR ?= $(CHECK_BUILD)/rvq_top/clock

check-clock:
	@test -f $(CHECK_CLOCK_DATABASE) || { echo "FAIL no routed database $(CHECK_CLOCK_DATABASE)"; exit 1; }
	@mkdir -p $(CHECK_CLOCK_DIR)
	@rm -f $(CHECK_CLOCK_DIR)/clock_pins.tsv $(CHECK_CLOCK_DIR)/clock_check.log
	@CLOCK_DATABASE=$(CHECK_CLOCK_DATABASE) CLOCK_SPEF=build/rvq_top/final_CORNER.spef CLOCK_REPORT=$(CHECK_CLOCK_DIR)/clock_pins.tsv \
	  $(call PNR,checks/clock_pins.tcl,$(CHECK_CLOCK_DIR)/clock_pins.log) > /dev/null \
	  || { tail -20 $(CHECK_CLOCK_DIR)/clock_pins.log; echo "FAIL clock measurement did not finish"; exit 1; }
	@$(PYTHON) checks/clock_pins.py --report $(CHECK_CLOCK_DIR)/clock_pins.tsv --corners slow fast --partitions 5 \
	  --max-spread $(CHECK_CLOCK_SPREAD) --max-slew $(CHECK_CLOCK_SLEW) --max-port-offset $(CHECK_CLOCK_PORT_OFFSET) \
	  --plan-register-spread $(CHECK_CLOCK_PLAN_REGISTER_SPREAD) --plan-slew $(CHECK_CLOCK_PLAN_SLEW) \
	  --plan-aim-offset $(CHECK_CLOCK_PLAN_AIM_OFFSET) --plan-mean-offset $(CHECK_CLOCK_PLAN_MEAN_OFFSET) \
	  --plan-driver-offset $(CHECK_CLOCK_PLAN_DRIVER_OFFSET) > $(CHECK_CLOCK_DIR)/clock_check.log 2>&1; \
	  status=$$?; cat $(CHECK_CLOCK_DIR)/clock_check.log; exit $$status

clock-moves:
	@$(PYTHON) checks/clock_moves.py $(CLOCK_MOVE_BUILDS) --max-spread-move $(CLOCK_MOVE_SPREAD) \
	  --max-mean-move $(CLOCK_MOVE_MEAN) --max-register-move $(CLOCK_MOVE_REGISTER)

# port budgets
# every arrival at a partition pin in each flat timing session against that partition's budget
CHECK_BUDGET_DIR ?= $(CHECK_BUILD)/budgets
CHECK_BUDGET_FLAT ?= $(FLAT_BUILD)/timing
CHECK_BUDGET_TABLES ?= $(CHECK_BUDGET_DIR)
BUDGET_INSTANCES_rvq_stage := u_stage1 u_stage2 u_stage3 u_stage4
BUDGET_INSTANCES_rvq_front := u_front

# each arrival stands inside its limits by the margin of its launching register (specification, Clock
# structure of release 1.4)
CHECK_BUDGET_MARGIN_TOP := 22
CHECK_BUDGET_MARGIN_PARTITION := 16

check_budget = $(PYTHON) checks/port_budgets.py --level $(1) --instances $(BUDGET_INSTANCES_$(1)) \
  --margin-top $(CHECK_BUDGET_MARGIN_TOP) --margin-partition $(CHECK_BUDGET_MARGIN_PARTITION) \
  --sdc $(foreach mode,$(FLAT_MODES),$(mode)=$(CHECK_BUDGET_DIR)/$(1).$(mode).sdc) --flat $(CHECK_BUDGET_FLAT) \
  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --table $(CHECK_BUDGET_TABLES)/$(1).budgets.txt

check-budgets:
	@$(CHECK_MAKE) budget-sdc BUDGET_SDC_DIR=$(CHECK_BUDGET_DIR)
	@mkdir -p $(CHECK_BUDGET_TABLES)
	@failed=0; $(foreach level,$(HANDOFF_LEVELS),$(call check_budget,$(level)) || failed=1;) test $$failed -eq 0

# minimum input delays of the partitions' inputs, as the top's hold aims read them from the constraints
# (flow/port_minimums.tcl): every input pin of each partition's abstract takes one or is its clock or
# held by case analysis
TCLSH ?= tclsh
CHECK_PORT_MINIMUM_FOLDER := constraints
CHECK_PORT_MINIMUM_LEFS := build/rvq_stage/views/rvq_stage.lef build/rvq_front/views/rvq_front.lef

.PHONY: check-port-minimums
check-port-minimums:
	@$(TCLSH) checks/port_minimums.tcl $(CHECK_PORT_MINIMUM_FOLDER) $(CHECK_PORT_MINIMUM_LEFS)

# fault cases
# each case makes a bad copy of a stage input under build/checks/faults, and the check must fail on it
# with the line that names the fault; a copy equal to the good input means the case no longer applies
CHECK_FAULTS := floorplan_macro_flipped floorplan_pin_moved floorplan_corridor_wire floorplan_scan_link_cut \
  scan_input_cut scan_inputs_swapped reset_removed clock_driver_weak clock_relay_hop_late budget_late_arrival \
  budget_early_margin view_arc_moved port_minimum_missing
FAULT_DIR := $(CHECK_BUILD)/faults
FAULT_STAGE_DEF := build/rvq_stage/3_2_place.def
FAULT_STAGE_NETLIST := $(CHECK_BUILD)/rvq_stage/netlist.v

fault_floorplan = sed -f tests/faults/$(1).sed $(FAULT_STAGE_DEF) > $(FAULT_DIR)/$(1).def
check_floorplan_fault = $(CHECK_MAKE) check-floorplan LEVEL=rvq_stage CHECK_PLACED=$(FAULT_DIR)/$(1) \
  CHECK_DIR=$(FAULT_DIR)/$(1)
fault_scan = sed -f tests/faults/$(1).sed $(FAULT_STAGE_NETLIST) > $(FAULT_DIR)/$(1).v
check_netlist_fault = $(CHECK_MAKE) check-$(2) LEVEL=rvq_stage CHECK_NETLISTS=$(FAULT_DIR)/$(1).v \
  CHECK_DIR=$(FAULT_DIR)/$(1)

FAULT_MAKE_floorplan_macro_flipped = $(call fault_floorplan,floorplan_macro_flipped)
FAULT_CHECK_floorplan_macro_flipped = $(call check_floorplan_fault,floorplan_macro_flipped)
FAULT_EXPECT_floorplan_macro_flipped = u_codebook.u_even_a.u_ram is R0, expected MY

FAULT_MAKE_floorplan_pin_moved = $(call fault_floorplan,floorplan_pin_moved)
FAULT_CHECK_floorplan_pin_moved = $(call check_floorplan_fault,floorplan_pin_moved)
FAULT_EXPECT_floorplan_pin_moved = handoff pin alignment: out_valid at y 50.028 um

FAULT_MAKE_floorplan_corridor_wire = $(call fault_floorplan,floorplan_corridor_wire)
FAULT_CHECK_floorplan_corridor_wire = $(call check_floorplan_fault,floorplan_corridor_wire)
FAULT_EXPECT_floorplan_corridor_wire = no partition metal in the M6 corridors: net scan_in\[3\] has M6 metal

FAULT_MAKE_floorplan_scan_link_cut = $(call fault_floorplan,floorplan_scan_link_cut)
FAULT_CHECK_floorplan_scan_link_cut = $(call check_floorplan_fault,floorplan_scan_link_cut)
FAULT_EXPECT_floorplan_scan_link_cut = scan chains: chain from scan_in\[3\] ends after 0 flops

FAULT_MAKE_scan_input_cut = $(call fault_scan,scan_input_cut)
FAULT_CHECK_scan_input_cut = $(call check_netlist_fault,scan_input_cut,scan)
FAULT_EXPECT_scan_input_cut = chain 3: scan_out\[3\] does not return the pattern

FAULT_MAKE_scan_inputs_swapped = $(call fault_scan,scan_inputs_swapped)
FAULT_CHECK_scan_inputs_swapped = $(call check_netlist_fault,scan_inputs_swapped,scan)
FAULT_EXPECT_scan_inputs_swapped = chain 4: scan_out\[4\] does not return the pattern

FAULT_MAKE_reset_removed = $(PYTHON) tests/faults/reset_removed.py $(FAULT_STAGE_NETLIST) $(FAULT_DIR)/reset_removed.v \
  --register 'u_sequencer.valid[1]'
FAULT_CHECK_reset_removed = $(call check_netlist_fault,reset_removed,reset)
FAULT_EXPECT_reset_removed = out_valid is unknown

FAULT_MAKE_clock_driver_weak = CLOCK_DATABASE=build/rvq_top/6_final.odb CLOCK_FAULT_DATABASE=$(FAULT_DIR)/clock_driver_weak.odb \
  $(call PNR,tests/faults/clock_driver_weak.tcl,$(FAULT_DIR)/clock_driver_weak.make.log) > /dev/null
FAULT_CHECK_clock_driver_weak = $(CHECK_MAKE) check-clock LEVEL=rvq_top CHECK_CLOCK_DATABASE=$(FAULT_DIR)/clock_driver_weak.odb \
  CHECK_CLOCK_DIR=$(FAULT_DIR)/clock_driver_weak
FAULT_EXPECT_clock_driver_weak = partition clock pins driven by BUFx12_ASAP7_75t_L, BUFx4_ASAP7_75t_L, not one cell

# the delivered top in the ECO's project root, which the check reads with its own parasitics and views
FAULT_MAKE_clock_relay_hop_late = $(CHECK_MAKE) eco-root > /dev/null && CLOCK_DATABASE=$(ECO_DIR)/rvq_top/6_final.odb \
  CLOCK_FAULT_DATABASE=$(FAULT_DIR)/clock_relay_hop_late.odb \
  $(call PNR,tests/faults/clock_relay_hop_late.tcl,$(FAULT_DIR)/clock_relay_hop_late.make.log) > /dev/null
FAULT_CHECK_clock_relay_hop_late = $(ECO_MAKE) check-clock LEVEL=rvq_top \
  CHECK_CLOCK_DATABASE=$(CURDIR)/$(FAULT_DIR)/clock_relay_hop_late.odb CHECK_CLOCK_DIR=$(CURDIR)/$(FAULT_DIR)/clock_relay_hop_late
FAULT_EXPECT_clock_relay_hop_late = FAIL slow: partition driver u_credit_relay.hop\[3\]

# a budget case edits one session's arrivals in a copy of the flat timing: $(1) the case, $(2) the session
fault_budget = rm -rf $(FAULT_DIR)/$(1) && mkdir -p $(FAULT_DIR)/$(1) && cp -r $(FLAT_BUILD)/timing $(FAULT_DIR)/$(1)/timing && \
  sed -f tests/faults/$(1).sed $(FLAT_BUILD)/timing/$(2)/handoff_budget.txt > $(FAULT_DIR)/$(1)/timing/$(2)/handoff_budget.txt && \
  ! cmp -s $(FLAT_BUILD)/timing/$(2)/handoff_budget.txt $(FAULT_DIR)/$(1)/timing/$(2)/handoff_budget.txt
check_budget_fault = $(CHECK_MAKE) check-budgets CHECK_BUDGET_FLAT=$(FAULT_DIR)/$(1)/timing CHECK_BUDGET_TABLES=$(FAULT_DIR)/$(1)

FAULT_MAKE_budget_late_arrival = $(call fault_budget,budget_late_arrival,func_slow)
FAULT_CHECK_budget_late_arrival = $(call check_budget_fault,budget_late_arrival)
FAULT_EXPECT_budget_late_arrival = FAIL u_stage3 cb_even\[5\] func slow: late 999.00 ps

FAULT_MAKE_budget_early_margin = $(call fault_budget,budget_early_margin,func_fast)
FAULT_CHECK_budget_early_margin = $(call check_budget_fault,budget_early_margin)
FAULT_EXPECT_budget_early_margin = FAIL u_front issue_credit func fast: early 20.00 ps, budget 7.0 plus the top margin 22

# a front end view whose first clock arc names another pin
FAULT_MAKE_view_arc_moved = sed '0,/related_pin : "clk"/s//related_pin : "scan_en"/' $(ECO_DIR)/rvq_front/views/rvq_front_slow.lib \
  > $(FAULT_DIR)/view_arc_moved.lib && ! cmp -s $(FAULT_DIR)/view_arc_moved.lib $(ECO_DIR)/rvq_front/views/rvq_front_slow.lib
FAULT_CHECK_view_arc_moved = $(PYTHON) checks/view_arcs.py --base build/rvq_front/views/rvq_front_slow.lib \
  --new $(FAULT_DIR)/view_arc_moved.lib
FAULT_EXPECT_view_arc_moved = arc scan_en -> clk (min_pulse_width ) added

# the front end's constraints without the minimum of issue_credit
FAULT_MAKE_port_minimum_missing = rm -rf $(FAULT_DIR)/port_minimum_missing && mkdir -p $(FAULT_DIR)/port_minimum_missing && \
  cp constraints/*.sdc $(FAULT_DIR)/port_minimum_missing/ && \
  sed -f tests/faults/port_minimum_missing.sed constraints/rvq_front.sdc > $(FAULT_DIR)/port_minimum_missing/rvq_front.sdc && \
  ! cmp -s constraints/rvq_front.sdc $(FAULT_DIR)/port_minimum_missing/rvq_front.sdc
FAULT_CHECK_port_minimum_missing = $(CHECK_MAKE) check-port-minimums CHECK_PORT_MINIMUM_FOLDER=$(FAULT_DIR)/port_minimum_missing
FAULT_EXPECT_port_minimum_missing = FAIL rvq_front: 1 inputs without a minimum: issue_credit

check-faults:
	@failed=0; for fault in $(CHECK_FAULTS); do \
	  $(CHECK_MAKE) check-fault-$$fault || failed=$$((failed + 1)); \
	done; \
	total=$(words $(CHECK_FAULTS)); echo "fault cases: $$((total - failed)) passed, $$failed failed"; test $$failed -eq 0

check-fault-%: $(FAULT_STAGE_NETLIST) FORCE
	@mkdir -p $(FAULT_DIR)
	@$(FAULT_MAKE_$*) || { echo "fault $*: FAIL (no bad input)"; exit 1; }
	@if cmp -s $(FAULT_DIR)/$*.def $(FAULT_STAGE_DEF) 2>/dev/null || cmp -s $(FAULT_DIR)/$*.v $(FAULT_STAGE_NETLIST) 2>/dev/null; \
	  then echo "fault $*: FAIL (the bad input equals the good one)"; exit 1; fi
	@if $(FAULT_CHECK_$*) > $(FAULT_DIR)/$*.log 2>&1; then \
	  echo "fault $*: FAIL (the check passed the bad input, log $(FAULT_DIR)/$*.log)"; exit 1; fi
	@grep -q '$(FAULT_EXPECT_$*)' $(FAULT_DIR)/$*.log \
	  || { echo "fault $*: FAIL (the check failed for another reason, log $(FAULT_DIR)/$*.log)"; exit 1; }
	@grep -m 1 '$(FAULT_EXPECT_$*)' $(FAULT_DIR)/$*.log
	@echo "fault $*: PASS (the check failed on the bad input)"

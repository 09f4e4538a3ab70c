LEVEL ?= rvq_stage
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/platform.mk
include flow/$(LEVEL).mk
include tools/equiv.mk
include tools/sim.mk
include checks/checks.mk
include checks/spares.mk
include flow/flat.mk
include checks/bench.mk
include flow/handoff.mk
include flow/accounting.mk
include flow/floorplan_picture.mk

# the RTL files are those of the level's design description
DESIGN := designs/$(LEVEL).json
RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
SDC_FUNC := constraints/$(LEVEL).func.sdc
SDC_SHIFT := constraints/$(LEVEL).shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(LEVEL).sdc

.PHONY: all synth floorplan place cts route final views gds handoff picture picture-route partitions FORCE
.DELETE_ON_ERROR:

# every level to its hand-off views; the top brings its partitions up to date itself
all:
	@$(MAKE) --no-print-directory handoff LEVEL=rvq_top

# stamps
# a stamp holds the hash of a stage's input files and settings, and is rewritten only when that hash
# changes, so a stage runs again only when the content of its inputs changes
# the new hash is written under the shell's process number, so that makes that run side by side (as CI's
# steps do) may check the same stamp at once
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

# environment of every stage
export LEVEL TOP THREADS PLATFORM_DIR
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_SLOW_LIBS MACRO_FAST_LIBS MACRO_TYPICAL_LIBS TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS RC_SCRIPT RC_RULES TRACKS_SCRIPT
export DONT_USE CLOCK_GATE SITE TAP_CELL
export SDC_FUNC SDC_SHIFT REPAIR_CONTEXTS PARTITION_CLOCK_DRIVER PORT_CLOCK_DELAY PORT_CLOCK_EARLY PORT_CLOCK_LATE PARTITION_CLOCK_EARLY CLOCK_ROUTING_LAYERS
export CLOCK_DELAY_CELLS CLOCK_INSERTION CLOCK_INSERTION_CELLS CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN HOLD_MARGIN
export CTS_LEAF_GATE_LOADS CTS_LEAF_GATE_SPAN CTS_LEAF_GATE_CELLS HOLD_CELLS CLOCK_TRUNK_CELLS CLOCK_TRUNK_DELAY_CELLS CLOCK_TAP_SINKS CLOCK_TRUNK_SPAN
export PORT_HOLD_MARGIN_TOP PORT_HOLD_ALLOWANCE ROUTE_HOLD_MARGIN ROUTE_PORT_HOLD_ALLOWANCE HOLD_PADDING
export ROUTING_ADJUSTMENT FILL_CELLS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER UTILIZATION MACRO_HALO TAP_DISTANCE SCAN_CHAINS SCAN_FIRST_CHAIN PLACE_DENSITY
export PLACE_REGIONS FEED_WINDOW FEED_BUFFER SCAN_HEAD_DELAY SCAN_INPUT_DELAY
export SPARE_CELLS SPARE_RADIUS SPARE_GROUPS PYTHON
# sign-off's extraction runs in OpenROAD itself (flow/signoff_parasitics.tcl)
OPENROAD_EXE ?= openroad
export OPENROAD_EXE
export BUILD_DIR := $(BUILD)

# synthesis
SYNTH_SETTINGS = $(TOP) $(BLACKBOXES) $(PARAMETERS) $(DONT_USE) $(CLOCK_GATE) $(SLOW_LIBS) $(MACRO_LIBS)

$(BUILD)/synth.sha: $(PARTITIONS) FORCE
	$(call stamp,$(DESIGN) $(RTL) $(SDC_ALL) $(MACRO_LIBS) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(BUILD)/synth.sha
	@mkdir -p $(LOGS)
	@echo synthesis of $(LEVEL)
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD) SYNTH_RTL="$(RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
	SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	$(call SYNTH,$(BUILD)) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@$(PYTHON) flow/cells.py $(BUILD)/synth.v $(CELL_LEFS) $(MACRO_LEFS) > $(BUILD)/synth.counts.txt
	@cat $(BUILD)/synth.counts.txt

synth: $(BUILD)/synth.v

# floorplan geometry and pin places
FLOORPLAN_PY := flow/floorplan.py flow/pins.py flow/unit.py flow/cells.py
FLOORPLAN_SETTINGS = $(UTILIZATION) $(MACRO_HALO) $(TAP_CELL) $(TAP_DISTANCE) $(SCAN_CHAINS)

$(BUILD)/floorplan.sha: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(FLOORPLAN_PY) $(MACRO_LEFS) $(PARTITION_PLANS),$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan/pins.tcl: $(BUILD)/floorplan.sha
	@mkdir -p $(@D)
	@$(PYTHON) flow/floorplan.py --level $(LEVEL) --netlist $(BUILD)/synth.v --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  --utilization $(UTILIZATION) --halo $(MACRO_HALO) --tap-cell $(TAP_CELL) --tap-distance $(TAP_DISTANCE) --partitions $(PARTITION_PLANS) --out $(@D)
	@$(PYTHON) flow/pins.py --level $(LEVEL) --top $(TOP) --netlist $(BUILD)/synth.v \
	  --floorplan $(@D)/floorplan.json --chains $(SCAN_CHAINS) --partition-pins $(PARTITION_PINS) --out $(@D)
	@cat $(@D)/floorplan.rpt

# layout stages
# each stage reads the database of the one before and writes its own, with a DEF beside it
LAYOUT_COMMON := flow/libraries.tcl flow/timing.tcl $(SDC_ALL) $(REPAIR_CONTEXTS) tools/tools.mk $(sort $(MACRO_LIBS) $(MACRO_TYPICAL_LIBS) $(MACRO_FAST_LIBS))

define layout_stage
$(BUILD)/$(1).sha: $(2) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(4) $(LAYOUT_COMMON),$(5))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sha
	@mkdir -p $(LOGS)
	@echo layout stage $(1) of $(LEVEL)
	@$$(call PNR,flow/$(3).tcl,$(LOGS)/$(1).log) > /dev/null || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,2_1_floorplan,$(BUILD)/synth.v $(BUILD)/floorplan/pins.tcl,floorplan,$(BUILD)/floorplan/floorplan.tcl $(MACRO_LEFS),$(MACRO_HALO) $(TAP_CELL) $(TAP_DISTANCE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call layout_stage,2_2_pins,$(BUILD)/2_1_floorplan.odb,pins,$(BUILD)/floorplan/pins.tcl,))
$(eval $(call layout_stage,2_3_power,$(BUILD)/2_2_pins.odb,$(POWER_SCRIPT),,))
$(eval $(call layout_stage,2_4_scan,$(BUILD)/2_3_power.odb,scan_swap,,))
$(eval $(call layout_stage,3_1_global,$(BUILD)/2_4_scan.odb,global_place,flow/scan_stitch.tcl $(PLACE_REGIONS),$(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_HEAD_DELAY) $(SCAN_INPUT_DELAY) $(FEED_WINDOW) $(FEED_BUFFER)))
# a level with spares at placement adds their scripts and settings (SPARE_GROUPS)
PLACE_SPARE_SETTINGS = $(if $(SPARE_GROUPS), $(SPARE_GROUPS) $(SPARE_RADIUS) $(SPARE_CELLS))
$(eval $(call layout_stage,3_2_place,$(BUILD)/3_1_global.odb,place,flow/report.tcl$(if $(SPARE_GROUPS), flow/spares.tcl flow/spare_sites.py),$(PLACE_DENSITY)$(PLACE_SPARE_SETTINGS)))

# clock tree, routing and fill
CTS_SETTINGS = $(CTS_LEAF_GATE_LOADS) $(CTS_LEAF_GATE_SPAN) $(CTS_LEAF_GATE_CELLS) $(HOLD_CELLS) $(PARTITION_CLOCK_DRIVER) $(CLOCK_INSERTION) $(CLOCK_INSERTION_CELLS) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(SETUP_MARGIN) $(HOLD_MARGIN)
TIMED_STAGE := flow/stage_open.tcl flow/corners.tcl flow/report.tcl flow/clock_report.tcl flow/contexts.tcl

# a level may build its clock with a script of its own (CTS_SCRIPT), whose settings and sourced files join the stamp
CTS_STAMP_SETTINGS = $(CTS_SETTINGS) $(MACRO_FAST_LIBS)$(if $(CTS_SCRIPT_SETTINGS), $(CTS_SCRIPT_SETTINGS))

$(eval $(call layout_stage,4_1_cts,$(BUILD)/3_2_place.odb,$(or $(CTS_SCRIPT),cts),$(TIMED_STAGE) flow/cts_end.tcl flow/clock_partitions.tcl flow/clock_insertion.tcl flow/clock_delay.tcl$(if $(CTS_SCRIPT_FILES), $(CTS_SCRIPT_FILES)),$(CTS_STAMP_SETTINGS)))
# and its global route likewise (GRT_SCRIPT)
GRT_STAMP_SETTINGS = $(HOLD_CELLS) $(PORT_CLOCK_DELAY) $(PORT_CLOCK_EARLY) $(PORT_CLOCK_LATE) $(PARTITION_CLOCK_EARLY) $(CLOCK_ROUTING_LAYERS) $(ROUTING_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN)$(if $(GRT_SCRIPT_SETTINGS), $(GRT_SCRIPT_SETTINGS))
$(eval $(call layout_stage,5_1_grt,$(BUILD)/4_1_cts.odb,$(or $(GRT_SCRIPT),global_route),$(TIMED_STAGE) flow/clock_ports.tcl flow/clock_delay.tcl$(if $(GRT_SCRIPT_FILES), $(GRT_SCRIPT_FILES)),$(GRT_STAMP_SETTINGS)))
# and its detailed route and final stage likewise (ROUTE_SCRIPT, FINAL_SCRIPT)
$(eval $(call layout_stage,5_2_route,$(BUILD)/5_1_grt.odb,$(or $(ROUTE_SCRIPT),detail_route),$(ROUTE_SCRIPT_FILES),$(ROUTE_SCRIPT_SETTINGS)))
$(eval $(call layout_stage,6_1_fill,$(BUILD)/5_2_route.odb,fill,,$(FILL_CELLS)))
$(eval $(call layout_stage,6_final,$(BUILD)/6_1_fill.odb,$(or $(FINAL_SCRIPT),final),$(TIMED_STAGE)$(if $(FINAL_SCRIPT_FILES), $(FINAL_SCRIPT_FILES)),$(MACRO_TYPICAL_LIBS)$(if $(FINAL_SCRIPT_SETTINGS), $(FINAL_SCRIPT_SETTINGS))))

floorplan: $(BUILD)/2_4_scan.odb

# views of a routed partition for the top
# each corner is written in a session of its own, from the constraints without drivers
$(BUILD)/views.sha: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/final.spef flow/abstract.tcl flow/abstract.py $(LAYOUT_COMMON),$(MACRO_LIBS))

$(BUILD)/views/$(TOP).lef: $(BUILD)/views.sha
	@mkdir -p $(@D)
	@echo timing views and abstract of $(LEVEL)
	@VIEW_CORNER=slow $(call PNR,flow/abstract.tcl,$(LOGS)/views_slow.log) > /dev/null
	@VIEW_CORNER=typical $(call PNR,flow/abstract.tcl,$(LOGS)/views_typical.log) > /dev/null
	@VIEW_CORNER=fast $(call PNR,flow/abstract.tcl,$(LOGS)/views_fast.log) > /dev/null
	@$(PYTHON) flow/abstract.py --raw $(BUILD)/views/$(TOP).raw.lef --floorplan $(BUILD)/floorplan/floorplan.json --out $@

views: $(BUILD)/views/$(TOP).lef

# layout stream
# the cells and memories keep their own names as instances, and partitions come in from their own streams
GDS_LIBRARIES = $(CELL_GDS) $(foreach level,$(BLACKBOXES),build/$(level)/final.gds)

define gds_stream
@echo layout stream of $(LEVEL)
@$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --top $(TOP) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --layer-map $(LAYER_MAP) --libraries $(GDS_LIBRARIES) --black-boxes $(SRAM_1P) $(SRAM_2P) --out $(BUILD)/final.gds \
  > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
endef

$(BUILD)/final.gds: $(BUILD)/6_final.odb flow/gds.py $(GDS_LIBRARIES)
	$(gds_stream)

gds: $(BUILD)/final.gds

# hand-off set of the level
# the final stage writes the netlist, the parasitics of each corner and the constraints of each mode
cts: $(BUILD)/4_1_cts.odb
	@cat $(BUILD)/reports/cts.summary.txt $(BUILD)/reports/cts.clock.txt

route: $(BUILD)/5_2_route.odb

final: $(BUILD)/6_final.odb
	@cat $(BUILD)/reports/final.summary.txt $(BUILD)/reports/final.clock.txt

# a partition writes its views for the top; the top, which has partitions of its own, writes none
handoff: final gds $(if $(BLACKBOXES),,views)

place: $(BUILD)/3_2_place.odb
	@cat $(BUILD)/reports/place.summary.txt

# pictures of the placed and the routed level, for the run records
picture: $(BUILD)/3_2_place.odb
	@$(PYTHON_EXE) flow/picture.py --def $(BUILD)/3_2_place.def --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --png runs/$(LEVEL)_place.png

picture-route: $(BUILD)/final.gds
	@$(PYTHON_EXE) flow/route_picture.py --gds $< --top $(TOP) --png runs/$(LEVEL)_route.png \
	  --def $(BUILD)/final.def --partitions $(BLACKBOXES) --skip-layers M8 M9

FORCE:

# functional ECO and its checks
include flow/eco.mk
include flow/metal.mk
include checks/result_set.mk
include tools/eco.mk
include tools/metal_equiv.mk
include checks/shift.mk
include checks/exit.mk

include ci.mk

# functional ECO on the routed release 1.2 databases
# make applies the RTL patch to a copy, resynthesizes the copy with the base settings, and changes each
# partition's routed database by script; the top's own database is reused as it is
ECO_DIR := build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BUILD = $(ECO_DIR)/$(LEVEL)
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))
ECO_DESIGN = designs/$(LEVEL).eco.json

.PHONY: eco-rtl eco-synth

# patched copy of the sources
# the RTL and the bench are copied and patched together, since a test patch may add a run to the bench
ECO_COPIES := rtl tb tests model

$(ECO_DIR)/rtl.sha: FORCE
	$(call stamp,$(sort $(shell find $(ECO_COPIES) -type f)) $(ECO_PATCHES),)

$(ECO_RTL_DIR)/.patched: $(ECO_DIR)/rtl.sha
	@rm -rf $(addprefix $(ECO_DIR)/,$(ECO_COPIES)) && mkdir -p $(ECO_DIR)
	@cp -rp $(ECO_COPIES) $(ECO_DIR)/
	@$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_DIR) < $(patch) &&) true
	@touch $@
	@echo "patched copy of the sources in $(ECO_DIR)"

eco-rtl: $(ECO_RTL_DIR)/.patched

# resynthesis of the patched copy
# the same script and settings as the base synthesis; its netlist is what the ECO's netlist is proved against
$(ECO_BUILD)/synth.sha: $(ECO_RTL_DIR)/.patched FORCE
	$(call stamp,$(ECO_DESIGN) $(ECO_RTL) $(SDC_ALL) $(MACRO_LIBS) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sha
	@mkdir -p $(ECO_BUILD)/logs
	@echo synthesis of the patched $(LEVEL)
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_BUILD) SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
	SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	$(call SYNTH,$(ECO_BUILD)) > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@$(PYTHON) flow/cells.py $(ECO_BUILD)/synth.v $(CELL_LEFS) $(MACRO_LEFS) > $(ECO_BUILD)/synth.counts.txt
	@cat $(ECO_BUILD)/synth.counts.txt

eco-synth: $(ECO_BUILD)/synth.v

# layout of the partitions
# the ECO's first stage edits, places and routes globally on the level's routed database; the base
# flow's routing, fill, final and view scripts then run unchanged in the ECO's folder
ECO_LEVELS := rvq_stage rvq_front
ECO_PINS_rvq_stage := ce_in we_in
ECO_PINS_rvq_front := ren_in
ECO_GATE := AND2x2_ASAP7_75t_R
ECO_INVERTER := INVx1_ASAP7_75t_R
ECO_SETTINGS = $(ECO_PINS_$(LEVEL)) $(ECO_GATE) $(ECO_INVERTER) $(ROUTING_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

.PHONY: eco-layout eco-views eco-gds eco-partition eco-partitions

ifneq ($(filter $(LEVEL),$(ECO_LEVELS)),)
# $(1) stage, $(2) its inputs, $(3) script, $(4) settings
define eco_stage
$(ECO_BUILD)/$(1).sha: $(2) FORCE
	$$(call stamp,$(2) $(3) $(LAYOUT_COMMON),$(4))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sha
	@mkdir -p $(ECO_BUILD)/logs
	@echo ECO stage $(1) of $(LEVEL)
	@BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(BUILD) ECO_PINS="$(ECO_PINS_$(LEVEL))" ECO_GATE=$(ECO_GATE) ECO_INVERTER=$(ECO_INVERTER) \
	  $$(call PNR,$(firstword $(3)),$(ECO_BUILD)/logs/$(1).log) > /dev/null || { tail -20 $(ECO_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,5_1_grt,$(BUILD)/6_final.odb,flow/eco_place.tcl $(TIMED_STAGE),$(ECO_SETTINGS)))
$(eval $(call eco_stage,5_2_route,$(ECO_BUILD)/5_1_grt.odb,flow/detail_route.tcl,))
$(eval $(call eco_stage,6_1_fill,$(ECO_BUILD)/5_2_route.odb,flow/fill.tcl,$(FILL_CELLS)))
$(eval $(call eco_stage,6_final,$(ECO_BUILD)/6_1_fill.odb,flow/final.tcl $(TIMED_STAGE),$(MACRO_TYPICAL_LIBS)))

eco-layout: $(ECO_BUILD)/6_final.odb
	@cat $(ECO_BUILD)/reports/eco_place.txt $(ECO_BUILD)/reports/final.summary.txt

# views, one corner a session, as the base writes them
$(ECO_BUILD)/views.sha: $(ECO_BUILD)/6_final.odb FORCE
	$(call stamp,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/final.spef flow/abstract.tcl flow/abstract.py $(LAYOUT_COMMON),$(MACRO_LIBS))

$(ECO_BUILD)/views/$(TOP).lef: $(ECO_BUILD)/views.sha
	@mkdir -p $(@D)
	@echo timing views and abstract of the ECO of $(LEVEL)
	@$(foreach corner,slow typical fast,BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=$(corner) \
	  $(call PNR,flow/abstract.tcl,$(ECO_BUILD)/logs/views_$(corner).log) > /dev/null &&) true
	@$(PYTHON) flow/abstract.py --raw $(ECO_BUILD)/views/$(TOP).raw.lef --floorplan $(BUILD)/floorplan/floorplan.json --out $@

eco-views: $(ECO_BUILD)/views/$(TOP).lef

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/6_final.odb flow/gds.py
	@echo layout stream of the ECO of $(LEVEL)
	@$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final.def --top $(TOP) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --layer-map $(LAYER_MAP) --libraries $(CELL_GDS) --black-boxes $(SRAM_1P) $(SRAM_2P) --out $@ \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

eco-gds: $(ECO_BUILD)/final.gds

endif

eco-partition: eco-synth eco-layout eco-views eco-gds

eco-partitions:
	@$(foreach level,$(ECO_LEVELS),$(MAKE) --no-print-directory eco-partition LEVEL=$(level) &&) true

# the unit, assembled again
# the top's own database, netlist, parasitics and constraints are the base's; its stream takes the
# partitions' new streams, and each partition's new abstract must equal the one the top was routed with
ECO_TOP := rvq_top
ECO_TOP_BUILD := $(ECO_DIR)/$(ECO_TOP)
ECO_TOP_FILES := 6_final.odb final.def final.v final_func.sdc final.spef final_slow.spef final_typical.spef final_fast.spef
ECO_PARTITION_FILES := $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/final.gds $(ECO_DIR)/$(level)/views/$(level).lef)

.PHONY: eco-top eco-root

$(ECO_TOP_BUILD)/final.gds: $(addprefix build/$(ECO_TOP)/,$(ECO_TOP_FILES)) $(ECO_PARTITION_FILES) flow/gds.py
	@mkdir -p $(ECO_TOP_BUILD)/logs $(ECO_TOP_BUILD)/floorplan
	@$(foreach level,$(ECO_LEVELS),cmp -s build/$(level)/views/$(level).lef $(ECO_DIR)/$(level)/views/$(level).lef || \
	  { echo "FAIL the ECO's abstract of $(level) differs from the one the top was routed with"; exit 1; } &&) true
	@cp -p $(addprefix build/$(ECO_TOP)/,$(ECO_TOP_FILES)) $(ECO_TOP_BUILD)/
	@cp -p build/$(ECO_TOP)/floorplan/* $(ECO_TOP_BUILD)/floorplan/
	@echo layout stream of the unit with the ECO partitions
	@$(PYTHON_EXE) flow/gds.py --def $(ECO_TOP_BUILD)/final.def --top $(ECO_TOP) --lefs $(TECH_LEF) $(CELL_LEFS) \
	  $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/views/$(level).lef) \
	  --layer-map $(LAYER_MAP) --libraries $(CELL_GDS) $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/final.gds) \
	  --black-boxes $(SRAM_1P) $(SRAM_2P) --out $@ > $(ECO_TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/logs/gds.log; exit 1; }

eco-top: $(ECO_TOP_BUILD)/final.gds

# project root of the delivered design
# the unit's checks run from a root whose build folder is the ECO's and whose sources are the patched
# copies, so that they read the ECO partitions and the base top as the base's checks read the base
ECO_ROOT := $(ECO_DIR)/root
ECO_ROOT_LINKS := Makefile ci.mk checks constraints designs doc eco flow signoff tools
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_ROOT)

$(ECO_ROOT)/.linked: $(ECO_RTL_DIR)/.patched
	@rm -rf $(ECO_ROOT) && mkdir -p $(ECO_ROOT)
	@$(foreach name,$(ECO_ROOT_LINKS),ln -s $(CURDIR)/$(name) $(ECO_ROOT)/$(name) &&) true
	@$(foreach name,$(ECO_COPIES),ln -s ../$(name) $(ECO_ROOT)/$(name) &&) true
	@ln -s .. $(ECO_ROOT)/build
	@touch $@

eco-root: $(ECO_ROOT)/.linked

# timing as sign-off reads it
# the ECO judges its change with the parasitics that sign-off extracts and a timer set as sign-off's,
# one mode and corner a session; a path through a new cell with less than the margin fails the step
ECO_TIMING_MODES := func shift
ECO_TIMING_CORNERS := slow typical fast
ECO_TIMING_MARGIN := 5.0

.PHONY: eco-timing eco-correlation

$(ECO_BUILD)/signoff_rc.spef: $(ECO_BUILD)/6_final.odb flow/eco_parasitics.tcl
	@mkdir -p $(ECO_BUILD)/logs
	@ECO_DEF=$(ECO_BUILD)/final.def ECO_SPEF=$@ $(OPENROAD_EXE) -threads $(THREADS) -no_init -no_splash -exit \
	  flow/eco_parasitics.tcl > $(ECO_BUILD)/logs/signoff_rc.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/signoff_rc.log; rm -f $@; exit 1; }

eco-timing: $(ECO_BUILD)/signoff_rc.spef
	@mkdir -p $(ECO_BUILD)/reports
	@$(foreach mode,$(ECO_TIMING_MODES),$(foreach corner,$(ECO_TIMING_CORNERS),\
	  BUILD_DIR=$(ECO_BUILD) ECO_MODE=$(mode) ECO_CORNER=$(corner) ECO_SPEF=$< ECO_REPORT=$(ECO_BUILD)/reports/eco_timing.$(mode).$(corner).txt \
	  $(call PNR,flow/eco_timing_report.tcl,$(ECO_BUILD)/logs/eco_timing.$(mode).$(corner).log) > /dev/null \
	  || { tail -20 $(ECO_BUILD)/logs/eco_timing.$(mode).$(corner).log; exit 1; } &&)) true
	@cat $(foreach mode,$(ECO_TIMING_MODES),$(foreach corner,$(ECO_TIMING_CORNERS),$(ECO_BUILD)/reports/eco_timing.$(mode).$(corner).txt)) \
	  | tee $(ECO_BUILD)/reports/eco_timing.txt
	@awk '/through the new cells, worst slack/ { if ($$(NF - 1) + 0 < $(ECO_TIMING_MARGIN)) bad++ } \
	  END { if (bad) { print "FAIL " bad " checks of the new cells under $(ECO_TIMING_MARGIN) ps"; exit 1 } \
	  else print "the new cells keep at least $(ECO_TIMING_MARGIN) ps in every mode and corner" }' $(ECO_BUILD)/reports/eco_timing.txt

# correlation with sign-off
# the top's worst hold path at the fast corner, and the one that the flow's own report read 5 ps
# better than sign-off in release 1.2, timed by the ECO's timing on sign-off's extraction; each must
# come within 1 ps of the sign-off run of the delivered top
ECO_CORRELATION_SIGNOFF := build/signoff/rvq_top.eco
ECO_CORRELATION_PATHS := worst 'u_broadcast.cb_pair[11]$$$$_DFFE_PP_/SI'
ECO_TOP_VIEWS = $(foreach name,SLOW TYPICAL FAST,MACRO_$(name)_LIBS="$(subst build/,$(ECO_DIR)/,$(MACRO_$(name)_LIBS))")

$(ECO_TOP_BUILD)/correlation.spef: $(ECO_TOP_BUILD)/final.gds flow/eco_parasitics.tcl
	@test $(LEVEL) = $(ECO_TOP) || { echo "FAIL the unit's extraction needs the partitions' abstracts: give LEVEL=$(ECO_TOP)"; exit 1; }
	@ECO_DEF=$(ECO_TOP_BUILD)/final.def ECO_SPEF=$@ $(OPENROAD_EXE) -threads $(THREADS) -no_init -no_splash -exit \
	  flow/eco_parasitics.tcl > $(ECO_TOP_BUILD)/logs/correlation_rc.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/logs/correlation_rc.log; rm -f $@; exit 1; }

eco-correlation: $(ECO_TOP_BUILD)/correlation.spef
	@test $(LEVEL) = $(ECO_TOP) || { echo "FAIL eco-correlation times the unit: give LEVEL=$(ECO_TOP)"; exit 1; }
	@test -f $(ECO_CORRELATION_SIGNOFF)/report.json || { echo "FAIL no sign-off run in $(ECO_CORRELATION_SIGNOFF)"; exit 1; }
	@failed=0; index=0; for path in $(ECO_CORRELATION_PATHS); do index=$$((index + 1)); \
	  log=$(ECO_TOP_BUILD)/logs/correlation_$$index.log; \
	  if [ "$$path" = worst ]; then to=; else to=$$path; fi; \
	  $(MAKE) --no-print-directory eco-correlation-path LEVEL=rvq_top ECO_PATH_TO="$$to" ECO_PATH_LOG=$$log > /dev/null 2>&1; \
	  grep -E '^(path|slack here|worst|PASS|FAIL)' $$log || echo "FAIL no comparison, log $$log"; \
	  grep -q '^PASS' $$log || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

eco-correlation-path:
	@BUILD_DIR=$(ECO_TOP_BUILD) ECO_CORNER=fast ECO_MODE=func ECO_DATABASE=$(ECO_TOP_BUILD)/6_final.odb \
	  ECO_SPEF=$(ECO_TOP_BUILD)/correlation.spef ECO_SIGNOFF=$(ECO_CORRELATION_SIGNOFF) ECO_PATH_TO='$(ECO_PATH_TO)' $(ECO_TOP_VIEWS) \
	  $(call PNR,flow/eco_timing_path.tcl,$(ECO_PATH_LOG))

# hand-off package of the delivered design, from the ECO's root
ECO_HANDOFF = HANDOFF_REPOSITORY=$(CURDIR) HANDOFF_ROUTED_WITH=$(CURDIR)/build \
  HANDOFF_SHIFT_LOG=build/checks/shift/rvq_top/scan_shift.log \
  HANDOFF_ORIGIN='the ECO databases of rvq_stage and rvq_front (release 1.3) and the release 1.2 database of rvq_top, assembled again'

# the top unchanged by the ECO
# the ECO changes only the partitions: the top's database is reused as release 1.2 built it, and each
# partition's ECO keeps its abstract. This check shows both: every file of the top's database in the
# ECO's folder, and each partition's abstract from its ECO, equal release 1.2's byte for byte
ECO_TOP_UNCHANGED ?= $(ECO_TOP_BUILD)

.PHONY: eco-top-unchanged eco-top-unchanged-fault

eco-top-unchanged:
	@failed=0; for file in $(ECO_TOP_FILES); do \
	  if cmp -s build/$(ECO_TOP)/$$file $(ECO_TOP_UNCHANGED)/$$file; then echo "  same  $$file"; \
	  else echo "  FAIL  $$file differs from build/$(ECO_TOP)/$$file"; failed=$$((failed + 1)); fi; \
	done; \
	for level in $(ECO_LEVELS); do \
	  if cmp -s build/$$level/views/$$level.lef $(ECO_DIR)/$$level/views/$$level.lef; then echo "  same  abstract of $$level"; \
	  else echo "  FAIL  abstract of $$level differs"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "top and partition abstracts unchanged from release 1.2: PASS"; else echo "top and partition abstracts unchanged from release 1.2: FAIL ($$failed files)"; exit 1; fi

# one component of the top's DEF moved by one unit in a copy, which the comparison must find
eco-top-unchanged-fault:
	@rm -rf $(ECO_DIR)/unchanged_fault && mkdir -p $(ECO_DIR)/unchanged_fault
	@cp -p $(addprefix $(ECO_TOP_BUILD)/,$(ECO_TOP_FILES)) $(ECO_DIR)/unchanged_fault/
	@$(PYTHON) -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); m = re.search(r"\+ PLACED \( (\d+) ", t); \
	  open(p, "w").write(t[:m.start(1)] + str(int(m.group(1)) + 1) + t[m.end(1):])' $(ECO_DIR)/unchanged_fault/final.def
	@if $(MAKE) --no-print-directory eco-top-unchanged ECO_TOP_UNCHANGED=$(ECO_DIR)/unchanged_fault > $(ECO_DIR)/unchanged_fault/check.log 2>&1; \
	then cat $(ECO_DIR)/unchanged_fault/check.log; echo "fault top_component_moved: FAIL (the comparison passed)"; exit 1; \
	else grep FAIL $(ECO_DIR)/unchanged_fault/check.log; echo "fault top_component_moved: PASS (the comparison failed, as it must)"; fi

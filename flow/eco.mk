# functional ECO on the routed release 1.2 databases
# make applies the RTL patch to a copy, resynthesizes the copy with the base settings, and changes each
# partition's routed database by script; the top's own database is reused as it is
ECO_DIR := build/eco
# project root of the delivered design (below)
ECO_ROOT := $(ECO_DIR)/root
ECO_RTL_DIR := $(ECO_DIR)/rtl
# release 1.3's patches; a later ECO keeps its own in a folder of eco/
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BUILD = $(ECO_DIR)/$(LEVEL)
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))
ECO_DESIGN = designs/$(LEVEL).eco.json

.PHONY: eco-rtl eco-synth

# patched copy of the sources
# the RTL and the bench are copied and patched together, since a test patch may add a run to the bench
ECO_COPIES := rtl tb tests model

# $(1) folder of the copy, $(2) patches in the order they apply
define patched_copy
$(1)/rtl.sha: FORCE
	$$(call stamp,$$(sort $$(shell find $(ECO_COPIES) -type f)) $(2),)

$(1)/rtl/.patched: $(1)/rtl.sha
	@rm -rf $(addprefix $(1)/,$(ECO_COPIES)) && mkdir -p $(1)
	@cp -rp $(ECO_COPIES) $(1)/
	@$(foreach patch,$(2),patch -s -p1 -d $(1) < $(patch) &&) true
	@touch $$@
	@echo "patched copy of the sources in $(1)"
endef

$(eval $(call patched_copy,$(ECO_DIR),$(ECO_PATCHES)))

eco-rtl: $(ECO_RTL_DIR)/.patched

# resynthesis of the patched copy
# the same script and settings as the base synthesis; its netlist is what the ECO's netlist is proved against
# the top's is made by its own flow in the ECO's project root (below), from the same script and settings
ifneq ($(LEVEL),rvq_top)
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

endif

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

.PHONY: eco-layout eco-views eco-gds eco-floorplan eco-partition eco-partitions

ifneq ($(filter $(LEVEL),$(ECO_LEVELS)),)
# $(1) stage, $(2) its inputs, $(3) script, $(4) settings, $(5) the stage's own environment
define eco_stage
$(ECO_BUILD)/$(1).sha: $(2) FORCE
	$$(call stamp,$(2) $(3) $(LAYOUT_COMMON),$(4))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sha
	@mkdir -p $(ECO_BUILD)/logs
	@echo ECO stage $(1) of $(LEVEL)
	@BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(BUILD) ECO_PINS="$(ECO_PINS_$(LEVEL))" ECO_GATE=$(ECO_GATE) ECO_INVERTER=$(ECO_INVERTER) $(5) \
	  $$(call PNR,$(firstword $(3)),$(ECO_BUILD)/logs/$(1).log) > /dev/null || { tail -20 $(ECO_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,5_1_grt,$(BUILD)/6_final.odb,flow/eco_place.tcl flow/free_sites.tcl $(TIMED_STAGE),$(ECO_SETTINGS)))
$(eval $(call eco_stage,5_2_route,$(ECO_BUILD)/5_1_grt.odb,flow/detail_route.tcl,))
$(eval $(call eco_stage,6_1_fill,$(ECO_BUILD)/5_2_route.odb,flow/fill.tcl,$(FILL_CELLS)))
# release 1.5 puts spare groups into the filled ECO layout, which stays as 6_1_fill: the start that the
# spares' frozen table compares with (specification, Spare cells)
SPARE_GROUPS_rvq_stage := 50
SPARE_GROUPS_rvq_front := 20
SPARE_STAGE_SETTINGS = $(SPARE_GROUPS_$(LEVEL)) $(SPARE_RADIUS) $(SPARE_CELLS) $(FILL_CELLS) $(ROUTING_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
$(eval $(call eco_stage,6_2_spare,$(ECO_BUILD)/6_1_fill.odb,flow/spare_stage.tcl flow/spares.tcl flow/spare_sites.py flow/free_sites.tcl,$(SPARE_STAGE_SETTINGS),SPARE_GROUPS=$(SPARE_GROUPS_$(LEVEL))))
$(eval $(call eco_stage,6_final,$(ECO_BUILD)/6_2_spare.odb,flow/final.tcl $(TIMED_STAGE),$(MACRO_TYPICAL_LIBS) 6_2_spare,FINAL_INPUT=6_2_spare))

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

# the partition's floorplan and pins, which the ECO keeps, beside its views for the top's flow
$(ECO_BUILD)/floorplan/%.json: $(BUILD)/floorplan/%.json
	@mkdir -p $(@D) && cp -p $< $@

eco-floorplan: $(ECO_BUILD)/floorplan/floorplan.json $(ECO_BUILD)/floorplan/pins.json

endif

eco-partition: eco-synth eco-layout eco-views eco-gds eco-floorplan

eco-partitions:
	@$(foreach level,$(ECO_LEVELS),$(MAKE) --no-print-directory eco-partition LEVEL=$(level) &&) true

# the unit, laid out again
# release 1.4 lays the top out again, with the trunk clock, on the ECO partitions' views and streams: the
# base flow's stages run in the ECO's project root (below), where build/ is the ECO's folder, so they read
# the ECO partitions as the base top reads the base ones and write the top to build/eco/rvq_top. The
# top's synthesis there is the patched copy's, with the base script and settings. Each partition's ECO
# abstract must equal the one its base flow wrote, which the top's floorplan and pins were made from.
ECO_TOP := rvq_top
ECO_TOP_BUILD := $(ECO_DIR)/$(ECO_TOP)
ECO_TOP_FLOW = $(ECO_MAKE) LEVEL=$(ECO_TOP) PARTITIONS=

.PHONY: eco-top eco-root

ifeq ($(LEVEL),$(ECO_TOP))
$(ECO_BUILD)/synth.v: $(ECO_ROOT)/.linked FORCE
	@$(ECO_TOP_FLOW) synth
endif

eco-top: $(ECO_ROOT)/.linked
	@$(foreach level,$(ECO_LEVELS),cmp -s build/$(level)/views/$(level).lef $(ECO_DIR)/$(level)/views/$(level).lef || \
	  { echo "FAIL the ECO's abstract of $(level) differs from its base flow's"; exit 1; } &&) true
	@$(MAKE) --no-print-directory check-view-arcs
	@$(ECO_TOP_FLOW) final gds

# the spare partitions' timing views keep the pins and arcs of the base flow's, which the port
# budgets were set on (specification, Spare cells)
VIEW_ARC_CORNERS := slow typical fast
VIEW_ARC_BASE = $(foreach corner,$(VIEW_ARC_CORNERS),build/$(1)/views/$(1)_$(corner).lib)
VIEW_ARC_NEW = $(foreach corner,$(VIEW_ARC_CORNERS),$(ECO_DIR)/$(1)/views/$(1)_$(corner).lib)

.PHONY: check-view-arcs
check-view-arcs:
	@$(foreach level,$(ECO_LEVELS),$(PYTHON) checks/view_arcs.py --base $(call VIEW_ARC_BASE,$(level)) \
	  --new $(call VIEW_ARC_NEW,$(level)) &&) true

# project root of the delivered design
# the unit's checks run from a root whose build folder is the ECO's and whose sources are the patched
# copies, so that they read the ECO partitions and the base top as the base's checks read the base
ECO_ROOT_LINKS := Makefile ci.mk checks constraints designs doc eco flow runs signoff tools
# the ECO's root builds and checks the delivered top, whose clock is the trunk (flow/rvq_top.mk)
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_ROOT) TOP_CLOCK=trunk

# the links name the checkout that made them, so a build folder that another checkout uses is linked again
# $(1) folder whose root it is, with the patched copy beside it
define project_root
$(1)/root.sha: FORCE
	$$(call stamp,Makefile,$(CURDIR) $(ECO_ROOT_LINKS))

$(1)/root/.linked: $(1)/rtl/.patched $(1)/root.sha
	@rm -rf $(1)/root && mkdir -p $(1)/root
	@$(foreach name,$(ECO_ROOT_LINKS),ln -s $(CURDIR)/$(name) $(1)/root/$(name) &&) true
	@$(foreach name,$(ECO_COPIES),ln -s ../$(name) $(1)/root/$(name) &&) true
	@ln -s .. $(1)/root/build
	@touch $$@
endef

$(eval $(call project_root,$(ECO_DIR)))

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
# the top's worst setup path at SS and worst hold path at FF in each mode, ports included, timed one mode
# and corner a session on sign-off's extraction, as the top's flow times its final database; each must
# come within 1 ps of the sign-off run of the delivered top
ECO_CORRELATION_SIGNOFF := build/signoff/rvq_top.spare
ECO_CORRELATION_CASES := func:slow:max func:fast:min shift:slow:max shift:fast:min
ECO_TOP_VIEWS = $(foreach name,SLOW TYPICAL FAST,MACRO_$(name)_LIBS="$(subst build/,$(ECO_DIR)/,$(MACRO_$(name)_LIBS))")

$(ECO_TOP_BUILD)/correlation.spef: $(ECO_TOP_BUILD)/final.gds flow/eco_parasitics.tcl
	@test $(LEVEL) = $(ECO_TOP) || { echo "FAIL the unit's extraction needs the partitions' abstracts: give LEVEL=$(ECO_TOP)"; exit 1; }
	@ECO_DEF=$(ECO_TOP_BUILD)/final.def ECO_SPEF=$@ $(OPENROAD_EXE) -threads $(THREADS) -no_init -no_splash -exit \
	  flow/eco_parasitics.tcl > $(ECO_TOP_BUILD)/logs/correlation_rc.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/logs/correlation_rc.log; rm -f $@; exit 1; }

eco-correlation: $(ECO_TOP_BUILD)/correlation.spef
	@test $(LEVEL) = $(ECO_TOP) || { echo "FAIL eco-correlation times the unit: give LEVEL=$(ECO_TOP)"; exit 1; }
	@test -f $(ECO_CORRELATION_SIGNOFF)/report.json || { echo "FAIL no sign-off run in $(ECO_CORRELATION_SIGNOFF)"; exit 1; }
	@failed=0; for case in $(ECO_CORRELATION_CASES); do \
	  mode=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; delay=$${rest#*:}; \
	  log=$(ECO_TOP_BUILD)/logs/correlation_$$mode.$$corner.$$delay.log; \
	  $(MAKE) --no-print-directory eco-correlation-path LEVEL=rvq_top ECO_MODE=$$mode ECO_CORNER=$$corner \
	    ECO_PATH_DELAY=$$delay ECO_PATH_LOG=$$log > /dev/null 2>&1; \
	  grep -E '^(path|slack here|worst|PASS|FAIL)' $$log || echo "FAIL no comparison, log $$log"; \
	  grep -q '^PASS' $$log || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

eco-correlation-path:
	@BUILD_DIR=$(ECO_TOP_BUILD) ECO_CORNER=$(ECO_CORNER) ECO_MODE=$(ECO_MODE) ECO_PATH_DELAY=$(ECO_PATH_DELAY) \
	  ECO_DATABASE=$(ECO_TOP_BUILD)/6_final.odb ECO_DEF=$(ECO_TOP_BUILD)/final.def \
	  ECO_SPEF=$(ECO_TOP_BUILD)/correlation.spef ECO_SIGNOFF=$(ECO_CORRELATION_SIGNOFF) ECO_PATH_TO='$(ECO_PATH_TO)' ECO_PATH_FROM='$(ECO_PATH_FROM)' $(ECO_TOP_VIEWS) \
	  $(call PNR,flow/eco_timing_path.tcl,$(ECO_PATH_LOG))

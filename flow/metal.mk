# metal-only ECO of the top (release 1.5.1)
# the sources take release 1.3's patches and then this ECO's; a scripted stage rewires spare cells of
# release 1.5's routed top in the layers below the frozen ones, and the final stage runs on the result
METAL_DIR := build/metal
METAL_ROOT := $(METAL_DIR)/root
METAL_PATCHES := eco/result_set/rtl.patch eco/result_set/tb.patch
METAL_EDITS := eco/result_set/connections.txt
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

METAL_MAKE = $(MAKE) --no-print-directory -C $(METAL_ROOT) TOP_CLOCK=trunk LEVEL=$(ECO_TOP) PARTITIONS= METAL_STAGE=1

metal-top: metal-root
	@$(METAL_MAKE) metal-layout synth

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
endif

.PHONY: picture-floorplan

# floorplan of the unit for the README, from the placed top and the placed partitions
FLOORPLAN_PICTURE_TOP := rvq_top
FLOORPLAN_PICTURE_PARTITIONS := rvq_front rvq_stage

picture-floorplan:
	@$(PYTHON_EXE) flow/floorplan_picture.py --def build/$(FLOORPLAN_PICTURE_TOP)/3_2_place.def \
	  --partitions $(foreach level,$(FLOORPLAN_PICTURE_PARTITIONS),build/$(level)/3_2_place.def) \
	  --lefs $(SRAM_LEFS) $(foreach level,$(FLOORPLAN_PICTURE_PARTITIONS),build/$(level)/views/$(level).lef) \
	  --png runs/$(FLOORPLAN_PICTURE_TOP)_floorplan.png

TOP := rvq_top
BLACKBOXES := rvq_front rvq_stage
PARAMETERS :=

# partitions
# the top is built on the routed partitions' abstracts, timing views and streams, so each is brought up to date first
PARTITIONS := partitions
PARTITION_PLANS := build/rvq_stage/floorplan/floorplan.json build/rvq_front/floorplan/floorplan.json
PARTITION_PINS := build/rvq_stage/floorplan/pins.json build/rvq_front/floorplan/pins.json
MACRO_LEFS := build/rvq_stage/views/rvq_stage.lef build/rvq_front/views/rvq_front.lef
MACRO_LIBS := build/rvq_stage/views/rvq_stage_slow.lib build/rvq_front/views/rvq_front_slow.lib
MACRO_SLOW_LIBS := $(MACRO_LIBS)
MACRO_TYPICAL_LIBS := build/rvq_stage/views/rvq_stage_typical.lib build/rvq_front/views/rvq_front_typical.lib
MACRO_FAST_LIBS := build/rvq_stage/views/rvq_stage_fast.lib build/rvq_front/views/rvq_front_fast.lib

partitions:
	@$(MAKE) --no-print-directory views gds LEVEL=rvq_stage
	@$(MAKE) --no-print-directory views gds LEVEL=rvq_front

# floorplan
POWER_SCRIPT := power_top
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
UTILIZATION := 0.62
MACRO_HALO := 1.08

# scan
SCAN_FIRST_CHAIN := 72
SCAN_CHAINS := 8

# placement
PLACE_DENSITY := 0.50

# clock tree and repair
CTS_MAX_SKEW := 25
CTS_MAX_SLEW := 55
SETUP_MARGIN := 0
HOLD_MARGIN := 2

# routing
# the top's rows hold a quarter of its core, so global routing keeps only 10% of the tracks in hand
ROUTING_ADJUSTMENT := 0.10

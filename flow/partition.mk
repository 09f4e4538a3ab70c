BLACKBOXES :=
PARAMETERS :=
MACRO_LEFS := $(LEF_DIR)/$(SRAM).lef
PARTITIONS :=
PARTITION_PLANS :=
PARTITION_PINS :=
MACRO_LIBS := $(LIB_DIR)/$(SRAM).lib
MACRO_SLOW_LIBS := $(MACRO_LIBS)
MACRO_TYPICAL_LIBS := $(MACRO_LIBS)
MACRO_FAST_LIBS := $(MACRO_LIBS)

# floorplan
POWER_SCRIPT := power
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
UTILIZATION := 0.62
MACRO_HALO := 1.08

# scan
SCAN_FIRST_CHAIN := 0

# placement
PLACE_DENSITY := 0.70

# clock tree and repair
# hold keeps a few ps inside the partition, since flat timing reads hold a little worse than the block alone
CTS_MAX_SKEW := 25
CTS_MAX_SLEW := 55
SETUP_MARGIN ?= 0
HOLD_MARGIN := 5

# routing
ROUTING_ADJUSTMENT := 0.20

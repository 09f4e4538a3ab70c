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
SCAN_HEAD_DELAY :=
SCAN_INPUT_DELAY :=

# placement
PLACE_DENSITY := 0.70
PLACE_REGIONS :=
FEED_WINDOW :=
FEED_BUFFER :=

# clock tree and repair
PARTITION_CLOCK_DRIVER :=
PORT_CLOCK_DELAY :=
PORT_CLOCK_EARLY :=
PORT_CLOCK_LATE :=
PARTITION_CLOCK_EARLY :=
# each partition's tree reaches its registers at this mean at SS, as the tree builder estimates it, so
# that both partitions' registers sit equally far behind their clock pins (specification, Clock
# distribution); unaided, the trees came to 232 to 268 ps
CLOCK_INSERTION := 280
# a buffer ahead of the root adds 10 to 45 ps, so the aim is met with the nearest of four sizes in
# three flavors
CLOCK_INSERTION_CELLS := $(foreach size,2 4 8 12,$(foreach flavor,R L SL,BUFx$(size)_ASAP7_75t_$(flavor)))
# hold keeps a few ps inside the partition, since flat timing reads hold a little worse than the block alone
CTS_MAX_SKEW := 25
CTS_MAX_SLEW := 55
HOLD_MARGIN := 5

# routing
CLOCK_ROUTING_LAYERS :=
ROUTING_ADJUSTMENT := 0.20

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
# each partition chain starts at a register of the top, whose output reaches the partition through
# this delay cell (specification, Port budgets)
SCAN_HEAD_DELAY := HB1xp67_ASAP7_75t_R
# and every unit scan input reaches its first register through this one
SCAN_INPUT_DELAY := HB4xp67_ASAP7_75t_R

# placement
PLACE_DENSITY := 0.50
# the top registers that feed partition pins (each hop of the broadcast, the credit relay's last hop)
# stand within this many um of those pins (specification, Floorplan), and their loads away from the
# pins, the next hop among them, hang behind a buffer of this cell
PLACE_REGIONS := flow/feed_registers.tcl
FEED_WINDOW := 12
FEED_BUFFER := BUFx4_ASAP7_75t_R

# clock tree and repair
# each partition clock pin gets a driver of this one cell right under it (specification, Clock distribution)
PARTITION_CLOCK_DRIVER := BUFx12_ASAP7_75t_L
# TOP_CLOCK names the top's clock structure (specification, Clock distribution):
#   tree   the tree builder's tree over the partition drivers and the top's registers, with delay
#          buffers at global route (releases 1.1 to 1.3.1). The project's root builds the top so in
#          build/rvq_top, on the partitions' release 1.2 views: that is release 1.3.1's top, the start
#          that the delivered top's ports, pins and outline are compared with.
#   trunk  the trunk drawn by script, with taps and leaf trees (release 1.4). The ECO's project root
#          builds the delivered top so, on the ECO partitions' views (make eco-top).
TOP_CLOCK ?= tree
ifeq ($(TOP_CLOCK),trunk)
# the ECO partitions are made from the project's root (make eco-partition), never by the top's flow in the
# ECO's root, whose build folder holds them under the base flow's file names
PARTITIONS :=
# the top builds its own trunk to the partition drivers and to one tap for each group of its registers,
# and the tree builder grows only the trees under the taps
CTS_SCRIPT := clock_trunk
# the chain to the front end's driver is sized with these cells to meet the stage pins, and the taps,
# and the partition trunk when a port tap comes out later than the partitions' registers, are brought
# to the partitions' register arrival with the delay cells
CLOCK_TRUNK_CELLS := $(foreach size,8 12 16f,$(foreach flavor,L SL,BUFx$(size)_ASAP7_75t_$(flavor)))
CLOCK_TRUNK_DELAY_CELLS := $(CLOCK_DELAY_CELLS)
# a strip or channel with more sinks than this gets a tap for each band across it
CLOCK_TAP_SINKS := 160
# a group with fewer sinks joins a larger group of its place
CLOCK_TAP_MIN_SINKS := 8
# the register trunk halves the unit's width down to stretches of at most this many um, a quarter
# of the unit, whose middle node feeds the taps in them
CLOCK_TRUNK_SPAN := 120
# the trees under the taps and under the clock gates keep their sinks within this many ps, so that
# neighbouring registers need no hold delay between them
CLOCK_TAP_SKEW := 8
# the tree builder's own clusters under a tap held a few clock gates each, with chains of single
# buffers between them; clusters of up to this many sinks within this many um take a third fewer
# cells at the same skew (run record "Release 1.4.1 clock")
CLOCK_TAP_CLUSTER_SIZE := 32
CLOCK_TAP_CLUSTER_DIAMETER := 40
# the trees under the register taps balance the branches behind clock gates against the free
# registers (1) or not (0); the port and partition driver taps always do
CLOCK_REGISTER_TAPS_BALANCED := 0
# the taps are set on the global routes this many ps at SS later than the partitions' registers, and
# again after routing on sign-off's extraction, where they came out 10 to 26 ps earlier; the flavors can
# then take a tap's delay off but add none beyond its cells in their slowest flavor
CLOCK_TAP_ROUTE_ALLOWANCE := 25
# after routing, a tap is set so that its register furthest from the aim comes nearest, a port
# register's distance counted against the first figure and a partition driver's against the second
CLOCK_TAP_PORT_BOUND := 10
CLOCK_TAP_DRIVER_BOUND := 40
# the hold repairs at the clock stage and at global route aim the earliest arrival of each partition
# input that the top launches at its budget's minimum plus the top's 22 ps margin (specification, Clock
# structure of release 1.4), plus an allowance for the change from the stage's parasitics to the routed
# layout's (flow/port_hold.tcl); inputs that another partition launches are plain wires
PORT_HOLD_MARGIN_TOP := 22
PORT_HOLD_ALLOWANCE := 5
PORT_HOLD_FILES := flow/port_hold.tcl flow/port_minimums.tcl flow/clock_views.tcl $(foreach level,$(BLACKBOXES),constraints/$(level).sdc constraints/$(level).func.sdc)
PORT_HOLD_SETTINGS = $(PORT_HOLD_MARGIN_TOP) $(PORT_HOLD_ALLOWANCE) $(HOLD_PADDING)
# the hold repairs at the clock stage and at global route pad narrow endpoints against coupling as the
# timer's repair does by itself (on), or keep their margin alone (off); the repair on sign-off's
# extraction after detailed routing never pads (flow/port_hold.tcl)
HOLD_PADDING := on
GRT_SCRIPT := global_route_top
GRT_SCRIPT_FILES := flow/global_route.tcl $(PORT_HOLD_FILES)
GRT_SCRIPT_SETTINGS = $(GRT_SCRIPT) $(PORT_HOLD_SETTINGS)
# after the trees, the top's own chains are put in order of their flops' leaf clock nets
CTS_SCRIPT_FILES := flow/scan_order.tcl $(PORT_HOLD_FILES)
CTS_SCRIPT_SETTINGS = $(CTS_SCRIPT) $(CLOCK_TRUNK_CELLS) $(CLOCK_TRUNK_DELAY_CELLS) $(CLOCK_TAP_SINKS) $(CLOCK_TAP_MIN_SINKS) $(CLOCK_TRUNK_SPAN) $(CLOCK_TAP_SKEW) $(CLOCK_TAP_CLUSTER_SIZE) $(CLOCK_TAP_CLUSTER_DIAMETER) $(CLOCK_REGISTER_TAPS_BALANCED) $(CLOCK_TAP_ROUTE_ALLOWANCE) $(PORT_HOLD_SETTINGS)
export CLOCK_TAP_PORT_BOUND CLOCK_TAP_DRIVER_BOUND CLOCK_TAP_SKEW CLOCK_TAP_MIN_SINKS CLOCK_TAP_CLUSTER_SIZE CLOCK_TAP_CLUSTER_DIAMETER CLOCK_REGISTER_TAPS_BALANCED CLOCK_TAP_ROUTE_ALLOWANCE
# spare groups stand in the strips and channels, as few as keep every row point within the spares'
# radius (specification, Spare cells)
SPARE_GROUPS := 0
# the trunk needs no clock delay buffers after global route
PORT_CLOCK_DELAY :=
CLOCK_INSERTION :=
CLOCK_INSERTION_CELLS :=
PORT_CLOCK_EARLY :=
PORT_CLOCK_LATE :=
PARTITION_CLOCK_EARLY :=
REPAIR_CONTEXTS :=
# the top's repairs at the clock stage and at global route keep the unit's 5 ps of hold and the 4 ps that
# detailed routing takes from what they leave; the detailed route stage then extracts the layout as
# sign-off does and repairs hold on it with the sign-off timer's settings at FF, one corner in its
# session as sign-off times it, keeping 5 ps and 1 ps for the wires of the cells that it adds, and the
# final stage reports on that extraction, one mode and corner a session, both with the constraints as
# OpenROAD resolves them (flow/signoff_constraints.tcl)
HOLD_MARGIN := 9
ROUTE_HOLD_MARGIN := 6
# the hold aims at the partitions' inputs keep the same 1 ps there in place of their allowance
ROUTE_PORT_HOLD_ALLOWANCE := 1
SIGNOFF_RC_FILES := flow/signoff_parasitics.tcl flow/eco_parasitics.tcl tools/timing.tcl
ROUTE_SCRIPT := detail_route_top
ROUTE_SCRIPT_FILES = $(TIMED_STAGE) $(PORT_HOLD_FILES) $(SIGNOFF_RC_FILES) flow/route_repair_top.tcl flow/eco_timing.tcl \
  flow/signoff_constraints.tcl flow/eco_constraints.tcl
ROUTE_SCRIPT_SETTINGS = $(ROUTE_SCRIPT) $(CLOCK_TAP_PORT_BOUND) $(CLOCK_TAP_DRIVER_BOUND) $(OPENROAD_EXE) $(ROUTE_HOLD_MARGIN) $(ROUTE_PORT_HOLD_ALLOWANCE) $(SETUP_MARGIN) $(HOLD_CELLS) $(PORT_HOLD_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT)
FINAL_SCRIPT := final_top
FINAL_SCRIPT_FILES := flow/final.tcl $(SIGNOFF_RC_FILES) flow/final_timing_top.tcl flow/eco_timing.tcl flow/signoff_constraints.tcl \
  flow/eco_constraints.tcl
FINAL_SCRIPT_SETTINGS = $(FINAL_SCRIPT) $(OPENROAD_EXE)
else ifeq ($(TOP_CLOCK),tree)
# detailed routing takes up to 4 ps of hold from what repair left at global route, sign-off reads
# the top's hold up to 5 ps worse than its final report, and the unit keeps 5 ps
HOLD_MARGIN := 12
# at global route, port registers more than 10 ps ahead of the mean, and partition clock pins more
# than 5 ps ahead of the latest one, get a clock delay buffer ahead of their clock pins, in the
# flavor that brings them nearest. A port register
# more than 10 ps after the mean that hangs on a tree buffer behind a clock gate is moved onto the
# gate. The routed layout moves port registers by up to 5 ps against the mean of this estimate,
# which the 20 ps target must hold (specification, Clock distribution).
PORT_CLOCK_DELAY := $(CLOCK_DELAY_CELLS)
CLOCK_INSERTION :=
CLOCK_INSERTION_CELLS :=
PORT_CLOCK_EARLY := 10
PORT_CLOCK_LATE := 10
PARTITION_CLOCK_EARLY := 5
REPAIR_CONTEXTS :=
# the top's clock gates keep a leaf buffer each, since the port registers are brought to the mean by
# moving them between a gate and its buffer (above)
CTS_LEAF_GATE_LOADS := 0
else
$(error TOP_CLOCK is tree or trunk, not $(TOP_CLOCK))
endif
CTS_MAX_SKEW := 25
CTS_MAX_SLEW := 55
SETUP_MARGIN := 0

# routing
# the clock's arms run 225 um from the pin, on the upper layers that the tree was estimated on
CLOCK_ROUTING_LAYERS := M5-M7
# the top's rows hold a quarter of its core, so global routing keeps only 10% of the tracks in hand
ROUTING_ADJUSTMENT := 0.10

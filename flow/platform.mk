PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours
# the first flavour gives the flops, clock buffers, taps and tie cells
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT

define corner_libs
$(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
endef

SLOW_LIBS := $(strip $(call corner_libs,SS))
FAST_LIBS := $(strip $(call corner_libs,FF))
TYPICAL_LIBS := $(strip $(call corner_libs,TT))

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_SCRIPT := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# memories
# the memory views are typical only, so the constraints derate them by 10%
SRAM_1P := fakeram_256x64
SRAM_2P := fakeregfile_128x64
SRAM_LEFS := $(LEF_DIR)/$(SRAM_1P).lef $(LEF_DIR)/$(SRAM_2P).lef
SRAM_LIBS := $(LIB_DIR)/$(SRAM_1P).lib $(LIB_DIR)/$(SRAM_2P).lib

# cells that synthesis and repair leave alone
# DFFHQx4 has no scan twin, the xp and x1p cells are the platform's delay and weak cells,
# and the flops with a set or clear have no scan twin either
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL DFFLQ* DFFASRHQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL DHL* DLL*
CLOCK_GATE := ICGx1_ASAP7_75t_R

SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L

# taps
# the kit wants every cell within 30 um of a tap along its wells
TAP_DISTANCE := 25
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L

# clock tree cells, of the first flavour
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# leaf clock gates
# a clock gate drives its own registers where they are flops alone, at most this many, within this
# many um (half perimeter); a gate whose edge at SS is then slower than CTS_MAX_SLEW takes the next
# of these cells
CTS_LEAF_GATE_LOADS := 8
CTS_LEAF_GATE_SPAN := 15
CTS_LEAF_GATE_CELLS := ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
# hold repair may take the platform's delay cells, which the weak-cell pattern of DONT_USE bars elsewhere
HOLD_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)
# clock delay buffers, one cell in three flavors, slowest first; they add about 20, 11 and 7 ps at SS
CLOCK_DELAY_CELLS := BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL

# row fill
# each flavour has its own implant, so a gap takes the fillers of its neighbours' flavour; decaps are left
# out, since after routing their M1 can break spacing to the wires
FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# spare cells
# one group holds every kind that a late fix needs, as role:cell:count, and stands within
# SPARE_RADIUS um of every row point, which leaves 2 um of the 25 um bound to the spread of its cells
# (specification, Spare cells)
SPARE_CELLS := inv:INVx1_ASAP7_75t_L:2 nand2:NAND2xp5_ASAP7_75t_L:1 nor2:NOR2xp33_ASAP7_75t_L:1 \
  aoi21:AOI21xp5_ASAP7_75t_L:1 oai21:OAI21xp5_ASAP7_75t_L:1 ao22:AO22x1_ASAP7_75t_L:1 sdfh:SDFHx1_ASAP7_75t_L:1 \
  tiehi:TIEHIx1_ASAP7_75t_L:1 tielo:TIELOx1_ASAP7_75t_L:1
SPARE_RADIUS := 23
SPARE_GROUPS ?=

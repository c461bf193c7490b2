# Layout flow settings, by stage

# Levels: the lane is hardened once and placed six times in the top
export LEVEL ?= top
export PLATFORM = asap7
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 8
export SDC_DIR = constraints
export SITE = asap7sc7p5t
export VT_FLAVOURS = L R
# A late change on the top may also take SLVT cells (at most 25% of the cells, by the specification): a swap of
# flavour keeps a cell's footprint, place and wires, so it adds or moves nothing.
export ECO_VT_FLAVOURS = L R SL
# Views and flat timing of the revision with late changes (REVISION=eco) read them as well.
ifeq ($(REVISION),eco)
VT_FLAVOURS = $(ECO_VT_FLAVOURS)
endif
export LANE_BUILD_DIR = build/lane
export TOP_BUILD_DIR = build/top

ALL_RTL = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out rtl/%_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LANE_RTL = rtl/lane.sv rtl/lane_cordic.sv rtl/lane_formation.sv rtl/lane_mac.sv rtl/lane_params.sv \
  rtl/cal_table_ram.sv rtl/snapshot_ram.sv rtl/steering_ram.sv
ifeq ($(LEVEL),lane)
export DESIGN = lane
export CLOCK_PORTS = clk in_clk
# The lane's reset comes from the top's synchronizer, active high
export EQUIV_RESET = {rst: 1}
export BUILD_DIR ?= $(LANE_BUILD_DIR)
export RTL_FILES = $(ALL_RTL)
export FLOW_SDC = constraints/lane_flow.sdc
export VIEWS_SDC = constraints/lane_views.sdc
export BLOCK_LEFS =
export BLOCK_LIBS_SLOW =
export BLOCK_LIBS_FAST =
export BLOCK_LIBS_TYPICAL =
else
export DESIGN = aoa_estimator
export CLOCK_PORTS = core_clk in_clk
export EQUIV_RESET =
export BUILD_DIR ?= $(TOP_BUILD_DIR)
export RTL_FILES = $(filter-out $(LANE_RTL),$(ALL_RTL))
export FLOW_SDC = constraints/flow.sdc
export BLOCK_LEFS = $(LANE_BUILD_DIR)/lane.lef
export BLOCK_LIBS_SLOW = $(LANE_BUILD_DIR)/lane_slow.lib
export BLOCK_LIBS_FAST = $(LANE_BUILD_DIR)/lane_fast.lib
export BLOCK_LIBS_TYPICAL = $(LANE_BUILD_DIR)/lane_typical.lib
endif

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export TYPICAL_LIB_FILES = $(call corner_libs,TT)
export MEMORY_MASTERS = fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
export MACRO_LIBS = $(foreach memory,$(MEMORY_MASTERS),$(LIB_DIR)/$(memory).lib)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(foreach memory,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lef/$(memory).lef)
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# Synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH in the layout.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# Floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN = 2.16
# width and height of the core in um, frozen at RTL freeze (the specification derives them)
export CORE_SIZE = 326.322 251.100
# core of a lane inside its outline, in um (four rows)
export LANE_MARGIN = 1.08

# Macros
export SPINE_HEIGHT = 36
export PIN_CHANNEL_MIN = 8
export PIN_CHANNEL_MAX = 10
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export ROW_MIN_WIDTH = 14

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
# M7 straps of each rail every 3 um, VDD and VSS 1.5 um apart; the SoC's M8 straps of each rail every 20 um
export GRID_STRAP_PITCH = 3
export SOC_STRAP_PITCH = 20

# Taps
export TAPCELL_MASTER = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25

# Scan
# Sixteen chains at the top: chain 0 on in_clk, chains 1 to 12 each run through one of the two chains of a lane
# and on through flops of the spine, and chains 13 to 15 hold spine flops alone.
export SCAN_CHAINS = 16
export SCAN_IN_CLK_CHAINS = 1
export LANE_SCAN_CHAINS = 2

# Placement
export PLACE_DENSITY = 0.70
# The top's solver microprogram gets a region of its own at the east end of the spine, its cells padded by a
# site each side, and the spine's cells are kept sparse along the lanes' edges during global placement. The
# region's vertical layers are its tightest place: at 0.55 the global route overflowed there and in all by 20
# tracks, at 0.50 by 4 (one in the region), and at 0.45 by 26, since the rest of the spine then packs tighter
# (run r22).
export MICROPROGRAM_PADDING = 1
export MICROPROGRAM_UTILIZATION = 0.50
export LANE_EDGE_WIDTH = 6.48
export LANE_EDGE_DENSITY = 40
# Longest wire that placement's repair leaves unbuffered, in um. No limit asks for one. At the top the cut at
# 100 um took some 330 buffers, which the slew and load repair does not need there, so it has none. In the lane
# it takes about ten, and setup at global route was better with them.
ifeq ($(LEVEL),lane)
export MAX_WIRE_LENGTH = 100
else
export MAX_WIRE_LENGTH = 0
endif
# The lane routes up to M6, under the top's M7 straps and wires.
export MIN_ROUTING_LAYER = M2
ifeq ($(LEVEL),lane)
export MAX_ROUTING_LAYER = M6
else
export MAX_ROUTING_LAYER = M7
endif

# Spare cells for the late changes, after global placement and before the stitch: one group is the list
# below, placed at the middle of each unit's cells (unit and groups). The specification's Late changes section
# derives the counts from the two changes' own cells.
export TIE_LOW_CELL = TIELOx1_ASAP7_75t_L
# Loads of a shared tie cell, at most, and their reach from the first of them in um (flow/tie_share.tcl)
export TIE_SHARE_LOADS = 8
export TIE_SHARE_DISTANCE = 20
export SPARE_GROUP = SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L \
  XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
ifeq ($(LEVEL),lane)
export SPARE_UNITS = u_mac 6
else
export SPARE_UNITS = u_solver 8 u_angle_update 4 u_order_test 6 u_sequencer.u_config 3
endif

# Clock tree
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_LEAF_BUFFER = BUFx4_ASAP7_75t_L
# Lane leaves take up to 30 registers. That keeps the clock slew at its registers far under sign-off's 60 ps
# at TT (24 ps with 20) and needs half the leaf buffers. At the top 30 saved few buffers and cost setup slack.
ifeq ($(LEVEL),lane)
export CTS_CLUSTER_SIZE = 30
else
export CTS_CLUSTER_SIZE = 20
endif
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW = 30
# Clock nets with the tree's non-default rule (double width and spacing): the lane keeps the tool's default, half
# of the levels. At the top only the roots keep it: the 121 gates' small trees took double spacing in the spine,
# and the solver's 64 register trees crossed its register file, where the global route overflowed by 25 tracks
# with the default and by 4 without it on those trees (run r19).
ifeq ($(LEVEL),lane)
export CTS_APPLY_NDR = half
else
export CTS_APPLY_NDR = root_only
endif
# Hold is repaired to a margin beyond the constraints' 8 ps of uncertainty: 5 ps at the top, because the flow's
# hold read within 1 ps of sign-off's (run r08), and 8 ps in the lane, whose hold reads a few ps worse in the
# flat timing of the whole block than alone.
ifeq ($(LEVEL),lane)
export HOLD_MARGIN = 8
else
export HOLD_MARGIN = 5
endif
# Hold repair can also pad ends that already meet the margin, against coupling and variation that sign-off's
# timing does not count. Neither level does: at the top that saved some 840 hold buffers (run r16); in the lane
# the margin of 8 ps in its place gave 153 fewer cells and 0.2 ps more hold than padding to 5 (run r19).
export HOLD_PADDING = 0

# Routing: capacity held back on each layer for the router's detours. The top holds back the platform's 25% on
# M2 and M4 and 20% on the other layers: its detailed router routed the spine clean where the global router
# had seen it overflow at more, and the lane keeps the values it was signed off with.
ifeq ($(LEVEL),lane)
export ROUTING_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2
else
export ROUTING_ADJUSTMENTS = M2 0.25 M3 0.2 M4 0.25 M5 0.2 M6 0.2 M7 0.2
endif
export ROUTE_ITERATIONS = 64

# Finish
export FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# IR drop of the top to the lanes' pins, at the typical corner's supply, against its share of the limit
export SUPPLY_VOLTS = 0.7
export TOP_IR_LIMIT = 2.0
export SOURCES = signoff/aoa_estimator.sources.toml
export LANE_REPORT = build/signoff/lane/report.json

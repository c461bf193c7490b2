# Layout flow settings, by stage

# Design and kit
export DESIGN = aoa_estimator
export PLATFORM = asap7
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR ?= build/flow
export THREADS ?= 8
export RTL_FILES = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out rtl/%_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_DIR = constraints
export FLOW_SDC = constraints/flow.sdc
export SITE = asap7sc7p5t
export VT_FLAVOURS = L R

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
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
# width and height of the core in um, set when the outline is frozen
export CORE_SIZE =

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
export GRID_STRAP_PITCH = 20
export SOC_STRAP_PITCH = 20

# Taps
export TAPCELL_MASTER = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25

# Scan
export SCAN_CHAINS = 16
export SCAN_IN_CLK_CHAINS = 1

# Placement
export PLACE_DENSITY = 0.70
export MAX_WIRE_LENGTH = 100
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Spare cells: one group is the list below, placed at the middle of each unit's cells (unit and groups)
export TIE_LOW_CELL = TIELOx1_ASAP7_75t_L
export SPARE_GROUP = SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
export SPARE_UNITS = u_solver 4 u_lane0 2 u_lane1 2 u_lane2 2 u_lane3 2 u_lane4 2 u_lane5 2

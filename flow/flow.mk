# Layout flow through placement, run from the project's root: make -f flow/flow.mk place

include flow/config.mk
include tools/tools.mk

export SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export SYNTH_STAGES = $(BUILD_DIR)/synth_stages
LOGS = $(BUILD_DIR)/logs
SDC_FILES = $(wildcard constraints/*.sdc)
STAGE_SCRIPTS = flow/common.tcl flow/config.mk

.PHONY: synth floorplan place check-floorplan equiv picture clean-flow

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/6_scan.odb
place: $(BUILD_DIR)/10_place.odb

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/config.mk
	mkdir -p $(LOGS)
	$(SYNTH_COMMAND) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	python3 flow/count_cells.py $(SYNTH_NETLIST) > $(BUILD_DIR)/cells_by_unit.txt

# One stage a session: STAGE_RULE(output, input, script)
define STAGE_RULE
$(BUILD_DIR)/$(1).odb: $(2) flow/$(3).tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	mkdir -p $(LOGS)
	$(LAYOUT_COMMAND) flow/$(3).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call STAGE_RULE,1_floorplan,$(SYNTH_NETLIST) flow/tracks.tcl,floorplan))
$(eval $(call STAGE_RULE,2_macros,$(BUILD_DIR)/1_floorplan.odb,macros))
$(eval $(call STAGE_RULE,3_pins,$(BUILD_DIR)/2_macros.odb,pins))
$(eval $(call STAGE_RULE,4_grid,$(BUILD_DIR)/3_pins.odb,grid))
$(eval $(call STAGE_RULE,5_taps,$(BUILD_DIR)/4_grid.odb,taps))
$(eval $(call STAGE_RULE,6_scan,$(BUILD_DIR)/5_taps.odb,scan_swap))
$(eval $(call STAGE_RULE,7_global,$(BUILD_DIR)/6_scan.odb,global_place))
$(eval $(call STAGE_RULE,8_stitch,$(BUILD_DIR)/7_global.odb,scan_stitch))
$(eval $(call STAGE_RULE,9_spares,$(BUILD_DIR)/8_stitch.odb,spares))
$(eval $(call STAGE_RULE,10_place,$(BUILD_DIR)/9_spares.odb,detail_place))

check-floorplan: $(BUILD_DIR)/10_place.odb
	python3 flow/check_floorplan.py $(BUILD_DIR)/10_place.def

clean-flow:
	rm -rf $(BUILD_DIR)

OPENROAD ?= openroad
PICTURE_WIDTH ?= 1600
picture: $(BUILD_DIR)/layout.png
$(BUILD_DIR)/layout.png: $(BUILD_DIR)/10_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/10_place.def PICTURE=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)

equiv: $(BUILD_DIR)/10_place.odb
	$(EQUIV_COMMAND) $(BUILD_DIR)/10_place.v

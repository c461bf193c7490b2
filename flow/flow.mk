# Layout flow of one level, run from the project's root: make -f flow/flow.mk LEVEL=lane final

include flow/config.mk
include tools/tools.mk

export SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export SYNTH_STAGES = $(BUILD_DIR)/synth_stages
# how synthesis built its operators, which a late change's synthesis follows
export SYNTH_CHOICES = $(BUILD_DIR)/synth_choices.txt
LOGS = $(BUILD_DIR)/logs
SDC_FILES = $(wildcard constraints/*.sdc)
STAGE_SCRIPTS = flow/common.tcl flow/config.mk $(LAYOUT_SETTINGS_SCRIPT)

# Stages whose script differs between the levels
ifeq ($(LEVEL),lane)
MACROS_SCRIPT = lane_macros
PINS_SCRIPT = lane_pins
GRID_SCRIPT = lane_grid
else
MACROS_SCRIPT = macros
PINS_SCRIPT = pins
GRID_SCRIPT = grid
endif

.PHONY: synth floorplan place cts route final views check-floorplan equiv picture top-ir flat-timing clean-flow

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/6_scan.odb
place: $(BUILD_DIR)/10_place.odb
cts: $(BUILD_DIR)/11_cts.odb
route: $(BUILD_DIR)/13_route.odb
final: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN)_slow.lib $(BUILD_DIR)/$(DESIGN)_fast.lib \
  $(BUILD_DIR)/$(DESIGN)_typical.lib

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(BLOCK_LIBS_SLOW) tools/synth.tcl flow/config.mk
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
$(eval $(call STAGE_RULE,2_macros,$(BUILD_DIR)/1_floorplan.odb,$(MACROS_SCRIPT)))
$(eval $(call STAGE_RULE,3_pins,$(BUILD_DIR)/2_macros.odb,$(PINS_SCRIPT)))
$(eval $(call STAGE_RULE,4_grid,$(BUILD_DIR)/3_pins.odb,$(GRID_SCRIPT)))
$(eval $(call STAGE_RULE,5_taps,$(BUILD_DIR)/4_grid.odb,taps))
$(eval $(call STAGE_RULE,6_scan,$(BUILD_DIR)/5_taps.odb,scan_swap))
$(eval $(call STAGE_RULE,7_global,$(BUILD_DIR)/6_scan.odb,global_place))
$(eval $(call STAGE_RULE,8_spares,$(BUILD_DIR)/7_global.odb,spares))
$(eval $(call STAGE_RULE,9_stitch,$(BUILD_DIR)/8_spares.odb,scan_stitch))
$(eval $(call STAGE_RULE,10_place,$(BUILD_DIR)/9_stitch.odb,detail_place))
$(eval $(call STAGE_RULE,11_cts,$(BUILD_DIR)/10_place.odb,clock_tree))
$(eval $(call STAGE_RULE,12_groute,$(BUILD_DIR)/11_cts.odb,global_route))
$(eval $(call STAGE_RULE,13_route,$(BUILD_DIR)/12_groute.odb,detail_route))
$(eval $(call STAGE_RULE,14_eco,$(BUILD_DIR)/13_route.odb,route_eco))
$(eval $(call STAGE_RULE,15_final,$(BUILD_DIR)/14_eco.odb,finish))

# Pin places frozen with the outline
$(BUILD_DIR)/3_pins.odb: flow/$(LEVEL)_pin_places.tcl

# Tie cells shared ahead of the placement's repair
$(BUILD_DIR)/10_place.odb: flow/tie_share.tcl

# Stages that source commands kept in the tool layer
$(BUILD_DIR)/11_cts.odb $(BUILD_DIR)/12_groute.odb: $(HOLD_REPAIR_SCRIPT)
$(BUILD_DIR)/13_route.odb: $(WIRING_CHECK_SCRIPT)
$(BUILD_DIR)/14_eco.odb: $(ROUTED_REPAIR_SCRIPT) $(TIMING_EXTRACTION_SCRIPT)
$(BUILD_DIR)/15_final.odb: $(TIMING_EXTRACTION_SCRIPT)

$(BUILD_DIR)/final.def: $(BUILD_DIR)/15_final.odb
	test -s $@ && touch $@

# The layout's stream: the routed DEF with the cells' and blocks' own streams (KLayout)
BLOCK_GDS = $(if $(filter top,$(LEVEL)),$(LANE_BUILD_DIR)/final.gds)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/stream.py $(BLOCK_GDS)
	STREAM_DEF=$(BUILD_DIR)/final.def STREAM_GDS=$@ STREAM_BLOCKS="$(BLOCK_GDS)" \
	  $(KLAYOUT) -zz -r flow/stream.py > $(LOGS)/stream.log 2>&1 || (tail -20 $(LOGS)/stream.log; exit 1)

# Abstract and timing views of a hardened level, one corner a session
$(BUILD_DIR)/$(DESIGN).lef: $(BUILD_DIR)/15_final.odb flow/views.tcl
	VIEW=lef $(LAYOUT_COMMAND) flow/views.tcl > $(LOGS)/view_lef.log 2>&1 || (tail -20 $(LOGS)/view_lef.log; exit 1)
$(BUILD_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/15_final.odb flow/views.tcl
	VIEW=$* $(LAYOUT_COMMAND) flow/views.tcl > $(LOGS)/view_$*.log 2>&1 || (tail -20 $(LOGS)/view_$*.log; exit 1)

check-floorplan: $(BUILD_DIR)/10_place.odb
	python3 flow/check_floorplan.py --level $(LEVEL) $(BUILD_DIR)/10_place.def

clean-flow:
	rm -rf $(BUILD_DIR)

KLAYOUT ?= klayout

# README picture of the level, drawn from its routed DEF (the top's also from the lane's)
PICTURE_WIDTH ?= 1200
PICTURE_DIR ?= doc
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE = $(PICTURE_DIR)/$(if $(filter lane,$(LEVEL)),lane_layout,layout).png
PICTURE_BLOCK_DEF = $(if $(filter top,$(LEVEL)),$(LANE_BUILD_DIR)/final.def)
picture: $(PICTURE)
$(PICTURE): $(BUILD_DIR)/final.def $(PICTURE_BLOCK_DEF) flow/picture.py
	mkdir -p $(PICTURE_DIR) $(LOGS)
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_BLOCK_DEF=$(PICTURE_BLOCK_DEF) PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(PICTURE_PYTHON) flow/picture.py > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)
	tail -1 $(LOGS)/picture.log

equiv: $(BUILD_DIR)/15_final.odb
	$(EQUIV_COMMAND) $(BUILD_DIR)/final.v

# The top's IR drop to the lanes' pins, with each lane at its own measured power
top-ir: $(BUILD_DIR)/15_final.odb
	$(LAYOUT_COMMAND) flow/top_ir.tcl > $(LOGS)/top_ir.log 2>&1 || (tail -20 $(LOGS)/top_ir.log; exit 1)
	grep "IR drop of" $(LOGS)/top_ir.log

# Flat timing of the top with its lanes, from both levels' sign-off runs, one mode and corner a session
FLAT_OUT ?= build/flat
FLAT_TOP_SIGNOFF ?= build/signoff/aoa_estimator
FLAT_LANE_SIGNOFF ?= build/signoff/lane
# A session passes only with its exit status 0 and both its setup and hold lines in the log.
flat-timing:
	mkdir -p $(FLAT_OUT)
	for mode in func shift; do for corner in SS FF; do \
	  log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) \
	  LANE_SIGNOFF=$(FLAT_LANE_SIGNOFF) $(LAYOUT_COMMAND) flow/flat_timing.tcl > $$log 2>&1 \
	  || { tail -5 $$log; echo "flat timing: FAIL in $$mode at $$corner, log $$log"; exit 1; }; \
	  grep "^flat " $$log; \
	  test $$(grep -c -E "^flat $$mode $$corner (setup|hold): worst slack -?[0-9]" $$log) -eq 2 \
	  || { echo "flat timing: FAIL, no setup and hold result in $$log"; exit 1; }; \
	done; done
	@echo "flat timing: PASS in func and shift at SS and FF"

# Congestion map of the global route, a panel a routing layer, drawn with KLayout's Python
.PHONY: congestion-map
CONGESTION_MAP = $(BUILD_DIR)/congestion_map.png
congestion-map: $(CONGESTION_MAP)
$(BUILD_DIR)/congestion_map.txt: $(BUILD_DIR)/12_groute.odb flow/congestion_map.tcl $(STAGE_SCRIPTS)
	$(LAYOUT_COMMAND) flow/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1 \
	  || (tail -20 $(LOGS)/congestion_map.log; exit 1)
$(CONGESTION_MAP): $(BUILD_DIR)/congestion_map.txt flow/congestion_map.py
	CONGESTION_DUMP=$< CONGESTION_REPORT=$(BUILD_DIR)/congestion.rpt \
	  CONGESTION_REPAIRED_REPORT=$(BUILD_DIR)/congestion_repaired.rpt CONGESTION_MAP=$@ \
	  $(PICTURE_PYTHON) flow/congestion_map.py

# Hand-off views of the whole estimator from both levels' final layouts, one view, corner or mode a session.
# The parasitics are sign-off's own extraction of each level, and the timing models and constraints are
# written with the top's. The views are then checked against the signed-off block: each timing model against
# the top timed as sign-off times it, and the handed-off netlist, parasitics and constraints by a flat timing
# run in each mode at the slow and fast corners.
ifneq ($(LEVEL),lane)
export HANDOFF_DIR ?= build/handoff/base
# final stage of the top: the base's, or a late change's (16_eco2)
export HANDOFF_TOP_STAGE ?= 15_final
# sign-off's results of both levels: the base's, or the revision's
HANDOFF_TOP_SIGNOFF ?= build/signoff/aoa_estimator
HANDOFF_LANE_SIGNOFF ?= build/signoff/lane
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
# the checks' own tables, apart from the views
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_TOP = $(TOP_BUILD_DIR)/$(HANDOFF_TOP_STAGE).odb flow/handoff.tcl flow/common.tcl
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/aoa_estimator,.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/aoa_estimator_$(corner).lib \
    $(HANDOFF_DIR)/aoa_estimator_$(corner).spef $(HANDOFF_DIR)/lane_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/aoa_estimator_$(mode).sdc)
HANDOFF_REFERENCES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/reference_$(corner).tsv)
HANDOFF_TIMING = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_CHECKS)/timing_$(mode)_$(corner).txt))
# Input slew (ps) and output load (fF) at which each model is read against the timed top
REFERENCE_SLEW = 40
REFERENCE_LOAD = 10
REFERENCE_SDC = constraints/views.sdc

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REFERENCES) $(HANDOFF_TIMING)
	python3 flow/check_handoff.py $(HANDOFF_DIR) $(TOP_BUILD_DIR)/final.def $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_LANE_SIGNOFF)
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  python3 flow/compare_liberty.py $(HANDOFF_DIR)/aoa_estimator_$$corner.lib $(HANDOFF_CHECKS)/reference_$$corner.tsv \
	  || status=1; done; exit $$status
	cat $(HANDOFF_TIMING)

$(HANDOFF_DIR)/aoa_estimator.gds: $(TOP_BUILD_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The netlist holds the lane's module ahead of the top's, so that the six instances link.
$(HANDOFF_DIR)/aoa_estimator.v: $(LANE_BUILD_DIR)/final.v $(TOP_BUILD_DIR)/final.v
	mkdir -p $(HANDOFF_DIR)
	cat $^ > $@

$(HANDOFF_DIR)/aoa_estimator.lef: $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=lef $(LAYOUT_COMMAND) flow/handoff.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/lef.log; exit 1)

# Constraints of each mode, resolved at the slow corner
$(HANDOFF_DIR)/aoa_estimator_%.sdc: $(HANDOFF_TOP) $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef constraints/%.sdc \
  constraints/aoa_estimator.sdc $(BLOCK_LIBS_SLOW)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=mode HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
	  $(LAYOUT_COMMAND) flow/handoff.tcl > $(HANDOFF_LOGS)/mode_$*.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/mode_$*.log; exit 1)

# Timing model, parasitics and the timed top's port figures of one corner. The kit's extraction has one RC
# corner, which sign-off writes under each corner's name.
SIGNOFF_CORNER_slow = SS
SIGNOFF_CORNER_typical = TT
SIGNOFF_CORNER_fast = FF
define HANDOFF_CORNER_RULES
$(HANDOFF_DIR)/aoa_estimator_$(1).lib: $(HANDOFF_TOP) $(HANDOFF_TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
  $(LANE_BUILD_DIR)/lane_$(1).lib constraints/views.sdc constraints/aoa_estimator.sdc
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=corner HANDOFF_CORNER=$(1) HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
	  $(LAYOUT_COMMAND) flow/handoff.tcl > $(HANDOFF_LOGS)/corner_$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/corner_$(1).log; exit 1)
$(HANDOFF_DIR)/aoa_estimator_$(1).spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef
	mkdir -p $(HANDOFF_DIR)
	cp $$< $$@
$(HANDOFF_DIR)/lane_$(1).spef: $(HANDOFF_LANE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef
	mkdir -p $(HANDOFF_DIR)
	cp $$< $$@
$(HANDOFF_CHECKS)/reference_$(1).tsv: $(HANDOFF_TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
  $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(LANE_BUILD_DIR)/lane_$(1).lib flow/liberty_reference.tcl \
  $(REFERENCE_SDC) constraints/aoa_estimator.sdc
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECKS)
	REFERENCE_CORNER=$(1) REFERENCE_SLEW=$(REFERENCE_SLEW) REFERENCE_LOAD=$(REFERENCE_LOAD) REFERENCE_TABLE=$$@.part \
	  REFERENCE_SDC=$(REFERENCE_SDC) REFERENCE_NETLIST=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	  REFERENCE_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
	  $(LAYOUT_COMMAND) flow/liberty_reference.tcl > $(HANDOFF_LOGS)/reference_$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/reference_$(1).log; exit 1)
	mv $$@.part $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_CORNER_RULES,$(corner))))

# The handed-off netlist, parasitics and constraints timed flat, in one mode at one corner
define HANDOFF_TIMING_RULE
$(HANDOFF_CHECKS)/timing_$(1)_$(2).txt: $(HANDOFF_DIR)/aoa_estimator.v $(HANDOFF_DIR)/aoa_estimator_$(1).sdc \
  $(HANDOFF_DIR)/aoa_estimator_$(2).spef $(HANDOFF_DIR)/lane_$(2).spef flow/handoff_timing.tcl
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECKS)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(LAYOUT_COMMAND) flow/handoff_timing.tcl \
	  > $(HANDOFF_LOGS)/timing_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/timing_$(1)_$(2).log; exit 1)
	grep "^handoff " $(HANDOFF_LOGS)/timing_$(1)_$(2).log > $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(eval $(call HANDOFF_TIMING_RULE,$(mode),$(corner)))))
endif

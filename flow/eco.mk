# A late change on a routed base, run from the project's root: make -f flow/eco.mk ECO=eco1 eco
# The patched RTL is synthesized in a copy of the tree, and the base's database is never written.

include flow/config.mk
include tools/tools.mk

ECO ?= eco1
# ECO 2 goes on the ECO 1 revision, so its copy takes both patches in turn
ifeq ($(ECO),eco2)
ECO_PATCHES = eco/eco1.patch eco/eco2.patch
else
ECO_PATCHES = eco/$(ECO).patch
endif
export ECO
export ECO_BASE_DIR ?= $(TOP_BUILD_DIR)
export ECO_BASE_STAGE ?= 15_final
ECO_TREE ?= build/$(ECO)_tree
export BUILD_DIR = build/$(ECO)
export SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export ECO_NETLIST = $(BUILD_DIR)/eco_netlist.v
# Cells that a change may add or move, from the specification's Late changes section
export ECO_CELL_BOUND ?= 400
# New tie cells within this many um of a tie of the same kind share it, up to this many pins a tie
export ECO_TIE_SHARE ?= 10
export ECO_TIE_LOADS ?= 8
# New gates take a free cell of their function (removed from the base, or a spare) within this many um
export ECO_REUSE_DISTANCE ?= 20
# Registers whose new readers stand far from them, each copied on a spare flop near those readers
ifeq ($(ECO),eco1)
export ECO_COPY_REGISTERS ?= u_solver.context_id$$_DFFE_PP_
else
export ECO_COPY_REGISTERS ?=
endif
# Repair of the change's own cells, before and after routing (1), or none (0)
export ECO_REPAIR ?= 1
# Setup slack in ps that the repair on estimated wires aims for, as the routed wires will take some
export ECO_SETUP_MARGIN ?= 40
LOGS = $(BUILD_DIR)/logs

.PHONY: eco eco-synth
eco: $(BUILD_DIR)/final.def
eco-synth: $(SYNTH_NETLIST)

# Patched copy of the committed tree, synthesized by its own flow against the base's lane views
$(SYNTH_NETLIST): $(ECO_PATCHES) $(RTL_FILES) tools/synth.tcl flow/config.mk
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE) $(LOGS)
	git archive HEAD | tar -x -C $(ECO_TREE)
	for patch_file in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 < $$patch_file || exit 1; done > $(LOGS)/patch.log
	$(MAKE) -C $(ECO_TREE) -f flow/flow.mk LEVEL=top BUILD_DIR=$(abspath $(BUILD_DIR)) \
	  LANE_BUILD_DIR=$(abspath $(LANE_BUILD_DIR)) THREADS=$(THREADS) synth

# The change's netlist with the base's scan flops and chains
$(ECO_NETLIST): $(SYNTH_NETLIST) $(ECO_BASE_DIR)/final.v $(ECO_BASE_DIR)/scan_chains.txt flow/eco_scan.tcl \
  flow/common.tcl
	$(LAYOUT_COMMAND) flow/eco_scan.tcl > $(LOGS)/eco_scan.log 2>&1 || (tail -20 $(LOGS)/eco_scan.log; exit 1)

$(BUILD_DIR)/16_$(ECO).odb: $(ECO_NETLIST) $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).odb flow/eco_change.tcl \
  $(ECO_NETLIST_SCRIPT) $(WIRING_CHECK_SCRIPT) $(ECO_ROUTED_REPAIR_SCRIPT) $(TIMING_EXTRACTION_SCRIPT) flow/common.tcl
	$(LAYOUT_COMMAND) flow/eco_change.tcl > $(LOGS)/16_$(ECO).log 2>&1 || (tail -20 $(LOGS)/16_$(ECO).log; exit 1)

$(BUILD_DIR)/final.def: $(BUILD_DIR)/16_$(ECO).odb
	test -s $@ && touch $@

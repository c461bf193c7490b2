# A late change on a routed base, run from the project's root: make -f flow/eco.mk ECO=eco1 eco
# The patched RTL is synthesized in a copy of the tree, and the base's database is never written.

include flow/config.mk
include tools/tools.mk

ECO ?= eco1
ECO_PATCH = eco/$(ECO).patch
export ECO
export ECO_BASE_DIR ?= $(TOP_BUILD_DIR)
export ECO_BASE_STAGE ?= 15_final
ECO_TREE ?= build/$(ECO)_tree
export BUILD_DIR = build/$(ECO)
export SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export ECO_NETLIST = $(BUILD_DIR)/eco_netlist.v
# New tie cells within this many um of a tie of the same kind share it
export ECO_TIE_SHARE ?= 10
# Routed repair of the whole design after the change (1) or none (0)
export ECO_REPAIR ?= 1
LOGS = $(BUILD_DIR)/logs

.PHONY: eco eco-synth
eco: $(BUILD_DIR)/final.def
eco-synth: $(SYNTH_NETLIST)

# Patched copy of the committed tree, synthesized by its own flow against the base's lane views
$(SYNTH_NETLIST): $(ECO_PATCH) $(RTL_FILES) tools/synth.tcl flow/config.mk
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE) $(LOGS)
	git archive HEAD | tar -x -C $(ECO_TREE)
	patch -d $(ECO_TREE) -p1 < $(ECO_PATCH) > $(LOGS)/patch.log
	$(MAKE) -C $(ECO_TREE) -f flow/flow.mk LEVEL=top BUILD_DIR=$(abspath $(BUILD_DIR)) \
	  LANE_BUILD_DIR=$(abspath $(LANE_BUILD_DIR)) THREADS=$(THREADS) synth

# The change's netlist with the base's scan flops and chains
$(ECO_NETLIST): $(SYNTH_NETLIST) $(ECO_BASE_DIR)/final.v $(ECO_BASE_DIR)/scan_chains.txt flow/eco_scan.tcl \
  flow/common.tcl
	$(LAYOUT_COMMAND) flow/eco_scan.tcl > $(LOGS)/eco_scan.log 2>&1 || (tail -20 $(LOGS)/eco_scan.log; exit 1)

$(BUILD_DIR)/16_$(ECO).odb: $(ECO_NETLIST) $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).odb flow/eco_change.tcl \
  $(ECO_NETLIST_SCRIPT) $(WIRING_CHECK_SCRIPT) $(ROUTED_REPAIR_SCRIPT) $(TIMING_EXTRACTION_SCRIPT) flow/common.tcl
	$(LAYOUT_COMMAND) flow/eco_change.tcl > $(LOGS)/16_$(ECO).log 2>&1 || (tail -20 $(LOGS)/16_$(ECO).log; exit 1)

$(BUILD_DIR)/final.def: $(BUILD_DIR)/16_$(ECO).odb
	test -s $@ && touch $@

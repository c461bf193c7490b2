# A late change on a routed base, run from the project's root:
#   make -f flow/eco.mk ECO=eco1                  ECO 1 on the base's top
#   make -f flow/eco.mk ECO=eco2 ECO_LEVEL=lane   ECO 2 on the base's lane, with the lane's views
#   make -f flow/eco.mk ECO=eco2                  ECO 2 on the ECO 1 top, which then holds the changed lanes
# The patched RTL is synthesized in a copy of the tree, and the base's databases are never written.

ECO ?= eco1
ECO_LEVEL ?= top
export LEVEL = $(ECO_LEVEL)

include flow/config.mk
include tools/tools.mk

# Synthesis maps to the base's flavours, so that its netlist follows the base's. The change stage then reads
# the SLVT cells as well, for its swaps of flavour on setup-critical paths, and fills beside them with SLVT
# fillers, since a filler takes its neighbours' implant. The lane takes them too since its clock gate's enable
# is a path that ECO 2 changes: with two flavours it ended 4 ps short at SS (run r19).
SYNTH_VT_FLAVOURS := $(VT_FLAVOURS)
VT_FLAVOURS = $(ECO_VT_FLAVOURS)

# ECO 2 goes on the ECO 1 revision, so its copy takes both patches in turn
ifeq ($(ECO),eco2)
ECO_PATCHES = eco/eco1.patch eco/eco2.patch
else
ECO_PATCHES = eco/$(ECO).patch
endif
export ECO
ifeq ($(ECO_LEVEL),lane)
export BUILD_DIR = build/$(ECO)_lane
export ECO_BASE_DIR ?= $(LANE_BUILD_DIR)
export ECO_BASE_STAGE ?= 15_final
else ifeq ($(ECO),eco2)
export BUILD_DIR = build/$(ECO)
export ECO_BASE_DIR ?= build/eco1
export ECO_BASE_STAGE ?= 16_eco1
# the top of ECO 2 holds the lanes that ECO 2 changed
export LANE_BUILD_DIR = build/eco2_lane
else
export BUILD_DIR = build/$(ECO)
export ECO_BASE_DIR ?= $(TOP_BUILD_DIR)
export ECO_BASE_STAGE ?= 15_final
endif
ECO_TREE ?= $(BUILD_DIR)_tree
# Synthesis builds the operators as the base level's own synthesis did, so that the netlists differ little
ECO_SYNTH_LIKE ?= $(ECO_BASE_DIR)/synth_choices.txt
export SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export SYNTH_STAGES = $(BUILD_DIR)/synth_stages
export ECO_NETLIST = $(BUILD_DIR)/eco_netlist.v
# The changed netlist spliced onto the base's: the base's gates wherever they still compute what the change
# needs, so that logic which synthesis only mapped anew is not copied into the layout (flow/eco_splice.py).
# A base that is itself a change gives its own splice.
export ECO_SPLICED_NETLIST = $(BUILD_DIR)/spliced.v
ifeq ($(ECO_BASE_STAGE),15_final)
ECO_BASE_NETLIST ?= $(ECO_BASE_DIR)/synth.v
else
ECO_BASE_NETLIST ?= $(ECO_BASE_DIR)/spliced.v
endif
# Cells that a change may add or move, from the specification's Late changes section
export ECO_CELL_BOUND ?= 400
# New tie cells within this many um of a tie of the same kind share it, up to this many pins a tie
export ECO_TIE_SHARE ?= 20
export ECO_TIE_LOADS ?= 8
# New gates take a free cell of their function (removed from the base, or a spare) within this many um
export ECO_REUSE_DISTANCE ?= 20
# ... when it drives at most this many pins
export ECO_REUSE_FANOUT ?= 4
# Registers whose new readers stand far from them, each copied on a spare flop near those readers (none)
export ECO_COPY_REGISTERS ?=
# Repair of the change's own cells, before and after routing (1), or none (0)
export ECO_REPAIR ?= 1
# Parasitics of that repair: the base's extraction where the change left the nets alone (extracted), or
# estimates from the placement on every net (placement). On the lane's change the estimates had put base
# paths 107 ps short and brought 13 hold buffers onto them, and the extraction brought 1 with a clean
# routed close. On ECO 1's top the extraction of the nets that the change rewired read 4.78 ns short before
# the repair and left 368 ps after it, so the top keeps the estimates (run r20).
ifeq ($(ECO_LEVEL),lane)
export ECO_REPAIR_PARASITICS ?= extracted
else
export ECO_REPAIR_PARASITICS ?= placement
endif
# Slew and load repair on estimated wires ahead of the setup repair (1), or none (0). In the lane its buffers
# only kept a margin for the wires, and a driver near its slew limit is sized up instead. At the top, ECO 1's
# netlist change drove 152 pins from one polarity inverter, which no size brings within the slew limit
# (650 ps against 320 ps at SS), so the top repairs slew and load first (run r21).
ifeq ($(ECO_LEVEL),lane)
export ECO_REPAIR_DESIGN ?= 0
else
export ECO_REPAIR_DESIGN ?= 1
endif
# A changed lane's outputs may arrive this many ps later than the base lane's, at most, since the top was
# closed against the base lane's views; the top leaves it empty. ECO 2 put a choice between two registers
# on the lane's acc_valid, on spare cells, which arrived 122 ps later, and the top's reduction clock gate, whose
# enable it feeds, then missed setup by 31.6 ps (run r22).
ifeq ($(ECO_LEVEL),lane)
export ECO_OUTPUT_TOLERANCE ?= 10
else
export ECO_OUTPUT_TOLERANCE ?=
endif
# Buffers in the setup repairs (1), for ends that sizing leaves short of the clock, or none (0). At the top, ECO
# 2's decode of its new register put a full adder's sum onto three loads 16 um away (188 ps of slew), and the
# top missed setup by 19.1 ps with sizing alone (run r22); buffers with the setup margin took 156 cells there,
# so they aim at the clock alone. The lane sizes only.
ifeq ($(ECO_LEVEL),lane)
export ECO_SETUP_BUFFERS ?= 0
export ECO_ROUTED_MOVES = size,swap,vt_swap
else
export ECO_SETUP_BUFFERS ?= 1
export ECO_ROUTED_MOVES = size,swap,vt_swap,buffer
endif
# the library's slew limit in ps, and the share of it in percent that sizing keeps free on estimated wires
export ECO_SLEW_LIMIT ?= 320
export ECO_SLEW_MARGIN ?= 25
# Setup slack in ps that the repair on estimated wires aims for, as the routed wires will take some
export ECO_SETUP_MARGIN ?= 40
# Setup slack in ps that the last swaps of flavour aim for on the routed, extracted layout, over every cell of
# the level (a swap adds or moves no cell); 0 leaves them out
export ECO_VT_MARGIN ?= 30
LOGS = $(BUILD_DIR)/logs
# the top's stream takes the lanes' own
BLOCK_GDS = $(if $(filter top,$(ECO_LEVEL)),$(LANE_BUILD_DIR)/final.gds)
BLOCK_VIEWS = $(if $(filter top,$(ECO_LEVEL)),$(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) $(BLOCK_LIBS_TYPICAL) $(BLOCK_LEFS))

.PHONY: eco eco-synth eco-views
eco: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds
eco-synth: $(SYNTH_NETLIST)
eco-views: $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN)_slow.lib $(BUILD_DIR)/$(DESIGN)_fast.lib \
  $(BUILD_DIR)/$(DESIGN)_typical.lib

# Patched copy of the committed tree, synthesized by its own flow (a top against the lane views it holds)
$(SYNTH_NETLIST): $(ECO_PATCHES) $(RTL_FILES) tools/synth.tcl flow/config.mk $(BLOCK_VIEWS) $(ECO_SYNTH_LIKE)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE) $(LOGS)
	git archive HEAD | tar -x -C $(ECO_TREE)
	for patch_file in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 < $$patch_file || exit 1; done > $(LOGS)/patch.log
	$(MAKE) -C $(ECO_TREE) -f flow/flow.mk LEVEL=$(ECO_LEVEL) BUILD_DIR=$(abspath $(BUILD_DIR)) \
	  VT_FLAVOURS="$(SYNTH_VT_FLAVOURS)" \
	  LANE_BUILD_DIR=$(abspath $(LANE_BUILD_DIR)) SYNTH_LIKE=$(abspath $(ECO_SYNTH_LIKE)) THREADS=$(THREADS) synth

# Pairs that stand on random values alone can be wrong where values are rare, so each splice is checked
# against the changed netlist register by register, and the cones of the compare points that differ then pair
# by function only where proved, until the splice is equal, in at most ECO_SPLICE_ROUNDS rounds.
ECO_SPLICE_ROUNDS ?= 8
$(ECO_SPLICED_NETLIST): $(SYNTH_NETLIST) $(ECO_BASE_NETLIST) flow/eco_splice.py $(SPLICE_CHECK_COMMAND)
	mkdir -p $(LOGS)
	rm -f $@ $(BUILD_DIR)/splice_strict.txt && touch $(BUILD_DIR)/splice_strict.txt
	for round in $$(seq $(ECO_SPLICE_ROUNDS)); do \
	  python3 flow/eco_splice.py --base $(ECO_BASE_NETLIST) --new $(SYNTH_NETLIST) \
	    $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIBS) $(BLOCK_LIBS_SLOW)) --strict $(BUILD_DIR)/splice_strict.txt \
	    --out $@.round --report $(BUILD_DIR)/splice.txt > $(LOGS)/splice.log 2>&1 || { tail -20 $(LOGS)/splice.log; exit 1; }; \
	  $(SPLICE_CHECK_COMMAND) $(SYNTH_NETLIST) $@.round $(BUILD_DIR)/splice_differs.txt >> $(LOGS)/splice_check.log 2>&1; \
	  status=$$?; \
	  echo "splice round $$round: check exit $$status" >> $(LOGS)/splice_check.log; \
	  if [ $$status -eq 0 ]; then mv $@.round $@; exit 0; fi; \
	  if [ $$status -ne 1 ]; then tail -5 $(LOGS)/splice_check.log; exit 1; fi; \
	  cat $(BUILD_DIR)/splice_differs.txt >> $(BUILD_DIR)/splice_strict.txt; \
	done; \
	echo "splice: still unlike the changed netlist after $(ECO_SPLICE_ROUNDS) rounds"; exit 1

# The change's netlist with the base's scan flops and chains
$(ECO_NETLIST): $(ECO_SPLICED_NETLIST) $(ECO_BASE_DIR)/final.v $(ECO_BASE_DIR)/scan_chains.txt flow/eco_scan.tcl \
  flow/common.tcl
	$(LAYOUT_COMMAND) flow/eco_scan.tcl > $(LOGS)/eco_scan.log 2>&1 || (tail -20 $(LOGS)/eco_scan.log; exit 1)

$(BUILD_DIR)/16_$(ECO).odb: $(ECO_NETLIST) $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).odb flow/eco_change.tcl flow/eco.mk \
  $(ECO_NETLIST_SCRIPT) $(WIRING_CHECK_SCRIPT) $(ECO_ROUTED_REPAIR_SCRIPT) $(TIMING_EXTRACTION_SCRIPT) flow/common.tcl \
  $(BLOCK_VIEWS)
	$(LAYOUT_COMMAND) flow/eco_change.tcl > $(LOGS)/16_$(ECO).log 2>&1 || (tail -20 $(LOGS)/16_$(ECO).log; exit 1)

$(BUILD_DIR)/final.def: $(BUILD_DIR)/16_$(ECO).odb
	test -s $@ && touch $@

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/stream.py $(BLOCK_GDS)
	STREAM_DEF=$(BUILD_DIR)/final.def STREAM_GDS=$@ STREAM_BLOCKS="$(BLOCK_GDS)" \
	  $(KLAYOUT) -zz -r flow/stream.py > $(LOGS)/stream.log 2>&1 || (tail -20 $(LOGS)/stream.log; exit 1)

# The changed lane's abstract and timing views, one corner a session
$(BUILD_DIR)/$(DESIGN).lef: $(BUILD_DIR)/16_$(ECO).odb flow/views.tcl
	VIEWS_STAGE=16_$(ECO) VIEW=lef $(LAYOUT_COMMAND) flow/views.tcl > $(LOGS)/view_lef.log 2>&1 \
	  || (tail -20 $(LOGS)/view_lef.log; exit 1)
$(BUILD_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/16_$(ECO).odb flow/views.tcl
	VIEWS_STAGE=16_$(ECO) VIEW=$* $(LAYOUT_COMMAND) flow/views.tcl > $(LOGS)/view_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/view_$*.log; exit 1)

KLAYOUT ?= klayout

# The change's final netlist against its patched RTL
.PHONY: eco-equiv
eco-equiv: $(BUILD_DIR)/final.def
	RTL_FILES="$(addprefix $(ECO_TREE)/,$(RTL_FILES))" $(EQUIV_COMMAND) $(BUILD_DIR)/final.v

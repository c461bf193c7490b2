# Angle-of-arrival estimator: model, bench, layout of both levels and sign-off, run from the project's root

SIGNOFF_JOBS ?= 4
# extra options of the full sign-off runs, such as --record
SIGNOFF_FLAGS ?=
LEVEL_FLOW = $(MAKE) -f flow/flow.mk

include tools/tools.mk

.PHONY: ci model-test cases bench lane top layout check-floorplan check-route check-targets early equiv \
  signoff signoff-lane signoff-top check-idle-power pictures early-lane early-top equiv-lane equiv-top flat-timing \
  handoff

# Reference model and its vectors, and the flow's own scripts that have tests
model-test:
	python3 -m pytest -q model/tests flow/tests

cases:
	python3 -m model.gen_cases
	python3 -m model.gen_bin_table
	python3 -m model.gen_solver_program
	python3 tests/directed/gen_directed.py

# Formal proofs of the project's own: mutants that no port can see, and the clock gates of the banks. Each proof
# has a variant that must fail. The gate proof has four: a copy of the CORDIC whose busy term drops its last
# stage (a gate that closes early), a copy of the order test whose low candidate gates ignore the context (a
# gate that is too wide where the hold multiplexer was removed), and the two mutants that survived the bench in
# sign-off's draw: a copy of the lane whose activity gate misses the first stage, and a copy of the parameter
# banks whose amplitude gate at context 1, target 2 has its enable inverted.
# The prover runs its tasks one after another, outside make's job server. Under the server of the parallel CI
# run one task waited 25 minutes with nothing running, and in a pool of four of its own five tasks waited 34
# minutes, each until stopped; in sequence all 27 tasks take under a minute.
SBY = env -u MAKEFLAGS -u MFLAGS sby --sequential
.PHONY: proofs
proofs:
	rm -rf build/formal/eco1_tree build/formal/eco2_tree build/formal/early build/formal/wide \
	  build/formal/dropped build/formal/inverted
	python3 tests/formal/patched_sources.py eco/eco1.patch build/formal/eco1_tree rtl/aoa_pkg.sv rtl/sequencer_issue.sv \
	  rtl/sequencer_context.sv rtl/angle_update.sv rtl/order_test.sv rtl/solver.sv rtl/solver_program.sv
	python3 tests/formal/patched_sources.py eco/eco1.patch,eco/eco2.patch build/formal/eco2_tree rtl/aoa_pkg.sv \
	  rtl/sequencer_config.sv rtl/sequencer_context.sv rtl/sequencer_issue.sv
	$(SBY) -f --prefix build/formal/lane_busy tests/formal/lane_busy.sby > build/formal/lane_busy.log 2>&1 \
	  || { grep DONE build/formal/lane_busy.log; exit 1; }
	grep DONE build/formal/lane_busy.log
	mkdir -p build/formal/early
	sed 's/ | result_valid;/;/' rtl/angle_theta_cordic.sv > build/formal/early/angle_theta_cordic.sv
	! cmp -s rtl/angle_theta_cordic.sv build/formal/early/angle_theta_cordic.sv
	mkdir -p build/formal/wide
	sed "/u_low_gate (/,/gated_clk/ s/ & (amp_out_ctx == 1'(c))//" rtl/order_test.sv > build/formal/wide/order_test.sv
	! cmp -s rtl/order_test.sv build/formal/wide/order_test.sv
	mkdir -p build/formal/dropped
	sed 's/busy = busy || channel\[n\].valid;/busy = busy || (n > 1 \&\& channel[n].valid);/' rtl/lane.sv \
	  > build/formal/dropped/lane.sv
	! cmp -s rtl/lane.sv build/formal/dropped/lane.sv
	mkdir -p build/formal/inverted
	sed "s/.enable     (amp_valid & (amp_ctx == 1'(c)) & (amp_target == 2'(t))),/.enable     \
	  ((c == 1 \&\& t == 2 ? ~(amp_valid \& (amp_ctx == 1'(c))) : (amp_valid \& (amp_ctx == 1'(c)))) \
	  \& (amp_target == 2'(t))),/" rtl/lane_params.sv > build/formal/inverted/lane_params.sv
	! cmp -s rtl/lane_params.sv build/formal/inverted/lane_params.sv
	$(SBY) -f --prefix build/formal/spine_gates tests/formal/spine_gates.sby > build/formal/spine_gates.log 2>&1 \
	  || { grep DONE build/formal/spine_gates.log; exit 1; }
	grep DONE build/formal/spine_gates.log

# Testbench on the RTL, with coverage and mutants
bench:
	signoff run signoff/aoa_estimator.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function

# Four-state simulation from reset, on the RTL or with FOUR_STATE_FILES='$(FOUR_STATE_NETLIST)'
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
FOUR_STATE_RTL = $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])") \
  $(wildcard tb/models/*.sv) $(CELL_MODELS)
FOUR_STATE_NETLIST = build/top/synth.v build/lane/synth.v $(wildcard tb/models/*.sv) $(CELL_MODELS)
FOUR_STATE_FILES ?= $(FOUR_STATE_RTL)

.PHONY: four-state
four-state:
	$(FOUR_STATE_COMMAND) $(FOUR_STATE_FILES)

# Directed tests: core resets around beats held at the ingress port, and the solver loop after flagged orders
DIRECTED_FILES ?= $(FOUR_STATE_RTL)

.PHONY: directed
directed:
	$(DIRECTED_COMMAND) $(DIRECTED_FILES)

# Layout: the lane first, since the top places six of it
lane:
	$(LEVEL_FLOW) LEVEL=lane final views

top: lane
	$(LEVEL_FLOW) LEVEL=top final

layout: top

# Floorplan and scan targets of each placed level
check-floorplan: top
	$(LEVEL_FLOW) LEVEL=lane check-floorplan
	$(LEVEL_FLOW) LEVEL=top check-floorplan

# Targets that sign-off does not measure, on both levels' final layouts
check-targets: top
	python3 flow/check_targets.py build/top/final.def build/lane/final.def

# The block's LEF pins and outline against a reference LEF of the block, such as release 1.0.1's, built from its
# commit: git worktree add DIR 7acec4f, then in DIR make top and make -f flow/flow.mk LEVEL=top
# build/handoff/base/aoa_estimator.lef (flow/compare_lef_pins.py; a moved pin fails)
.PHONY: check-pins
check-pins: top
	test -n "$(REFERENCE_LEF)" || { echo "check-pins: give REFERENCE_LEF"; exit 1; }
	$(LEVEL_FLOW) LEVEL=top build/handoff/base/aoa_estimator.lef
	python3 flow/compare_lef_pins.py $(REFERENCE_LEF) build/handoff/base/aoa_estimator.lef

# Router violations and slack of the routed levels, against the pending list
check-route: top
	python3 flow/check_route.py build/lane lane build/top aoa_estimator

# Constraints and taps on each placed level
early: early-lane early-top

early-lane: lane
	signoff run signoff/lane.toml --early build/lane/10_place.def -j $(SIGNOFF_JOBS) --out build/signoff/lane.early

early-top: top
	signoff run signoff/aoa_estimator.toml --early build/top/10_place.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/aoa_estimator.early

# The last netlist of each level against its RTL
equiv: equiv-lane equiv-top

equiv-lane: lane
	$(LEVEL_FLOW) LEVEL=lane equiv

equiv-top: top
	$(LEVEL_FLOW) LEVEL=top equiv

# The README's test command; its parts are independent once the layout is built, so it runs with make -j
ci: model-test proofs bench directed check-floorplan check-targets check-route early equiv

# Every check of both levels, the lane first
signoff-lane: lane
	signoff run signoff/lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/lane $(SIGNOFF_FLAGS)

signoff-top: top signoff-lane
	signoff run signoff/aoa_estimator.toml -j $(SIGNOFF_JOBS) --out build/signoff/aoa_estimator $(SIGNOFF_FLAGS)

# Idle power: the workload's idle end, with clocks running, against its full load
IDLE_WINDOW = -D power_from=idle_start_ns -D power_to=idle_end_ns
check-idle-power: signoff-top
	signoff run signoff/lane.toml --only power $(IDLE_WINDOW) -j $(SIGNOFF_JOBS) --out build/signoff/lane.idle
	signoff run signoff/aoa_estimator.toml --only power $(IDLE_WINDOW) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/aoa_estimator.idle
	python3 flow/check_idle_power.py

# Flat timing of the top with its six lanes, on both levels' sign-off results
flat-timing: signoff-top
	$(LEVEL_FLOW) LEVEL=top flat-timing

signoff: signoff-top check-targets check-idle-power flat-timing four-state scan-shift signoff-eco

# Views of the whole estimator for chip integration, into build/handoff/base, checked against both levels'
# sign-off results
handoff: signoff-top
	$(LEVEL_FLOW) LEVEL=top handoff

pictures: top
	$(LEVEL_FLOW) LEVEL=lane picture
	$(LEVEL_FLOW) LEVEL=top picture

# Scan shift through every chain, on the routed top and lane as built
SCAN_SHIFT_TOP ?= build/top
SCAN_SHIFT_LANE ?= build/lane

.PHONY: scan-shift
scan-shift: top
	$(SCAN_SHIFT_COMMAND) $(SCAN_SHIFT_TOP) $(SCAN_SHIFT_LANE)

# Late changes on the base's routed databases: ECO 1 on the top, ECO 2 on the lane and then on the ECO 1 top.
# The revision with late changes is build/eco2 with six of build/eco2_lane.
ECO_FLOW = $(MAKE) -f flow/eco.mk
.PHONY: eco eco1 eco2 eco2-lane equiv-eco signoff-eco signoff-eco1 signoff-eco2 signoff-eco2-lane \
  check-targets-eco check-idle-power-eco flat-timing-eco four-state-eco scan-shift-eco handoff-eco

eco1: top
	$(ECO_FLOW) ECO=eco1 eco

eco2-lane: lane
	$(ECO_FLOW) ECO=eco2 ECO_LEVEL=lane eco eco-views

eco2: eco1 eco2-lane
	$(ECO_FLOW) ECO=eco2 eco

eco: eco2

# The except lists of the changes' frozen checks, written from each change's layout and its base's
# (flow/eco_except.py); run after a base or a change is laid out anew, and commit the lists
.PHONY: eco-except
eco-except: eco
	python3 flow/eco_except.py signoff/eco1.toml build/top/final.def build/eco1/final.def
	python3 flow/eco_except.py signoff/eco2_lane.toml build/lane/final.def build/eco2_lane/final.def
	python3 flow/eco_except.py signoff/eco2.toml build/eco1/final.def build/eco2/final.def

# Each changed level's netlist against its patched RTL
equiv-eco: eco
	$(ECO_FLOW) ECO=eco1 eco-equiv
	$(ECO_FLOW) ECO=eco2 ECO_LEVEL=lane eco-equiv
	$(ECO_FLOW) ECO=eco2 eco-equiv

# The levels check of a top reads the lane's own run, so that run must have ended first
signoff-eco1: eco1 signoff-lane
	signoff run signoff/eco1.toml -j $(SIGNOFF_JOBS) --out build/signoff/eco1 $(SIGNOFF_FLAGS)

signoff-eco2-lane: eco2-lane
	signoff run signoff/eco2_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/eco2_lane $(SIGNOFF_FLAGS)

signoff-eco2: eco2 signoff-eco2-lane
	signoff run signoff/eco2.toml -j $(SIGNOFF_JOBS) --out build/signoff/eco2 $(SIGNOFF_FLAGS)

check-targets-eco: eco
	python3 flow/check_targets.py build/eco1/final.def build/lane/final.def
	python3 flow/check_targets.py build/eco2/final.def build/eco2_lane/final.def

check-idle-power-eco: signoff-eco2
	signoff run signoff/eco2_lane.toml --only power $(IDLE_WINDOW) -j $(SIGNOFF_JOBS) --out build/signoff/eco2_lane.idle
	signoff run signoff/eco2.toml --only power $(IDLE_WINDOW) -j $(SIGNOFF_JOBS) --out build/signoff/eco2.idle
	python3 flow/check_idle_power.py --top-load build/signoff/eco2/report.json \
	  --top-idle build/signoff/eco2.idle/report.json --lane-load build/signoff/eco2_lane/report.json \
	  --lane-idle build/signoff/eco2_lane.idle/report.json

flat-timing-eco: signoff-eco2
	$(LEVEL_FLOW) LEVEL=top REVISION=eco flat-timing FLAT_OUT=build/flat_eco FLAT_TOP_SIGNOFF=build/signoff/eco2 \
	  FLAT_LANE_SIGNOFF=build/signoff/eco2_lane

# four-state reset on the patched RTL of the revision
four-state-eco: eco
	cd build/eco2_tree && $(MAKE) four-state

scan-shift-eco: eco
	SCAN_SHIFT_OUT=build/scan_eco $(SCAN_SHIFT_COMMAND) build/eco2 build/eco2_lane

# ECO 2 over all its levels: six times the lane's cells added or moved plus the top's, against the bound
.PHONY: check-eco-cells
check-eco-cells: signoff-eco2
	python3 flow/check_eco_cells.py

signoff-eco: signoff-eco1 signoff-eco2 check-eco-cells check-targets-eco check-idle-power-eco flat-timing-eco four-state-eco \
  scan-shift-eco equiv-eco

# Views of the revision with late changes, into build/handoff/eco, checked against the changed levels' sign-off
# results. BUILD_DIR points away from the change's folders, so that no stage of the base flow is made in them.
handoff-eco: signoff-eco2
	$(LEVEL_FLOW) LEVEL=top REVISION=eco handoff HANDOFF_DIR=build/handoff/eco BUILD_DIR=build/handoff/none TOP_BUILD_DIR=build/eco2 \
	  HANDOFF_TOP_STAGE=16_eco2 LANE_BUILD_DIR=build/eco2_lane \
	  HANDOFF_TOP_SIGNOFF=build/signoff/eco2 HANDOFF_LANE_SIGNOFF=build/signoff/eco2_lane

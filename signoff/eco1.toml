# Sign-off configuration of the estimator with the first late change (step halving)
include = ["signoff/aoa_estimator.limits.toml", "signoff/aoa_estimator.sources.toml"]
# The patched copy of the tree that the change stage writes. Sign-off reads a design file's paths from the
# project's root, so designs/eco1.json names the copy's files (and the bench its cases with +cases).
design = "designs/eco1.json"
patience = 3

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories: the project's own behavioural models carry the LEF's pins and plain write semantics
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/activity_record.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/activity_record.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/activity_record.sv", "tb/models/fakeregfile_128x64.sv"]

# The base's lane, placed six times: this change leaves it as it is
[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typical.lib", fast = "build/lane/lane_fast.lib" }

# The change leaves the grid as it is, so the base's feed points still hold.
[[rebuilt]]
committed = "signoff/aoa_estimator.sources.toml"
built = "build/top/power_sources.toml"

# Crossings between in_clk and core_clk, and the two resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage0", "u_crossing.u_core_reset_at_in.stage0"]
reason = "the core reset enters through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["in_rst_n"]
to = ["u_in_reset_sync.stage0", "u_crossing.u_in_reset_at_core.stage0"]
reason = "the ingress reset enters through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_fifo.wr_gray", "u_crossing.u_fifo.rd_gray"]
reason = "Gray pointers of the command FIFO, one bit a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_fifo.wr_reset_q", "u_crossing.u_fifo.rd_reset_q"]
reason = "each end's reset, registered, tells the other end to clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.core_busy"]
reason = "slot status: a slot stays busy until its release has crossed back"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.u_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained by location after global placement"

# The workload's window for power: full load by default, its idle end with
# -D power_from=idle_start_ns -D power_to=idle_end_ns. The run named *workload* gives the activity,
# as each run's name now carries the patched tree's cases folder.
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

# Cells added or moved by the change, from the specification (Late changes)
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

# The change on the base's routed top. Spare cells are there for it: its registers take spare flops in
# their units' clock leaves (renamed, so removed and added by name), and its gates may take spare gates.
# The base cells listed are those that this layout of the change removed or moved: gates whose logic the
# change replaced, cells sized up and legalized beside the new cells, and buffers on the nets that it
# rerouted. Every name must match a change, so the list follows the layout: `make eco-except` writes it from
# the two layouts (flow/eco_except.py), and the list below is generated so.
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change's own registers and gates, on spare cells and in place of the base gates that it replaced"
except = [
    "spare_*",
    # new registers
    "u_angle_update.check_held_rise*", "u_angle_update.check_pending*", "u_angle_update.job_retry*",
    "u_angle_update.launch_retry*", "u_angle_update.retry_allowed*", "u_solver.amp_iteration_valid*",
    "u_solver.amplitude_op*", "u_solver.amplitude_part*", "u_solver.amplitude_second*",
    "u_solver.amplitude_target*", "u_solver.check_valid*", "u_solver.fetched_amplitude*",
    "u_solver.slot_amplitude*",
    # base cells removed (this layout's, from the frozen check's own start and final records)
    "load_slew10930", "load_slew11535", "load_slew11536", "load_slew11537", "load_slew11538",
    "load_slew11919", "load_slew11920", "load_slew11921", "load_slew11979", "load_slew12175",
    "load_slew12283", "load_slew12284", "load_slew12285", "load_slew12613", "load_slew12614",
    "load_slew12615", "load_slew12885", "load_slew12886", "load_slew12934", "load_slew13432",
    "load_slew8512", "load_slew8513", "load_slew8514", "rebuffer2094", "rebuffer2269", "rebuffer2270",
    "rebuffer4126", "rebuffer4604", "remap5661", "u_angle_update._3066_", "u_angle_update._3068_",
    "u_angle_update._3069_", "u_angle_update._3071_", "u_angle_update._3072_", "u_angle_update._3084_",
    "u_angle_update._3085_", "u_angle_update._3087_", "u_angle_update._3088_", "u_angle_update._3090_",
    "u_angle_update._3091_", "u_angle_update._3094_", "u_angle_update._3142_", "u_angle_update._3143_",
    "u_angle_update._3148_", "u_angle_update._3170_", "u_angle_update._3205_", "u_angle_update._3206_",
    "u_angle_update._3213_", "u_angle_update._3260_", "u_angle_update._3286_", "u_angle_update._4732_",
    "u_order_test._5006_", "u_sequencer.u_context0._226_", "u_sequencer.u_context1._217_",
    "u_sequencer.u_context1._303_", "u_solver._10921_", "u_solver._11027_", "u_solver._11619_",
    "u_solver._12261_", "u_solver._12265_", "u_solver._12402_", "u_solver._12404_", "u_solver._12411_",
    "u_solver._12453_", "u_solver._12473_", "u_solver._12519_", "u_solver._13635_", "u_solver._13657_",
    "u_solver._19205_", "u_solver._19229_", "u_solver._19252_", "u_solver._19275_", "u_solver._19481_",
    # base cells moved: sized up beside the new cells, or buffers on rerouted nets
    "_4335_", "hold6651", "load_slew12636", "load_slew12638", "rebuffer2743", "rebuffer3073", "rebuffer4650",
    "u_angle_update._3310_", "u_angle_update._3318_", "u_angle_update._3329_", "u_angle_update._3334_",
    "u_angle_update._4516_", "u_solver._11325_", "u_solver._12260_", "u_solver._12327_", "u_solver._12329_",
    "u_solver._12469_", "u_solver._12474_", "u_solver._12480_", "u_solver.u_clock_gate._03_",
]

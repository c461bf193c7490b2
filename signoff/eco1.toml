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
    # base cells removed (22)
    "rebuffer3821", "u_angle_update._3521_", "u_sequencer.u_context0._134_", "u_sequencer.u_context1._114_",
    "u_sequencer.u_context1._156_", "u_solver._08423_", "u_solver._09880_", "u_solver._10027_", "u_solver._10127_",
    "u_solver._10242_", "u_solver._11019_", "u_solver._11106_", "u_solver._11184_", "u_solver._11211_",
    "u_solver._11266_", "u_solver._11307_", "u_solver._11349_", "u_solver._11390_", "u_solver._13940_",
    "u_solver._13942_", "u_solver._14137_", "u_solver._14144_",
    # base cells moved (10): sized up beside the new cells, or buffers on rerouted nets
    "_3424_", "rebuffer1256", "rebuffer1288", "rebuffer1717", "u_angle_update._3548_", "u_solver._08115_",
    "u_solver._08583_", "u_solver._08823_", "u_solver._08943_", "u_solver._09006_",
]

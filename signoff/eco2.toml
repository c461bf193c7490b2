# Sign-off configuration of the estimator with both late changes, the second on the first
include = ["signoff/aoa_estimator.limits.toml", "signoff/aoa_estimator.sources.toml"]
# The patched copy of the tree that the change stage writes. Sign-off reads a design file's paths from the
# project's root, so designs/eco2.json names the copy's files (and the bench its cases with +cases).
design = "designs/eco2.json"
patience = 3

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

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

# The lane with the same change, placed six times. Its own run is signoff/eco2_lane.toml, whose report
# stands under that name and not the macro's.
[[macro]]
name = "lane"
lef = "build/eco2_lane/lane.lef"
gds = "build/eco2_lane/final.gds"
lib = { slow = "build/eco2_lane/lane_slow.lib", typical = "build/eco2_lane/lane_typical.lib", fast = "build/eco2_lane/lane_fast.lib" }
report = "build/signoff/eco2_lane/report.json"

# Neither change touches the grid, so the base's feed points still hold.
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

# Cells added or moved by the change at this level, from the specification (Late changes). The whole
# change, six lanes and this top, is held to the same bound by flow/check_eco_cells.py (make check-eco-cells).
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

# The change on the routed top of the first change. It adds no register at this level, and its gates may
# take spare gates. Every name must match a change, so the list follows the layout: `make eco-except` writes
# the base cells that the layout removes or moves from the two layouts (flow/eco_except.py), and the list below
# is generated so.
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change's own gates, on spare cells and in place of the base gates that it replaced"
except = [
    "spare_*",
    # new registers
    # base cells removed (1)
    "u_sequencer.u_config._343_",
    # base cells moved (2): sized up beside the new cells, or buffers on rerouted nets
    "u_sequencer.u_config._333_", "u_sequencer.u_config._406_",
]

# Sign-off configuration of the estimator
include = ["signoff/aoa_estimator.limits.toml", "signoff/aoa_estimator.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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

# The hardened lane, placed six times
[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typical.lib", fast = "build/lane/lane_fast.lib" }

# The feed points follow from the outline and the straps, which are frozen.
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
# -D power_from=idle_start_ns -D power_to=idle_end_ns
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"

# Sign-off configuration of the lane, hardened once and placed six times in the estimator
include = "signoff/lane.limits.toml"
design = "designs/lane.json"
patience = 2

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# The lane's port budgets, from what the top's spine delivers and takes (the project's own, not locked)
# snapshot writes from the ingress, budgeted at what the top delivers (Design review, HR-5)
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 0.600]

# commands, parameters and sums to and from the spine
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/activity_record.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/activity_record.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/activity_record.sv", "tb/models/fakeregfile_128x64.sv"]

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

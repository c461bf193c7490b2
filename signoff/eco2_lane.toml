# Sign-off configuration of the lane with the second late change (excluded channel)
include = "signoff/lane.limits.toml"
# The patched copy of the tree that the change stage writes. Sign-off reads a design file's paths from the
# project's root, so designs/eco2_lane.json names the copy's files (and the bench its cases with +cases).
design = "designs/eco2_lane.json"
patience = 2

[files]
synth = "build/eco2_lane/synth.v"
def = "build/eco2_lane/final.def"
gds = "build/eco2_lane/final.gds"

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
# -D power_from=idle_start_ns -D power_to=idle_end_ns. The run named *workload* gives the activity,
# as each run's name now carries the patched tree's cases folder.
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

# Cells added or moved by the change at this level, from the specification (Late changes). The whole
# change, six lanes and the top, is held to the same bound by flow/check_eco_cells.py (make check-eco-cells).
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

# The change on the base's routed lane. Spare cells are there for it: its registers take spare flops in
# their units' clock leaves (renamed, so removed and added by name), and its gates may take spare gates.
# The base cells listed are those that this layout of the change removed or moved: gates whose logic the
# change replaced, cells sized up and legalized beside the new cells, and buffers on the nets that it
# rerouted. Every name must match a change, so the list follows the layout: `make eco-except` writes it from
# the two layouts (flow/eco_except.py), and the list below is generated so.
[frozen]
start = "build/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change's own registers and gates, on spare cells and in place of the base gates that it replaced"
except = [
    "spare_*",
    # new registers
    "exclude_channel*", "exclude_enable*", "exclude_written*", "last_excluded*", "late_acc_valid*",
    # base cells removed (0)
    # base cells moved (1): sized up beside the new cells, or buffers on rerouted nets
    "_7704_",
]

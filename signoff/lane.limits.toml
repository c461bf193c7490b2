# Lane: budgets at its edge, from the top's spine
kind = "block"
kit = "asap7"

# planned size of one lane, corrected at the first synthesis
cells = 24000

# The specification's 3% is shared out: 1% inside the lane, 2% from the top's pins to the lane's
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 1.0

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "in_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# snapshot writes from the ingress
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 0.500]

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

# Steering lane, hardened once and placed six times: limits from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the lane's own 23,000 cells
cells = 46000

# lane's share of the 3% drop, inside the lane from its supply pins
[limits]
ir_drop_pct = 1.0

# M7 stays free over the lanes for the top's buses and straps
[routing]
top_layer = "M6"

# memories at full rate
[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 1.0

[timing]
max_delay_ns = 0.833

# functional clocks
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

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

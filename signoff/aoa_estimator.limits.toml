# Angle-of-arrival estimator: limits from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the spine's own 35,000 cells; the six lanes are a level of their own
cells = 70000

# top's share of the 3% drop, from its supply pins to the lanes' pins
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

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

# ingress stream, adjacent detector
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# result stream, tracker across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "m_axis_*"
load_ff = 10.0

# other ports in functional mode (scan and test)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.420]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained worst-case detection rate, core clock cycles
[[goal]]
figure = "bench_cycles_per_detection"
max = 8192

# outline frozen at RTL freeze: core 326.322 x 251.100 um at 56% start utilization, aspect 1.3
[[goal]]
figure = "die_area_um2"
max = 84452.6

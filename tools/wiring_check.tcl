# The layout tool's own check of the routed wires (opens, dangling segments)
check_wiring

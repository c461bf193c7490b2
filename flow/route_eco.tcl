# The last setup, hold and slew violations, mended on the routed database with extracted parasitics

source flow/common.tcl
load_stage 13_route {slow fast} 1

set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin $::env(HOLD_MARGIN)

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_clock_slack eco 1

save_stage 14_eco

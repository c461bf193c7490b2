# The last setup, hold and slew violations, mended on the routed database with extracted parasitics

source flow/common.tcl
load_stage 13_route {slow fast} 1

set_dont_use $::env(DONT_USE_CELLS)
source $::env(ROUTED_REPAIR_SCRIPT)

source $::env(TIMING_EXTRACTION_SCRIPT)
report_clock_slack eco 1

save_stage 14_eco

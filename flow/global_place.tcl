# Global placement, timing driven

source flow/common.tcl
load_stage 6_scan

set_dont_use $::env(DONT_USE_CELLS)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage 7_global

# Detailed routing on the tracks

source flow/common.tcl
load_stage 12_groute {slow fast} 1

detailed_route -output_drc [stage_file route_drc rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -or_seed 1 -verbose 1
source $::env(WIRING_CHECK_SCRIPT)

save_stage 13_route

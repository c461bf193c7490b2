# Global routing, then repair with the routes' parasitics

source flow/common.tcl
load_stage 11_cts {slow fast} 1

set_dont_use $::env(DONT_USE_CELLS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [stage_file congestion rpt] -verbose

estimate_parasitics -global_routing
report_clock_slack routed
repair_design
repair_timing -setup -skip_last_gasp
source $::env(HOLD_REPAIR_SCRIPT)
detailed_placement
check_placement -verbose

# The repairs moved cells, so their nets are routed again.
global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_file congestion_repaired rpt]

estimate_parasitics -global_routing
report_clock_slack groute 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [stage_file groute_paths txt]
report_checks -path_delay min -group_path_count 5 -digits 1 >> [stage_file groute_paths txt]
report_check_types -max_slew -max_capacitance -max_fanout

save_stage 12_groute

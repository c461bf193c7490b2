# Repair of slew and load, legal placement, setup repair, and timing at placement

source flow/common.tcl
load_stage 9_stitch

set_dont_use $::env(DONT_USE_CELLS)

# A buffer at every port, so that the outside load or driver meets one known cell
buffer_ports -inputs -outputs

source flow/tie_share.tcl
share_ties

estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
estimate_parasitics -placement
report_clock_slack legalized

repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > [stage_file placement_paths txt]
report_checks -path_delay min -group_path_count 2 -digits 1 >> [stage_file placement_paths txt]
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_stage 10_place -def
write_verilog -remove_cells [list $::env(TAPCELL_MASTER)] [stage_file 10_place v]

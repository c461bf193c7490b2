# Clock trees, port budgets again from the tree's arrival, then setup and hold repair at both corners

source flow/common.tcl
load_stage 10_place {slow fast}

set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are estimated on M5, where the tree's trunks run.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_APPLY_NDR)

# A clock with few sinks can be left without a tree; each gets one buffer at least.
foreach clock [all_clocks] {
    set net [[ord::get_db_block] findNet [get_full_name [lindex [get_property $clock sources] 0]]]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        set unbuffered 1
        foreach iterm [$net getITerms] {
            if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set unbuffered 0
            }
        }
        if {$unbuffered} {
            insert_buffer -net [$net getName] -buffer_cell $::env(CTS_LEAF_BUFFER) \
                -buffer_name [$net getName]_tree -net_name [$net getName]_tree
            puts "Clock [get_name $clock]: one buffer at its port"
        }
    }
}

# The budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slack tree

repair_timing -setup -skip_last_gasp
source $::env(HOLD_REPAIR_SCRIPT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack cts 1
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [stage_file cts_paths txt]
report_checks -path_delay min -group_path_count 5 -digits 1 >> [stage_file cts_paths txt]

save_stage 11_cts

# Views of a hardened level: its abstract, or its timing at one corner (one corner a session, because with
# several loaded the fast view would take the slow corner's clock-to-output)

source flow/common.tcl
set_thread_count $::env(THREADS)
# A late change's level gives its own final stage
read_db [stage_file [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "15_final"}] odb]

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [stage_file $::env(DESIGN) lef]
    exit
}

switch $::env(VIEW) {
    slow { set libraries $::env(SLOW_LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    typical { set libraries $::env(TYPICAL_LIB_FILES) }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]
source $::env(TIMING_EXTRACTION_SCRIPT)
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) \
    [stage_file $::env(DESIGN)_$::env(VIEW) lib]

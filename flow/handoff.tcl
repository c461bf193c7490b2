# Hand-off views of the estimator: one view, corner or mode a session

source flow/common.tcl
set_thread_count $::env(THREADS)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)

proc read_corner_libraries {corner} {
    switch $corner {
        slow { set libraries [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_SLOW)] }
        typical { set libraries [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_TYPICAL)] }
        fast { set libraries [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_FAST)] }
        default { error "no libraries for corner $corner" }
    }
    foreach lib $libraries {
        read_liberty $lib
    }
}

# Parasitics of the lane
if {$view eq "lane"} {
    read_db [file join $::env(LANE_BUILD_DIR) $::env(HANDOFF_LANE_STAGE).odb]
    source $::env(TIMING_EXTRACTION_SCRIPT)
    write_spef [file join $out lane_$::env(HANDOFF_CORNER).spef]
    exit
}

read_db [file join $::env(TOP_BUILD_DIR) $::env(HANDOFF_TOP_STAGE).odb]

# Abstract
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $::env(DESIGN).lef]
    exit
}

# Timing model and parasitics of one corner, with the lanes timed through their own view of that corner.
# Only that corner is loaded, because with several the fast model would take the slow clock-to-output.
if {$view eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    read_corner_libraries $corner
    source $::env(TIMING_EXTRACTION_SCRIPT)
    set ::clock_tree_built 1
    read_sdc constraints/views.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
        [file join $out $::env(DESIGN)_$corner.lib]
    write_spef [file join $out $::env(DESIGN)_$corner.spef]
    exit
}

# Constraints of one mode, resolved on the routed layout at the slow corner
if {$view eq "mode"} {
    set mode $::env(HANDOFF_MODE)
    read_corner_libraries slow
    source $::env(TIMING_EXTRACTION_SCRIPT)
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 3 [file join $out $::env(DESIGN)_$mode.sdc]
    exit
}

error "unknown view $view"

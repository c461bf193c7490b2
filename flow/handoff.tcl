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

read_db [file join $::env(TOP_BUILD_DIR) $::env(HANDOFF_TOP_STAGE).odb]

# Abstract
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $::env(DESIGN).lef]
    exit
}

# Timing model of one corner, with the lanes timed through their own view of that corner and the top's nets
# through sign-off's extraction, which the SoC also gets. Only that corner is loaded, because with several the
# fast model would take the slow clock-to-output. The parasitics go in ahead of the constraints, so that each
# port budget takes the reference pin that sign-off takes.
if {$view eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    read_corner_libraries $corner
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/views.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
        [file join $out $::env(DESIGN)_$corner.lib]
    exit
}

# Constraints of one mode, resolved on the routed layout at the slow corner
if {$view eq "mode"} {
    set mode $::env(HANDOFF_MODE)
    read_corner_libraries slow
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 3 [file join $out $::env(DESIGN)_$mode.sdc]
    exit
}

error "unknown view $view"

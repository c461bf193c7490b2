# Loading and saving of the layout stages

# Slow corner alone through placement, slow and fast from the clock tree on. The memories have one typical
# view, which serves both corners under the constraints' wider derates.
proc read_timing_views {{corners slow}} {
    if {$corners eq "slow"} {
        foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_SLOW)] {
            read_liberty $lib
        }
        return
    }
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_SLOW)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_FAST)] {
        read_liberty -corner fast $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(RC_FILE)
}

proc stage_file {name extension} {
    file join $::env(BUILD_DIR) $name.$extension
}

# After the clock tree the constraints are read with clock_tree_built set, so that the port budgets count from
# the tree's mean arrival, and the clocks are propagated.
proc load_stage {name {corners slow} {tree 0}} {
    set_thread_count $::env(THREADS)
    read_db [stage_file $name odb]
    source $::env(LAYOUT_SETTINGS_SCRIPT)
    read_timing_views $corners
    set ::clock_tree_built $tree
    read_constraints
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name args} {
    write_db [stage_file $name odb]
    if {"-def" in $args} {
        write_def [stage_file $name def]
    }
}

# Pins go back to the places they were frozen at, from a table that flow/freeze_pins.py writes. place_pins
# places them from the netlist, so a new synthesis would move them otherwise. They are left PLACED, not FIXED,
# because the scan stitch still moves each scan pin within its window.
proc place_frozen_pins {table} {
    source $table
    set block [ord::get_db_block]
    foreach entry $frozen_pins {
        lassign $entry name layer x y width height
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "frozen pin $name is no port of [$block getName]"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        foreach pin [$bterm getBPins] {
            $pin setPlacementStatus PLACED
        }
    }
    puts "Frozen pins: [llength $frozen_pins] placed from $table"
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $micron} }
}

proc microns {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Worst and total negative setup slack at the endpoints of each clock, over all path groups
proc report_clock_slack {stage {with_hold 0}} {
    set table [open [stage_file ${stage}_slack txt] w]
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        set slacks {}
        foreach end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0.0] {
            set pin [get_full_name [$end pin]]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
        set worst {}
        foreach end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1] {
            lappend worst [sta::time_sta_ui [$end slack]]
        }
        set total [tcl::mathop::+ 0.0 {*}[dict values $slacks]]
        set line [format "%-8s %s WNS %s ps, TNS %.1f ps, %d failing endpoints" $clock $stage \
            [expr {[llength $worst] ? [format %.1f [tcl::mathfunc::min {*}$worst]] : "none"}] $total [dict size $slacks]]
        puts $line
        puts $table $line

        if {$with_hold} {
            set worst {}
            foreach end [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1] {
                lappend worst [sta::time_sta_ui [$end slack]]
            }
            set line [format "%-8s %s hold WNS %s ps" $clock $stage \
                [expr {[llength $worst] ? [format %.1f [tcl::mathfunc::min {*}$worst]] : "none"}]]
            puts $line
            puts $table $line
        }
    }
    close $table
}

# The clock of a unit's spare flops: of the clock nets that reach the unit's flops and clock gates, the most used
# one that is free (it comes from a port) or behind an activity gate (u_clock_gate, open whenever its unit
# works). A bank gate opens only for its own write: a spare flop behind it would hold an unknown state between
# writes, which the equivalence check leaves undecided (run r18), and a change's new flop there would take the
# wrong clock. The spare cells and a change's scan stage both ask this, so that a change's new register takes a
# spare flop only where the two share the clock.
proc spare_clock {unit} {
    set clock_users {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$unit\[./\]*" [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match DFFHQN* $master] && ![string match ICG* $master]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set free [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match "*u_clock_gate.u_cell" [[$iterm getInst] getName]]} {
                set free 1
            }
        }
        if {$free} {
            dict incr clock_users $net
        }
    }
    set chosen NULL
    set most 0
    dict for {net users} $clock_users {
        if {$users > $most} {
            set chosen $net
            set most $users
        }
    }
    if {$chosen eq "NULL"} {
        error "no free or activity-gated clock among the flops and gates of $unit"
    }
    return $chosen
}

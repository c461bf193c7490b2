# Flat timing of the top with its six lanes, from sign-off's final netlists and parasitics of both levels
#
# Sign-off times the top through the lane's timing view, so the paths that cross a lane's edge are timed
# here end to end, one mode and one corner a session.

set_thread_count $::env(THREADS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(TOP_SIGNOFF)
set lane_out $::env(LANE_SIGNOFF)

set needed [list $top_out/layout/final.v $lane_out/layout/final.v \
    $top_out/parasitics/$corner.spef $lane_out/parasitics/$corner.spef constraints/$mode.sdc]
foreach file $needed {
    if {![file exists $file]} {
        error "missing $file"
    }
}

switch $corner {
    SS { set libraries $::env(SLOW_LIB_FILES) }
    FF { set libraries $::env(FAST_LIB_FILES) }
    default { error "no libraries for corner $corner" }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $lane_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design aoa_estimator

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $top_out/parasitics/$corner.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5} {
    read_spef -path $lane $lane_out/parasitics/$corner.spef
}

# A SPEF of another netlist reads with warnings alone, so every driver of a net with a load must carry
# parasitics. Outputs left open (spares, unused sums and memory words) have no wire to annotate.
set annotation [file join $::env(FLAT_OUT) ${mode}_${corner}_annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation
set report [open $annotation]
set text [read $report]
close $report
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no count of unannotated drivers in $annotation"
}
set loaded 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    # a pin drives its net's other pins, an input port all of them
    set driver [get_pins -quiet $name]
    set others 1
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
        set others 0
    }
    if {$driver eq ""} {
        error "unannotated driver $name is no pin or port of the design"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others} {
        incr loaded
    }
}
puts "flat $mode $corner: $unannotated drivers without parasitics, $loaded of them with loads"
if {$loaded > 0} {
    error "$loaded loaded drivers without parasitics in $mode at $corner, see $annotation"
}

# Worst setup and hold over every path, and the paths that cross a lane's edge
set failures 0
foreach {kind delay} {setup max hold min} {
    # One path a group comes back, so the worst is looked for among them.
    set paths [find_timing_paths -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no $kind path was timed"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[sta::time_sta_ui [$path slack]] < [sta::time_sta_ui [$worst slack]]} {
            set worst $path
        }
    }
    set slack [sta::time_sta_ui [$worst slack]]
    set start [get_full_name [$worst startpoint]]
    set end [get_full_name [$worst endpoint]]
    puts [format "flat %s %s %s: worst slack %.1f ps, %s to %s" $mode $corner $kind $slack $start $end]
    if {$slack < 0} {
        incr failures
    }
    report_checks -path_delay $delay -through [get_pins u_lane*/*] -group_path_count 3 -digits 1 \
        > [file join $::env(FLAT_OUT) ${mode}_${corner}_${kind}_lanes.txt]
}
if {$failures} {
    error "flat timing fails in $mode at $corner"
}

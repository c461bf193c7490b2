# Flat timing of the handed-off netlist, parasitics and constraints of one mode at one corner

set_thread_count $::env(THREADS)
set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

switch $corner {
    slow { set libraries $::env(SLOW_LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default { error "no libraries for corner $corner" }
}
set netlist [file join $folder aoa_estimator.v]
set constraints [file join $folder aoa_estimator_$mode.sdc]
set top_parasitics [file join $folder aoa_estimator_$corner.spef]
set lane_parasitics [file join $folder lane_$corner.spef]
foreach file [list $netlist $constraints $top_parasitics $lane_parasitics] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $netlist
link_design aoa_estimator
read_sdc $constraints
read_spef $top_parasitics
set lanes [get_cells -filter "ref_name == lane" *]
if {[llength $lanes] != 6} {
    error "[llength $lanes] lane instances"
}
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_parasitics
}

# Every driver with a load must have its parasitics, or the run times its net as ideal. Outputs that drive
# nothing (spare cells, unused carries) have no wire to extract.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]} {
    error "no count of drivers without parasitics in: $annotation"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> partial]} {
        break
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    # an input port drives its net too
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "unread line of the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend unannotated $name
    }
}
if {![info exists partial]} {
    error "no count of partly annotated drivers in the annotation report"
}
puts "handoff $mode $corner: $listed drivers without parasitics, [llength $unannotated] of them with loads, $partial in part"

set failures 0
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no $kind path was timed"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set slack [get_property $worst slack]
    puts [format "handoff %s %s %s: worst slack %.1f ps, %s to %s" $mode $corner $kind $slack \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
        incr failures
    }
}
if {[llength $unannotated] || $partial || $failures} {
    puts "drivers with loads and no parasitics: [lrange $unannotated 0 9]"
    error "hand-off timing fails in $mode at $corner"
}

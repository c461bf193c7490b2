# Static IR drop of the top from its feed points to the lanes' pins, with each lane drawing its own measured power
#
# This stands in for sign-off's drop check at the top, which does not start there (signoff/pending says why).
# The top's own cells take their power from the timer with its default activity, the lanes the power that their
# own sign-off run measured on the workload.

source flow/common.tcl
set_thread_count $::env(THREADS)
read_db [stage_file 15_final odb]
foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_TYPICAL)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Lanes at their measured power
set lane_report [open $::env(LANE_REPORT)]
set lane_power_mw ""
regexp {"power_mw":\s*([0-9.eE+-]+)} [read $lane_report] -> lane_power_mw
close $lane_report
if {$lane_power_mw eq ""} {
    error "no power_mw in $::env(LANE_REPORT)"
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_power_mw / 1000.0}]
    }
}
puts [format "Lanes at %.3f mW each" $lane_power_mw]

# Feed points from the committed list, one square micron each
set supply $::env(SUPPLY_VOLTS)
set sources [open $::env(SOURCES)]
set text [read $sources]
close $sources
set failures 0
foreach {net volts} [list VDD $supply VSS 0.0] {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\s*\\n" $text -> points]} {
        error "no feed points of $net in $::env(SOURCES)"
    }
    set file [stage_file ir_sources_$net txt]
    set out [open $file w]
    set count 0
    foreach {- x y} [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $out "$x, $y, 1, $volts"
        incr count
    }
    close $out
    if {$count == 0} {
        error "no feed point of $net could be read"
    }
    analyze_power_grid -net $net -vsrc $file -voltage_file [stage_file ir_voltage_$net csv]

    # Worst drop over the pins of the net, from the voltage file
    set worst 0.0
    set csv [open [stage_file ir_voltage_$net csv]]
    gets $csv
    while {[gets $csv line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $csv
    set percent [expr {100.0 * $worst / $supply}]
    puts [format "IR drop of %s: %.2f mV, %.3f%% of %.2f V from %d feed points (limit %.1f%%)" \
        $net [expr {1000 * $worst}] $percent $supply $count $::env(TOP_IR_LIMIT)]
    if {$percent > $::env(TOP_IR_LIMIT)} {
        incr failures
    }
}
if {$failures} {
    error "IR drop above $::env(TOP_IR_LIMIT)% on $failures nets"
}

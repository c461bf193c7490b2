# Port timing of the estimator at one corner, timed as sign-off times the top, for flow/compare_liberty.py

set_thread_count $::env(THREADS)
set corner $::env(REFERENCE_CORNER)
set netlist $::env(REFERENCE_NETLIST)
set parasitics $::env(REFERENCE_SPEF)
set slew $::env(REFERENCE_SLEW)
set load $::env(REFERENCE_LOAD)
set constraints $::env(REFERENCE_SDC)

switch $corner {
    slow { set libraries [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_SLOW)] }
    typical { set libraries [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_TYPICAL)] }
    fast { set libraries [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_FAST)] }
    default { error "no libraries for corner $corner" }
}
foreach file [concat $libraries [list $netlist $parasitics $constraints]] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# Sign-off's netlist and parasitics of the top, with the lanes and memories by their Liberty
foreach lib $libraries {
    read_liberty $lib
}
read_verilog $netlist
link_design aoa_estimator
set lanes [get_cells -filter "ref_name == lane" *]
if {[llength $lanes] != 6} {
    error "[llength $lanes] lane instances"
}
read_spef $parasitics

# The constraints that the model is written from, read after the parasitics as in the model's session
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set table [open $::env(REFERENCE_TABLE) w]
puts $table "corner\t$corner"
puts $table "slew\t$slew"
puts $table "load\t$load"
puts $table "constraints\t$constraints"
set clocks [lmap clock [all_clocks] { get_name $clock }]

proc record {kind port clock edge value {detail ""}} {
    puts $::table [format "%s\t%s\t%s\t%s\t%.3f\t%s" $kind $port $clock $edge $value $detail]
}

proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Least period of each clock from its own paths, with the constraints' derates and uncertainty
foreach clock $clocks {
    sta::with_output_to_variable text { report_clock_min_period -clocks [get_clocks $clock] }
    if {![regexp "$clock period_min = (\[-0-9.\]+)" $text -> period]} {
        error "no least period of $clock in: $text"
    }
    record period $clock $clock - $period
}

# Ports at zero external delay, with the reference slew on every input, the clocks' too, and the reference
# load on every output. The model keeps no exception that has -to, so the bounds on the crossings go, and the
# clocks are taken apart instead, so that no port is timed from one clock into the other. The reset inputs
# lose their bound of one core period for the same reason. Uncertainty belongs to the SoC's clocks.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks in_clk]
unset_path_exceptions -from [get_clocks in_clk] -to [get_clocks core_clk]
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks in_clk]
unset_path_exceptions -setup -from [get_ports {core_rst_n in_rst_n}]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $clocks} {
        lappend data_inputs $port
    }
}
# Without -add_delay the first delay replaces the constraints' own, which count from a register's clock pin.
set_input_delay 0 -clock [get_clocks in_clk] $data_inputs
set_input_delay 0 -clock [get_clocks core_clk] -add_delay $data_inputs
set_output_delay 0 -clock [get_clocks in_clk] [all_outputs]
set_output_delay 0 -clock [get_clocks core_clk] -add_delay [all_outputs]
# A load set after the parasitics counts only once they are read again.
read_spef $parasitics

# Clock pulse widths at the ports, derated. The model takes each pin's required width plus the late opening
# edge less the early closing edge, without the credit for the tree's common path that sign-off gives, so both
# are recorded: the first is compared, the second shows how much the model keeps in hand.
sta::with_output_to_variable text { report_check_types -min_pulse_width -max_count 1000000 -digits 3 }
set widths {}
set checked 0
foreach line [split $text \n] {
    if {[regexp {^(\S+) \((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name level required actual]} {
        set pin [get_pins $name]
        set clock [get_property $pin clocks]
        if {[llength $clock] != 1} {
            error "pulse width check on $name, which has [llength $clock] clocks"
        }
        set clock [get_name $clock]
        set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
        if {$level eq "high"} {
            set spread [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_fall] + $half}]
        } else {
            set spread [expr {[get_property $pin arrival_max_fall] - $half - [get_property $pin arrival_min_rise]}]
        }
        foreach {kind width} [list pulse [expr {$required + $spread}] pulse_signoff [expr {$required - $actual + $half}]] {
            if {![dict exists $widths $kind $clock $level] || $width > [lindex [dict get $widths $kind $clock $level] 0]} {
                dict set widths $kind $clock $level [list $width $name]
            }
        }
        incr checked
    } elseif {[string trim $line] ne "" && ![regexp {^(Pin|-+$|\s+Required)} $line]} {
        error "unread pulse width line: $line"
    }
}
foreach kind {pulse pulse_signoff} {
    foreach clock $clocks {
        foreach level {high low} {
            if {![dict exists $widths $kind $clock $level]} {
                error "no $level pulse width check on $clock"
            }
            lassign [dict get $widths $kind $clock $level] width name
            record $kind $clock $clock $level $width $name
        }
    }
}
puts "pulse width checks read: $checked"

# Setup and hold of each data input against each clock that it reaches, derated. With the input at zero
# delay, the setup constraint is the period less the slack and the hold constraint the negative slack.
foreach port $data_inputs {
    foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]
        foreach {edge from} {rise -rise_from fall -fall_from} {
            foreach {check delay} {setup max hold min} {
                set path [worst_path $from $port -to [get_clocks $clock] -path_delay $delay]
                if {$path eq ""} {
                    continue
                }
                set end [get_property $path endpoint]
                set slack [get_property $path slack]
                if {[get_property $end is_port]} {
                    record combinational [get_name $port] $clock $edge $slack [get_full_name $end]
                    continue
                }
                set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
                record $check [get_name $port] $clock $edge $value [get_full_name $end]
            }
        }
    }
}

# Delays without derates, as the model gives them
unset_timing_derate

# Clock tree latency to every register and memory clock pin, and on into each lane by its own view
foreach clock $clocks {
    sta::with_output_to_variable text {
        report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 3
    }
    set edges [regexp -all -inline -line {^(rise|fall) -> (rise|fall)$} $text]
    set latencies [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text]
    if {[llength $edges] != 6 || [llength $latencies] != 6} {
        error "unread latency report of $clock: $text"
    }
    foreach {- edge -} $edges {- early late} $latencies {
        record latency_min $clock $clock $edge $early
        record latency_max $clock $clock $edge $late
    }
}

# Clock to output, latest and earliest
foreach port [all_outputs] {
    foreach clock $clocks {
        foreach {edge to} {rise -rise_to fall -fall_to} {
            foreach {kind delay} {output_max max output_min min} {
                set path [worst_path -from [get_clocks $clock] $to $port -path_delay $delay]
                if {$path eq ""} {
                    continue
                }
                set start [get_property $path startpoint]
                if {[get_property $start is_port]} {
                    continue
                }
                record $kind [get_name $port] $clock $edge [get_property $path arrival] [get_full_name $start]
            }
        }
    }
}
close $table

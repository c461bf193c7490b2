# Filler, the final database, DEF and netlist, and timing on extracted parasitics

source flow/common.tcl
load_stage 14_eco {slow fast} 1

# Fillers alone after routing, because decap cells could break spacing to the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every supply pin is on its net, and every signal net with two pins or more has wires.
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "unrouted: [$net getName]"
    }
}
if {$open_supplies || $unrouted} {
    error "$open_supplies supply pins without a net, $unrouted signal nets without wires"
}

save_stage 15_final
write_def [stage_file final def]
write_verilog -remove_cells [concat $::env(TAPCELL_MASTER) $::env(FILL_CELLS)] [stage_file final v]

source $::env(TIMING_EXTRACTION_SCRIPT)
report_clock_slack final 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [stage_file final_paths txt]
report_checks -path_delay min -group_path_count 5 -digits 1 >> [stage_file final_paths txt]
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

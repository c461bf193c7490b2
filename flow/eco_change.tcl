# A late change on the base's routed database: the changed netlist goes in, new cells are placed and
# stitched, changed nets are routed again

source flow/common.tcl
set_thread_count $::env(THREADS)

set eco $::env(ECO)
read_db [file join $::env(ECO_BASE_DIR) $::env(ECO_BASE_STAGE).odb]
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# Worst setup and hold slack of each corner on its own
proc report_corner_slack {stage} {
    set table [open [stage_file ${stage}_corners txt] w]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
                lappend worst [sta::time_sta_ui [$end slack]]
            }
            set line [format "%s %-4s %-5s WNS %s ps" $stage $corner $check \
                [expr {[llength $worst] ? [format %.1f [tcl::mathfunc::min {*}$worst]] : "none"}]]
            puts $line
            puts $table $line
        }
    }
    close $table
}

# Base timing
source $::env(TIMING_EXTRACTION_SCRIPT)
report_clock_slack ${eco}_base 1
report_corner_slack ${eco}_base

remove_fillers

# Cells of the base and their places, to count and hold them
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

global_route -start_incremental

# Spare flops that new registers take are renamed, so that each pairs with its register by name.
set spares_used 0
set spare_names {}
set spare_file [open [stage_file eco_spares txt]]
while {[gets $spare_file line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] spare register
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        error "no spare flop $spare for $register"
    }
    $inst rename $register
    dict set base_cells $register [dict get $base_cells $spare]
    dict unset base_cells $spare
    dict set spare_names $spare $register
    incr spares_used
}
close $spare_file

source $::env(ECO_NETLIST_SCRIPT)

# The change replaced some constrained cells, so the constraints are read again.
read_constraints
set_propagated_clock [all_clocks]

# New registers that no chain holds yet go in front of the nearest chain flop on the same clock. The new
# register takes over what fed that flop's scan input, buffers included, and drives it in turn.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|HB\d|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_registers {}
set register_file [open [stage_file eco_new_registers txt]]
while {[gets $register_file line] >= 0} {
    lappend new_registers [string trim $line]
}
close $register_file

# A flop is in a chain when its scan input is driven, and not by a tie cell.
proc in_chain {flop} {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {![string match TIE* [[[$iterm getInst] getMaster] getName]]}]
        }
    }
    return 0
}

set chain_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_registers [$inst getName]] < 0
            && [in_chain $inst]} {
        dict lappend chain_flops [clock_port $inst] $inst
    }
}

set inserted {}
foreach name $new_registers {
    set flop [$block findInst $name]
    if {[in_chain $flop]} {
        continue
    }
    [$flop findITerm SI] disconnect
    lassign [centre $flop] x y
    set nearest NULL
    set best inf
    foreach candidate [dict get $chain_flops [clock_port $flop]] {
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
            set nearest $candidate
            set best $distance
        }
    }
    set next_si [$nearest findITerm SI]
    set feed [$next_si getNet]
    [$flop findITerm SI] connect $feed
    $next_si disconnect
    set qn [$flop findITerm QN]
    if {[set output [$qn getNet]] eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        $qn connect $output
    }
    $next_si connect $output
    dict lappend inserted [$nearest getName] $name
    puts [format "Scan: %s goes in front of %s, %.1f um away" $name [$nearest getName] \
        [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Chains of the change, from the base's record
set chain_in [open [file join $::env(ECO_BASE_DIR) scan_chains.txt]]
set chain_out [open [stage_file scan_chains txt] w]
while {[gets $chain_in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields word chain clock count
    set through ""
    set members [lrange $fields 4 end]
    if {[string match u_lane*/scan_out* [lindex $members 0]]} {
        set through [lindex $members 0]
        set members [lrange $members 1 end]
    }
    set result {}
    foreach member $members {
        if {[dict exists $spare_names $member]} {
            set member [dict get $spare_names $member]
        }
        if {[dict exists $inserted $member]} {
            lappend result {*}[dict get $inserted $member]
        }
        if {[$block findInst $member] ne "NULL"} {
            lappend result $member
        }
    }
    puts $chain_out "chain $chain $clock [llength $result] $through [join $result { }]"
}
close $chain_in
close $chain_out

# The change ties every constant pin with a tie cell of its own. A new tie within ECO_TIE_SHARE of a tie of
# the same kind hands its loads over and goes, which saves most of them. Spare ties stay with their spares.
set share_distance [microns $::env(ECO_TIE_SHARE)]
set ties {}
set new_ties {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[dict exists $base_cells [$inst getName]]} {
        lappend ties $inst
    } else {
        lappend new_ties $inst
    }
}
set shared 0
foreach tie $new_ties {
    set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]]
    lassign [centre $tie] x y
    set nearest NULL
    set best $share_distance
    foreach candidate $ties {
        if {[$candidate getMaster] ne [$tie getMaster]} {
            continue
        }
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance <= $best} {
            set nearest $candidate
            set best $distance
        }
    }
    if {$nearest eq "NULL"} {
        lappend ties $tie
        continue
    }
    set target [[lindex [$nearest getITerms] [lsearch -exact [lmap iterm [$nearest getITerms] { $iterm isOutputSignal }] 1]] getNet]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr shared
}
puts "Ties: $shared of [llength $new_ties] new ties shared"

# Only new and resized cells move: every other cell is held where the base had it.
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        continue
    }
    lassign [dict get $base_cells $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
            && [$inst getPlacementStatus] ne "FIXED"} {
        $inst setPlacementStatus LOCKED
        incr held
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 3]
    }
}
check_placement -verbose

# Cells added, removed, resized and moved against the base
proc count_changes {stage} {
    upvar ::base_cells base_cells
    set block [ord::get_db_block]
    set changes [dict create added {} resized {} moved {} removed 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $base_cells $name]} {
            dict lappend changes added $inst
            continue
        }
        lassign [dict get $base_cells $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            dict lappend changes resized $inst
        }
        if {$location ne [$inst getLocation]} {
            dict lappend changes moved $inst
        }
    }
    dict for {name cell} $base_cells {
        if {[$block findInst $name] eq "NULL"} {
            dict incr changes removed
        }
    }
    set summary [open [stage_file ${stage}_cells txt] w]
    foreach kind {added resized moved} {
        puts [format "%s cells %-8s %6d" $stage $kind [llength [dict get $changes $kind]]]
        puts $summary [format "cells %-8s %6d" $kind [llength [dict get $changes $kind]]]
    }
    puts [format "%s cells %-8s %6d" $stage removed [dict get $changes removed]]
    puts $summary [format "cells %-8s %6d" removed [dict get $changes removed]]
    foreach kind {added resized moved} {
        foreach inst [dict get $changes $kind] {
            puts $summary "$kind [$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $summary
    return $changes
}
set changes [count_changes ${eco}_netlist]
puts "${eco}_netlist spares used $spares_used"

# Nets of every added, resized or moved cell lose their wires, as the change's own nets did.
set touched {}
foreach inst [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL"} {
        incr rerouted
    }
}
puts "${eco}_netlist nets rerouted $rerouted"

global_route -end_incremental -congestion_report_file [stage_file ${eco}_congestion rpt]
detailed_route -output_drc [stage_file ${eco}_route_drc rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -or_seed 1 -verbose 1
source $::env(WIRING_CHECK_SCRIPT)

# The change's new logic comes unbuffered, so the routed repair of the base runs on it too.
if {$::env(ECO_REPAIR)} {
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(TIMING_EXTRACTION_SCRIPT)
    report_clock_slack ${eco}_routed 1
    source $::env(ROUTED_REPAIR_SCRIPT)
}

# Filler, supplies and a last check that every signal net is wired
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "unrouted: [$net getName]"
    }
}

if {$unrouted} {
    error "$unrouted signal nets without wires"
}

count_changes $eco

save_stage 16_$eco
write_def [stage_file final def]
write_verilog -remove_cells [concat $::env(TAPCELL_MASTER) $::env(FILL_CELLS)] [stage_file final v]

source $::env(TIMING_EXTRACTION_SCRIPT)
report_clock_slack $eco 1
report_corner_slack $eco
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [stage_file ${eco}_paths txt]
report_checks -path_delay min -group_path_count 5 -digits 1 >> [stage_file ${eco}_paths txt]
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

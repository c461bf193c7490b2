# Scan chains stitched by location: in the top, chain 0 is in_clk alone and chains 1 to 15 run on core_clk

source flow/common.tcl
load_stage 8_spares

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {none {}}
}

# The input behind buffers, inverters and clock gates
proc source_of {net} {
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "inst"} {
            return [list $kind $driver]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB\d|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $driver]
        }
    }
    return {none {}}
}

proc clock_of {flop} {
    lassign [source_of [[$flop findITerm CLK] getNet]] kind driver
    if {$kind ne "port"} {
        error "no clock port reaches [$flop getName]"
    }
    $driver getName
}

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_of $inst] $inst
    }
}

# A synchronizer's first stage takes a reset port or a flop of the other clock straight into D.
proc first_stage {flop clock} {
    lassign [source_of [[$flop findITerm D] getNet]] kind driver
    if {$kind eq "port"} {
        return [expr {[$driver getName] in {core_rst_n in_rst_n}}]
    }
    if {$kind eq "inst" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        return [expr {[clock_of [$driver getInst]] ne $clock}]
    }
    return 0
}

# The clock gate (or clock port) behind a flop, before the tree is built
proc gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "inst"} {
            return port
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB\d|CKINV)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

# Serpentine order over strips of the core, one clock gate's flops after another. A chain that steps from
# one gate's branch to another's crosses the skew between them, which took most of the hold buffers on
# scan inputs, so each gate's flops stay together, and the gates follow their first flop's place.
set strip [microns 5.4]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band [expr {$y / $::strip}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set groups {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        dict lappend groups [gate_of [lindex $item 2]] [lindex $item 2]
    }
    concat {*}[dict values $groups]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[set net [$bterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set qn [$flop findITerm QN]
    if {[set net [$qn getNet]] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $qn connect $net
    }
    return $net
}

# The RTL ties scan_out low; that driver goes.
proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        lassign [driver_of $net] kind driver
        odb::dbNet_destroy $net
        set net NULL
        if {$kind eq "inst"} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}

# Each of the lane's scan ports moves along the south edge to below the flop it serves, so that the port paths
# stay short, but never out of the level's pin window: the lane keeps its pins 2 um clear of the two stores beside its
# pin edge, and the top keeps them 5 um from the corners.
if {$::env(LEVEL) eq "lane"} {
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeregfile_128x64 { set window_low [expr {[[$inst getBBox] xMax] + [microns 2.0]}] }
            fakeregfile_64x64 { set window_high [expr {[[$inst getBBox] xMin] - [microns 2.0]}] }
        }
    }
} else {
    set window_low [expr {[[$block getDieArea] xMin] + [microns 5.0]}]
    set window_high [expr {[[$block getDieArea] xMax] - [microns 5.0]}]
}
set used_tracks {}
proc move_pin {name flop} {
    # The top's scan pins stay where release 1.0.1 has them (flow/top_pin_places.tcl), since the block's LEF is
    # frozen with them: only the lane's still move with their chains.
    if {$::env(LEVEL) ne "lane"} {
        return
    }
    set block [ord::get_db_block]
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set track [microns 0.048]
    set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
    set low [expr {(($::window_low + $half_width + $track - 1) / $track) * $track + [microns 0.012]}]
    set high [expr {(($::window_high - $half_width) / $track) * $track + [microns 0.012] - $track}]
    set x [expr {([[$flop getBBox] xMin] / $track) * $track + [microns 0.012]}]
    set x [expr {min(max($x, $low), $high)}]
    set step [expr {4 * $track}]
    while {[lsearch -exact $::used_tracks $x] >= 0} {
        if {$x + $step > $high} {
            set step [expr {-$step}]
        }
        set x [expr {$x + $step}]
    }
    lappend ::used_tracks $x
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set micron [$block getDbUnitsPerMicron]
    place_pin -pin_name $name -layer [[$box getTechLayer] getName] \
        -location [list [expr {double($x) / $micron}] [expr {double([$box yMin] + $height / 2) / $micron}]] \
        -pin_size [list [expr {double($width) / $micron}] [expr {double($height) / $micron}]]
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend used_tracks [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}

proc stitch {chain start members clock} {
    set block [ord::get_db_block]

    # No chain ends on a synchronizer's first stage: the nearest flop that is none takes the end.
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [first_stage [lindex $members $last] $clock]} {
        incr last -1
    }
    if {$last != [llength $members] - 1} {
        set moved [lindex $members $last]
        set members [lreplace $members $last $last]
        lappend members $moved
    }

    set previous $start
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    if {[llength $members] > 0} {
        move_pin "scan_out\[$chain\]" [lindex $members end]
    }
    return $members
}

proc lane_output_net {lane index} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $lane] findITerm "scan_out\[$index\]"]
    if {[set net [$iterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create $block "${lane}_scan_out_$index"]
        $iterm connect $net
    }
    return $net
}

proc x_of {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set chain_file [open [stage_file scan_chains txt] w]
proc record {chain clock members {through ""}} {
    puts $::chain_file "chain $chain $clock [llength $members] $through [join [lmap flop $members { $flop getName }] { }]"
    puts [format "Scan chain %2d on %-8s %6d flops %s" $chain $clock [llength $members] $through]
}

if {$::env(LEVEL) eq "lane"} {
    # The lane's chains share its flops evenly.
    set ordered [serpentine [dict get $flops clk]]
    set count $::env(LANE_SCAN_CHAINS)
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set members [stitch $chain [port_net "scan_in\[$chain\]"] $members clk]
        move_pin "scan_in\[$chain\]" [lindex $members 0]
        record $chain clk $members
    }
} else {
    # in_clk chain
    set members [stitch 0 [port_net "scan_in\[0\]"] [serpentine [dict get $flops in_clk]] in_clk]
    move_pin "scan_in\[0\]" [lindex $members 0]
    record 0 in_clk $members

    # Lane chains: scan_in reaches the lane's own chain in the RTL, and the lane's scan output goes on
    # through spine flops. Their lengths come from the lane's stitch, so that all 15 core_clk chains come
    # out equal.
    set lane_lengths {}
    set lane_file [open [file join $::env(LANE_BUILD_DIR) scan_chains.txt]]
    while {[gets $lane_file line] >= 0} {
        lappend lane_lengths [lindex $line 3]
    }
    close $lane_file
    set lane_chains [expr {6 * $::env(LANE_SCAN_CHAINS)}]
    set spine_chains [expr {$::env(SCAN_CHAINS) - $::env(SCAN_IN_CLK_CHAINS) - $lane_chains}]
    set spine_flops [dict get $flops core_clk]
    set total [expr {[llength $spine_flops] + 6 * [tcl::mathop::+ {*}$lane_lengths]}]
    set per_chain [expr {double($total) / ($lane_chains + $spine_chains)}]

    # The spine's flops go by x into three columns, one under each pair of lanes. Each column feeds the four
    # lane chains above and below it and then holds one chain of its own.
    # Chain 2l + 1 + k runs through chain k of lane l, as the RTL wires scan_in; chains 13 to 15 are the
    # spine's own.
    set by_x [lmap item [lsort -integer -index 0 [lmap flop $spine_flops { list [x_of $flop] $flop }]] { lindex $item 1 }]
    set taken 0
    for {set column 0} {$column < 3} {incr column} {
        foreach lane [list $column [expr {$column + 3}]] {
            for {set index 0} {$index < $::env(LANE_SCAN_CHAINS)} {incr index} {
                set chain [expr {$::env(LANE_SCAN_CHAINS) * $lane + $::env(SCAN_IN_CLK_CHAINS) + $index}]
                set tail [expr {max(0, round($per_chain - [lindex $lane_lengths $index]))}]
                set members [serpentine [lrange $by_x $taken [expr {$taken + $tail - 1}]]]
                incr taken [llength $members]
                set members [stitch $chain [lane_output_net u_lane$lane $index] $members core_clk]
                move_pin "scan_in\[$chain\]" [[ord::get_db_block] findInst u_lane$lane]
                record $chain core_clk $members "u_lane$lane/scan_out\[$index\]"
            }
        }
        set chain [expr {$::env(SCAN_IN_CLK_CHAINS) + $lane_chains + $column}]
        set spine_count [expr {$column < 2 ? round($per_chain) : [llength $by_x] - $taken}]
        set members [serpentine [lrange $by_x $taken [expr {$taken + $spine_count - 1}]]]
        incr taken [llength $members]
        set members [stitch $chain [port_net "scan_in\[$chain\]"] $members core_clk]
        move_pin "scan_in\[$chain\]" [lindex $members 0]
        record $chain core_clk $members
    }
}
close $chain_file

save_stage 9_stitch

# A late change on the base's routed database: the changed netlist goes in, new cells are placed and
# stitched, changed nets are routed again

source flow/common.tcl
set_thread_count $::env(THREADS)

set eco $::env(ECO)
read_db [file join $::env(ECO_BASE_DIR) $::env(ECO_BASE_STAGE).odb]
# A change may take cell flavours that its base never used: their abstracts join the database.
foreach lef $::env(SC_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}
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

# A changed lane's outputs keep their base arrival, within ECO_OUTPUT_TOLERANCE: the top was closed against the
# base lane's views, and its own paths from the lane's pins are no part of the lane's budget. The base's slack
# of each output is kept, and after the netlist change and its repair an output that lost more than the
# tolerance gets a larger output delay, by the slack lost, while the cells on its path are sized.
set base_output_slack {}
if {$::env(ECO_OUTPUT_TOLERANCE) ne ""} {
    foreach port [get_ports -filter "direction == output"] {
        set ends [find_timing_paths -to $port -path_delay max]
        if {[llength $ends]} {
            dict set base_output_slack [get_full_name $port] [get_property [lindex $ends 0] slack]
        }
    }
}

proc output_slack {port} {
    set ends [find_timing_paths -to $port -path_delay max]
    if {![llength $ends]} {
        error "no timed path to output [get_full_name $port]"
    }
    return [get_property [lindex $ends 0] slack]
}

proc hold_output_arrivals {} {
    set held 0
    dict for {name base_slack} $::base_output_slack {
        set port [get_ports $name]
        set slack [output_slack $port]
        set lost [expr {$base_slack - $::env(ECO_OUTPUT_TOLERANCE) - $slack}]
        if {$lost <= 0} {
            continue
        }
        # The output's delay, from the slack with a zero delay on the same clock and reference, which the new
        # delay then replaces
        set reference [at_mean_arrival core_clk]
        set_output_delay {*}$reference -max 0 $port
        set delay [expr {[output_slack $port] - $slack}]
        set_output_delay {*}$reference -max [expr {$delay + $lost}] $port
        set now [output_slack $port]
        if {abs($now - ($slack - $lost)) > 0.5} {
            error "output $name: slack $now after its delay grew by $lost, not [expr {$slack - $lost}]"
        }
        puts [format "Output %s: %.1f ps slack against %.1f in the base, delay %.1f + %.1f ps" $name $slack \
            $base_slack $delay $lost]
        incr held
    }
    puts "Outputs held to their base arrival: $held"
}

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

# Port buffers of the base, which the netlist change may drop or bypass
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]
                && (([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal])
                    || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]))} {
            dict set port_buffers [$bterm getName] [list [$inst getName] [$bterm getIoType]]
        }
    }
}

# The netlist change mends a few signals with gates of its own choice, so the dont-use list holds from here on
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_NETLIST_SCRIPT)

# Every port keeps its buffer: a dropped one comes back under its own name, master and place, and new
# loads of an input port move behind its buffer, since the ports' rules want no logic at a pin.
set restored_buffers 0
set moved_loads 0
dict for {port entry} $port_buffers {
    lassign $entry name direction
    set net [[$block findBTerm $port] getNet]
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
        lassign [dict get $base_cells $name] master location orient status
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $buffer setOrient $orient
        $buffer setLocation {*}$location
        $buffer setPlacementStatus $status
        set inner [odb::dbNet_create $block ${name}_eco]
        if {$direction eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $inner
                }
            }
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        incr restored_buffers
    }
    if {$direction eq "INPUT"} {
        set inner [[$buffer findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $buffer && [$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $inner
                incr moved_loads
            }
        }
    }
}
puts "Port buffers: $restored_buffers restored, $moved_loads loads moved behind them"

# Inverter pairs that the netlist change left (a new inverter on either side, one load between them) go,
# and the second one's loads take the first one's input.
set pairs_removed 0
foreach name [lmap inst [$block getInsts] { $inst getName }] {
    set first [$block findInst $name]
    if {$first eq "NULL" || ![string match INV* [[$first getMaster] getName]] || [$first isDoNotTouch]
            || [string match spare_* $name]} {
        continue
    }
    set input [[$first findITerm A] getNet]
    set middle [[$first findITerm Y] getNet]
    if {$input eq "NULL" || $middle eq "NULL" || [llength [$middle getBTerms]] > 0
            || [$input getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads {}
    foreach iterm [$middle getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set second [[lindex $loads 0] getInst]
    if {![string match INV* [[$second getMaster] getName]] || [$second isDoNotTouch]
            || [string match spare_* [$second getName]]
            || ([dict exists $base_cells $name] && [dict exists $base_cells [$second getName]])} {
        continue
    }
    set output [[$second findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $second} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $second
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    incr pairs_removed
}
puts "Inverter pairs: $pairs_removed removed"

# New gates go onto free cells where one stands near: a base cell of the same function that the change
# removed, which keeps its name and place, or a spare gate, which keeps its own. Spare AO22 cells serve as
# AND2 (second pair left tied low) and as OR2 (inputs doubled).
set reuse_distance [microns $::env(ECO_REUSE_DISTANCE)]
set spare_pins {
    INV {INVx2 {A A Y Y}}
    NAND2 {NAND2x1 {A A B B Y Y}}
    NOR2 {NOR2x1 {A A B B Y Y}}
    XNOR2 {XNOR2x1 {A A B B Y Y}}
    AO22 {AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}
    AND2 {AO22x1 {A A1 B A2 Y Y}}
    OR2 {AO22x1 {A {A1 A2} B {B1 B2} Y Y}}
}

proc function_of {master} {
    regsub {x[0-9p]+(f|_ASAP7).*$} $master {} function
    return $function
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set free_cells {}
dict for {name cell} $base_cells {
    if {[$block findInst $name] eq "NULL" && ![string match SDF* [lindex $cell 0]]} {
        dict set free_cells $name [list removed [function_of [lindex $cell 0]] {*}$cell]
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_tie $name] && [[output_pin $inst] getNet] eq "NULL"
            && ![string match SDF* [[$inst getMaster] getName]]} {
        dict set free_cells $name [list spare [[$inst getMaster] getName] [$inst getLocation]]
    }
}

set pairs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} {
        continue
    }
    set function [function_of [[$inst getMaster] getName]]
    # A gate that drives many pins keeps a cell of its own, which the repair may size up freely.
    set output [output_pin $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"
            && [llength [[$output getNet] getITerms]] - 1 > $::env(ECO_REUSE_FANOUT)} {
        continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    dict for {free cell} $free_cells {
        lassign $cell kind free_function
        if {$kind eq "removed"} {
            if {$free_function ne $function || $width > [[[ord::get_db] findMaster [lindex $cell 2]] getWidth]} {
                continue
            }
            lassign [lindex $cell 3] fx fy
        } else {
            if {![dict exists $spare_pins $function]
                    || ![string match "[lindex [dict get $spare_pins $function] 0]_*" $free_function]} {
                continue
            }
            lassign [lindex $cell 2] fx fy
        }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance <= $reuse_distance} {
            lappend pairs [list $distance $name $free]
        }
    }
}

set reused {removed 0 spare 0}
set done {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance name free
    if {[dict exists $done $name] || [dict exists $done $free]} {
        continue
    }
    dict set done $name 1
    dict set done $free 1
    set inst [$block findInst $name]
    set cell [dict get $free_cells $free]
    if {[lindex $cell 0] eq "removed"} {
        lassign $cell kind function master location orient
        $inst rename $free
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    } else {
        set spare [$block findInst $free]
        $spare setDoNotTouch 0
        foreach {pin spare_pins_of} [lindex [dict get $spare_pins [function_of [[$inst getMaster] getName]]] 1] {
            set net [[$inst findITerm $pin] getNet]
            [$inst findITerm $pin] disconnect
            foreach spare_pin $spare_pins_of {
                [$spare findITerm $spare_pin] disconnect
                if {$net ne "NULL"} {
                    [$spare findITerm $spare_pin] connect $net
                }
            }
        }
        odb::dbInst_destroy $inst
    }
    dict incr reused [lindex $cell 0]
}
puts "Reuse: [dict get $reused removed] removed base cells and [dict get $reused spare] spare gates take new gates"

# A register that the change reads far from its own place gets a copy on a free spare flop of its unit, the
# one nearest the new cells that read it. The copy shares the register's D and clock, so it holds the same
# value, and it takes over those new cells, which else hang behind the base's buffers at the end of a long
# wire. The spare keeps its name and its place in the chain.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|HB\d)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

foreach register $::env(ECO_COPY_REGISTERS) {
    set flop [$block findInst $register]
    if {$flop eq "NULL"} {
        error "no register $register to copy"
    }
    set readers {}
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst eq $flop} {
                continue
            }
            if {![dict exists $base_cells [$inst getName]] || [string match spare_* [$inst getName]]} {
                lappend readers $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[output_pin $inst] getNet]
            }
        }
    }
    if {[llength $readers] == 0} {
        continue
    }
    set x_sum 0
    set y_sum 0
    foreach iterm $readers {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set x [expr {$x_sum / [llength $readers]}]
    set y [expr {$y_sum / [llength $readers]}]
    set unit [lindex [split $register .] 0]
    set copy NULL
    set best inf
    foreach inst [$block getInsts] {
        if {![string match spare_${unit}_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]
                || ![string match spare_* [[[$inst findITerm D] getNet] getName]]
                || [clock_root $inst] ne [clock_root $flop]} {
            continue
        }
        lassign [$inst getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
            set copy $inst
            set best $distance
        }
    }
    if {$copy eq "NULL"} {
        puts "Copy: no free spare flop for $register"
        continue
    }
    [$copy findITerm D] disconnect
    [$copy findITerm D] connect [[$flop findITerm D] getNet]
    set output [[$copy findITerm QN] getNet]
    foreach iterm $readers {
        $iterm disconnect
        $iterm connect $output
    }
    puts "Copy: [$copy getName] holds $register for [llength $readers] new pins"
}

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
# the same kind, spare ties included, hands its loads over and goes, which saves most of them. A tie takes
# at most ECO_TIE_LOADS pins, so that its wire stays short.
set share_distance [microns $::env(ECO_TIE_SHARE)]
set ties {}
set new_ties {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $base_cells [$inst getName]]} {
        lappend ties $inst
    } else {
        lappend new_ties $inst
    }
}
# Loads of a tie, leaving out the spare cells beside it
proc tie_loads {tie} {
    set loads 0
    foreach iterm [[[output_pin $tie] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            incr loads
        }
    }
    return $loads
}

set shared 0
foreach tie $new_ties {
    set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]]
    lassign [centre $tie] x y
    set nearest NULL
    set best $share_distance
    foreach candidate $ties {
        if {[$candidate getMaster] ne [$tie getMaster]
                || [tie_loads $candidate] >= $::env(ECO_TIE_LOADS)} {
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

# The layout tool places some base cells that it gave a new function near their new loads. Those that still
# fit go back to their own place when that is within ECO_REUSE_DISTANCE, since a moved cell counts against
# the change's bound.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        continue
    }
    lassign [dict get $base_cells $name] master location orient
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    if {$location ne [$inst getLocation] && [$inst getPlacementStatus] ne "FIXED"
            && abs($new_x - $x) + abs($new_y - $y) <= $reuse_distance
            && [[$inst getMaster] getWidth] <= [[[ord::get_db] findMaster $master] getWidth]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
}
puts "Restored: $restored base cells back at their own places"

# Base cells that the change left as they were, in master and place, and that share no signal net with a
# new cell. Repairs hold them under dont_touch, so that only the change and the cells at its edge are sized.
proc held_cells {} {
    upvar ::base_cells base_cells
    set block [ord::get_db_block]
    set edge {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                foreach other [$net getITerms] {
                    dict set edge [[$other getInst] getName] 1
                }
            }
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_cells $name] && ![dict exists $edge $name] && ![$inst isDoNotTouch]} {
            lassign [dict get $base_cells $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

# The change's logic comes unbuffered and at the smallest sizes. It is sized on estimated wires before it is
# placed for good. Setup repair sizes, swaps pins and changes threshold voltage, and never sizes down; a
# buffer counts against the change's bound, so buffers come only where ECO_SETUP_BUFFERS allows them, for
# ends that still miss the clock.
# Tie cells stay as shared: the repair would else give each tied pin a tie of its own, and a constant
# net has no timing to gain.
# Whether the slew sizing may take a master: none on the dont-use list, except a scan flop whose plain twin
# synthesis may use (the scan swap's own rule), since the sizing must not place what the target check rejects.
proc sizing_allowed {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            if {[regexp {^SDFH(x\d+)(_ASAP7_75t_\w+)$} $master -> size suffix]} {
                set twin DFFHQN$size$suffix
                return [expr {[[ord::get_db] findMaster $twin] ne "NULL" && [sizing_allowed $twin]}]
            }
            return 0
        }
    }
    return 1
}

# The repair sets apart ends that lie far behind the rest, as a changed lane's outputs can. Cells that drive the
# worst path to such an output, but for the base's held cells, then take the next size or the fastest flavour,
# one at a time, where that wins slack at the output, until the output is back within its tolerance or no
# change wins. A grown cell counts as moved, as in the slew sizing.
proc faster_masters {master} {
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)(_ASAP7_75t_)(\w+)$} $master -> kind size fast prefix flavour]} {
        return {}
    }
    set masters {}
    foreach candidate [list ${kind}x$size$fast${prefix}SL] {
        if {$candidate ne $master} {
            lappend masters $candidate
        }
    }
    foreach larger {2 3 4 5 6 8 10 11 12 13 16} {
        if {$larger > $size} {
            lappend masters ${kind}x$larger$fast$prefix$flavour ${kind}x$larger$fast${prefix}SL
            break
        }
    }
    set usable {}
    foreach candidate $masters {
        if {[[ord::get_db] findMaster $candidate] ne "NULL" && [sizing_allowed $candidate]} {
            lappend usable $candidate
        }
    }
    return $usable
}

proc speed_held_outputs {held_cells} {
    set held [dict create]
    foreach inst $held_cells {
        dict set held [$inst getName] 1
    }
    set block [ord::get_db_block]
    set changed 0
    dict for {name base_slack} $::base_output_slack {
        set port [get_ports $name]
        for {set round 0} {$round < 20} {incr round} {
            set slack [output_slack $port]
            if {$slack >= $base_slack - $::env(ECO_OUTPUT_TOLERANCE)} {
                break
            }
            set best {}
            set best_slack $slack
            foreach point [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                    continue
                }
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || [dict exists $held [$inst getName]] || [$inst isDoNotTouch]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                foreach candidate [faster_masters $master] {
                    replace_cell $inst $candidate
                    set trial [output_slack $port]
                    replace_cell $inst $master
                    if {$trial > $best_slack + 0.5} {
                        set best [list $inst $candidate]
                        set best_slack $trial
                    }
                }
            }
            if {![llength $best]} {
                break
            }
            lassign $best inst candidate
            puts [format "Output %s: %s from %s to %s, slack %.1f to %.1f ps" $name [$inst getName] \
                [[$inst getMaster] getName] $candidate $slack $best_slack]
            replace_cell $inst $candidate
            incr changed
        }
        puts [format "Output %s: %.1f ps slack, %.1f in the base" $name [output_slack $port] $base_slack]
    }
    puts "Cells sized for held outputs: $changed"
}

proc tie_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Parasitics for the repair on the unrouted change (ECO_REPAIR_PARASITICS): "extracted" keeps the base's
# extraction on the nets that the change left alone, and the timer estimates the nets whose pins changed;
# "placement" estimates every net from the placement.
proc eco_parasitics {} {
    if {$::env(ECO_REPAIR_PARASITICS) eq "placement"} {
        estimate_parasitics -placement
    } elseif {$::env(ECO_REPAIR_PARASITICS) ne "extracted"} {
        error "ECO_REPAIR_PARASITICS is $::env(ECO_REPAIR_PARASITICS), not extracted or placement"
    }
}

if {$::env(ECO_REPAIR)} {
    set held [concat [held_cells] [tie_cells]]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    set_dont_use $::env(DONT_USE_CELLS)
    eco_parasitics
    report_worst_slack -max -digits 1
    if {$::env(ECO_REPAIR_DESIGN)} {
        repair_design
    }
    repair_timing -setup -sequence size,swap,vt_swap -skip_size_down -setup_margin $::env(ECO_SETUP_MARGIN)
    # Where the level allows buffers, ends that sizing left short get them, and no margin beyond the clock
    if {$::env(ECO_SETUP_BUFFERS)} {
        repair_timing -setup -sequence size,swap,vt_swap,buffer -skip_size_down -setup_margin 0
    }
    # Outputs that lost more than their tolerance get larger output delays for the sizing of their paths alone,
    # and every later repair times the level against its own constraints.
    if {[dict size $base_output_slack]} {
        hold_output_arrivals
        speed_held_outputs $held
        read_constraints
        set_propagated_clock [all_clocks]
        eco_parasitics
    }
    report_worst_slack -max -digits 1
    foreach inst $held {
        $inst setDoNotTouch 0
    }

    # Drivers of nets within ECO_SLEW_MARGIN percent of their slew limit on estimated wires take the next
    # size up, since the routed wires come out longer. A grown cell counts as moved, a buffer as added.
    set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}] [current_design]
    for {set round 0} {$round < 3} {incr round} {
        report_check_types -max_slew -violators > [stage_file ${eco}_slew txt]
        set grown 0
        set report [open [stage_file ${eco}_slew txt]]
        while {[gets $report line] >= 0} {
            if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> cell_name pin_name]} {
                continue
            }
            set net [[[$block findInst $cell_name] findITerm $pin_name] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [[$driver getMaster] getName]
                if {[$driver isDoNotTouch] || ![regexp {^([A-Z0-9]+)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> kind size fast suffix]} {
                    continue
                }
                foreach larger {2 3 4 5 6 8 10 11 12 13 16} {
                    if {$larger > $size && [[ord::get_db] findMaster ${kind}x$larger$fast$suffix] ne "NULL"
                            && [sizing_allowed ${kind}x$larger$fast$suffix]} {
                        replace_cell $driver ${kind}x$larger$fast$suffix
                        incr grown
                        break
                    }
                }
            }
        }
        close $report
        puts "Slew sizing round $round: $grown drivers grown"
        if {$grown == 0} {
            break
        }
        eco_parasitics
    }
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
}

# Only new cells and cells that grew move: every other cell is held where the base had it.
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        continue
    }
    lassign [dict get $base_cells $name] master location
    if {[[$inst getMaster] getWidth] <= [[[ord::get_db] findMaster $master] getWidth]
            && $location eq [$inst getLocation] && [$inst getPlacementStatus] ne "FIXED"} {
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
    # Sign-off pairs cells by name, so a spare flop renamed to its register counts as added as well.
    set bound [expr {[llength [dict get $changes added]] + [dict size $::spare_names]
        + [llength [dict get $changes moved]]}]
    puts [format "%s cells %-8s %6d of %d" $stage bound $bound $::env(ECO_CELL_BOUND)]
    puts $summary [format "cells %-8s %6d of %d" bound $bound $::env(ECO_CELL_BOUND)]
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

# Nets of every added, resized or moved cell lose their wires, as the change's own nets did. A cell that
# only changed flavour keeps its footprint and pins, and so its wires.
proc flavour_only {inst} {
    upvar ::base_cells base_cells
    set base_master [lindex [dict get $base_cells [$inst getName]] 0]
    set pattern {_ASAP7_75t_(L|R|SL)$}
    return [expr {[regsub $pattern $base_master {}] eq [regsub $pattern [[$inst getMaster] getName] {}]}]
}
set touched {}
set rewired [concat [dict get $changes added] [dict get $changes moved]]
foreach inst [dict get $changes resized] {
    if {![flavour_only $inst]} {
        lappend rewired $inst
    }
}
foreach inst $rewired {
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

# Routed repair of the change's own cells, the rest of the base held as before
if {$::env(ECO_REPAIR)} {
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(TIMING_EXTRACTION_SCRIPT)
    report_clock_slack ${eco}_routed 1
    set held [held_cells]
    foreach inst $held {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
    set ties [tie_cells]
    foreach inst $ties {
        $inst setDoNotTouch 1
    }
    source $::env(ECO_ROUTED_REPAIR_SCRIPT)
    foreach inst $held {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 3]
    }
    foreach inst $ties {
        $inst setDoNotTouch 0
    }
}

# Last swaps of flavour on the routed, extracted layout, over every cell of the level: a swap keeps the cell's
# footprint, place and wires, so it adds or moves nothing. Tie cells stay as they are. The scan flops, which
# no other repair may take, may swap flavour here, since a swap keeps the flop and its chain.
if {$::env(ECO_VT_MARGIN) > 0} {
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use [get_lib_cells */SDFH*]
    source $::env(TIMING_EXTRACTION_SCRIPT)
    report_worst_slack -max -digits 1
    set ties [tie_cells]
    foreach inst $ties {
        $inst setDoNotTouch 1
    }
    set masters_before {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_VT_MARGIN)
    foreach inst $ties {
        $inst setDoNotTouch 0
    }

    # The repair's flavour classes also hold other cells of the same footprint (BUFx5 beside BUFx4f), whose pins
    # lie elsewhere, and a swap keeps the wires. Such a cell goes back to its own cell in the flavour chosen.
    set own_cell 0
    foreach inst [$block getInsts] {
        # a cell that this repair added (a hold buffer beside a swap) had no master before it
        if {![dict exists $masters_before [$inst getName]]} {
            continue
        }
        set before [dict get $masters_before [$inst getName]]
        set after [[$inst getMaster] getName]
        if {$before ne $after && [regexp {^(\w+)_ASAP7_75t_\w+$} $before -> cell_before]
                && [regexp {^(\w+)_ASAP7_75t_(\w+)$} $after -> cell_after flavour] && $cell_before ne $cell_after} {
            replace_cell $inst ${cell_before}_ASAP7_75t_$flavour
            incr own_cell
        }
    }
    puts "Swaps of flavour: $own_cell cells back to their own cell"
    report_worst_slack -max -digits 1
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

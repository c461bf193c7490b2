# The change's netlist with the base's scan: flops swapped as in the base, chains and scan ports wired alike

source flow/common.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_timing_views slow
read_verilog $::env(ECO_SPLICED_NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set db [ord::get_db]
set base_dir $::env(ECO_BASE_DIR)

# Flops of the base and their masters, from its routed netlist. A Verilog escaped name becomes the
# database's name with its brackets escaped.
set base_flops {}
set netlist [open [file join $base_dir final.v]]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(SDFH\S+)\s+(\S+)\s+\(} $line -> master name]} {
        if {[string index $name 0] eq "\\"} {
            set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
        }
        dict set base_flops $name $master
    }
}
close $netlist

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# New registers by unit, and the clock of each unit's spare flops
proc unit_flops {unit} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match DFFHQN* [[$inst getMaster] getName]] && [string match "$unit.*" [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set new_registers {}
set unit_clocks {}
foreach {unit groups} $::env(SPARE_UNITS) {
    foreach inst [unit_flops $unit] {
        if {![dict exists $base_flops [$inst getName]]} {
            dict lappend new_registers $unit [$inst getName]
        }
    }
    dict set unit_clocks $unit [spare_clock $unit]
}

# New registers on their unit's spare clock take the unit's spare flops, which sit on that clock. Each such
# register gets the spare's master, so that the pair differs only in name.
set spare_file [open [stage_file eco_spares txt] w]
set spare_masters {}
set taken {}
set free_spares {}
foreach {unit groups} $::env(SPARE_UNITS) {
    if {![dict exists $new_registers $unit]} {
        continue
    }
    set spares {}
    for {set group 0} {$group < $groups} {incr group} {
        set index 0
        foreach master_name $::env(SPARE_GROUP) {
            if {[string match SDF* $master_name]} {
                lappend spares [list spare_${unit}_${group}_$index $master_name]
            }
            incr index
        }
    }
    foreach name [dict get $new_registers $unit] {
        if {[llength $spares] == 0} {
            break
        }
        if {[[[$block findInst $name] findITerm CLK] getNet] ne [dict get $unit_clocks $unit]} {
            continue
        }
        lassign [lindex $spares 0] spare master_name
        set spares [lrange $spares 1 end]
        dict set spare_masters $name $master_name
        dict set taken $spare $name
        puts $spare_file "$spare $name"
    }
    dict set free_spares $unit $spares
}
# A new register outside every spare unit takes a free spare flop of a unit on its own clock.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match DFFHQN* [[$inst getMaster] getName]] || [dict exists $base_flops $name]
            || [dict exists $spare_masters $name]} {
        continue
    }
    set in_unit 0
    foreach {unit groups} $::env(SPARE_UNITS) {
        if {[string match "$unit.*" $name]} {
            set in_unit 1
        }
    }
    if {$in_unit} {
        continue
    }
    foreach {unit groups} $::env(SPARE_UNITS) {
        if {![dict exists $free_spares $unit]} {
            set spares {}
            for {set group 0} {$group < $groups} {incr group} {
                set index 0
                foreach master_name $::env(SPARE_GROUP) {
                    if {[string match SDF* $master_name]} {
                        lappend spares [list spare_${unit}_${group}_$index $master_name]
                    }
                    incr index
                }
            }
            dict set free_spares $unit $spares
        }
        set spares [dict get $free_spares $unit]
        if {[llength $spares] == 0 || [[$inst findITerm CLK] getNet] ne [dict get $unit_clocks $unit]} {
            continue
        }
        lassign [lindex $spares 0] spare master_name
        dict set free_spares $unit [lrange $spares 1 end]
        dict set spare_masters $name $master_name
        dict set taken $spare $name
        puts $spare_file "$spare $name"
        break
    }
}
close $spare_file

# Scan swap: the base's master for its own flops, the spare's for those that take one
set swapped 0
set register_file [open [stage_file eco_new_registers txt] w]
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $base_flops $name]} {
        set master_name [dict get $base_flops $name]
    } elseif {[dict exists $spare_masters $name]} {
        set master_name [dict get $spare_masters $name]
        puts $register_file $name
    } else {
        set master_name SDFH${size}_$suffix
        puts $register_file $name
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $master_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
close $register_file

# Spare cells that the change leaves free stay in its netlist as the base has them, tied low, flops on their
# unit's clock and in their chains, so that the layout tool keeps them and the chains keep their order.
foreach {unit groups} $::env(SPARE_UNITS) {
    for {set group 0} {$group < $groups} {incr group} {
        set prefix spare_${unit}_$group
        set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_LOW_CELL)] ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low
        set index 0
        foreach master_name $::env(SPARE_GROUP) {
            set name ${prefix}_$index
            incr index
            if {[dict exists $taken $name]} {
                continue
            }
            set spare [odb::dbInst_create $block [$db findMaster $master_name] $name]
            foreach iterm [$spare getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect [dict get $unit_clocks $unit]
                } elseif {$pin eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {$pin ne "SI" && [$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
    }
}

proc output_net {flop} {
    set qn [$flop findITerm QN]
    if {[set net [$qn getNet]] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $qn connect $net
    }
    return $net
}

proc pin_net {iterm name} {
    if {[set net [$iterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low through buffers; the port is freed and the tie's cone goes once it has no load.
proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        set net NULL
        if {$driver ne "NULL"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
    }
}

# Chains in the base's order. A register that the change removed drops out, and a spare flop that a new
# register takes keeps its place under the register's name.
set spare_names {}
set spare_file [open [stage_file eco_spares txt]]
while {[gets $spare_file line] >= 0} {
    dict set spare_names {*}$line
}
close $spare_file
set dropped 0
set chain_file [open [file join $base_dir scan_chains.txt]]
while {[gets $chain_file line] >= 0} {
    # Plain split, because the names hold backslashes that a Tcl list would take away.
    set fields [regexp -all -inline {\S+} $line]
    set chain [lindex $fields 1]
    set members [lrange $fields 4 end]
    if {[regexp {^(u_lane\d+)/scan_out\[(\d+)\]$} [lindex $members 0] -> lane index]} {
        set previous [pin_net [[$block findInst $lane] findITerm "scan_out\[$index\]"] ${lane}_scan_out_$index]
        set members [lrange $members 1 end]
    } else {
        set previous [pin_net [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    }
    foreach name $members {
        if {[dict exists $spare_names $name]} {
            set name [dict get $spare_names $name]
        }
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            incr dropped
            puts "Scan: $name is not in the change's netlist"
            continue
        }
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
}
close $chain_file

puts "Scan netlist: $swapped flops swapped, [llength [dict keys $spare_names]] new registers on spare flops,\
    $dropped chain members dropped"
write_verilog [stage_file eco_netlist v]

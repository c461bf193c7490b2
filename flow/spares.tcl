# Spare cells for later metal changes, placed before the stitch so that their flops join the scan chains

source flow/common.tcl
load_stage 7_global

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster $::env(TIE_LOW_CELL)]
set scan_enable [[$block findBTerm scan_en] getNet]

foreach {unit groups} $::env(SPARE_UNITS) {
    # Middle of the unit's placed cells
    set count 0
    set x_sum 0.0
    set y_sum 0.0
    foreach inst [$block getInsts] {
        if {[string match "$unit\[./\]*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "no cells of $unit for its spare cells"
    }
    set x [expr {round($x_sum / $count)}]
    set y [expr {round($y_sum / $count)}]

    # The clock net that most of the unit's flops use. Spare flops hang on it, so that the tree keeps
    # room for them at its leaves and a later change only moves their data pins.
    set clock_users {}
    foreach inst [$block getInsts] {
        if {[string match "$unit\[./\]*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            dict incr clock_users [[$inst findITerm CLK] getNet]
        }
    }
    set unit_clock NULL
    set most 0
    dict for {net users} $clock_users {
        if {$users > $most} {
            set unit_clock $net
            set most $users
        }
    }
    if {$unit_clock eq "NULL"} {
        error "no clock net among the flops of $unit"
    }

    # Each group has its own tie cell. Every data input is tied low and no output is connected, except that
    # the flops shift with scan_en and the stitch puts them into the chains.
    for {set group 0} {$group < $groups} {incr group} {
        set prefix spare_${unit}_$group
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { [$iterm getMTerm] getName }] L]] connect $tie_net
        set cells [list $tie]
        set index 0
        foreach master_name $::env(SPARE_GROUP) {
            set spare [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$index]
            foreach iterm [$spare getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $unit_clock
                } elseif {$pin eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            # The tree builder refuses a flop under dont_touch, so spare flops stay free.
            if {![string match SDF* $master_name]} {
                $spare setDoNotTouch 1
            }
            lappend cells $spare
            incr index
        }
        $tie setDoNotTouch 1
        set offset [microns [expr {2.0 * $group}]]
        foreach cell $cells {
            $cell setLocation [expr {$x + $offset}] [expr {$y + $offset}]
            $cell setPlacementStatus PLACED
        }
    }
    puts "Spare cells: $groups groups at the middle of $unit, flops on [$unit_clock getName]"
}
global_connect

save_stage 8_spares

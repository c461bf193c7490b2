# Spare cells for later metal changes, placed before the stitch so that their flops join the scan chains

source flow/common.tcl
load_stage 7_global

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster $::env(TIE_LOW_CELL)]
set scan_enable [[$block findBTerm scan_en] getNet]

foreach {unit groups} $::env(SPARE_UNITS) {
    # The unit's placed cells from west to east. Each group goes to the middle of its own share of them, so that
    # the groups spread over the unit and a change finds one near; at one point, the solver's 104 spare cells
    # had crowded its register bank, where the global route overflowed (run r19).
    set places {}
    foreach inst [$block getInsts] {
        if {[string match "$unit\[./\]*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend places [$inst getLocation]
        }
    }
    set count [llength $places]
    if {$count == 0} {
        error "no cells of $unit for its spare cells"
    }
    set places [lsort -integer -index 0 $places]
    set group_places {}
    for {set group 0} {$group < $groups} {incr group} {
        set share [lrange $places [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set x_sum 0.0
        set y_sum 0.0
        foreach place $share {
            set x_sum [expr {$x_sum + [lindex $place 0]}]
            set y_sum [expr {$y_sum + [lindex $place 1]}]
        }
        lappend group_places [list [expr {round($x_sum / [llength $share])}] [expr {round($y_sum / [llength $share])}]]
    }

    # Spare flops hang on the unit's spare clock (flow/common.tcl), so that the tree keeps room for them at its
    # leaves and a later change only moves their data pins.
    set unit_clock [spare_clock $unit]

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
        lassign [lindex $group_places $group] x y
        foreach cell $cells {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
    }
    puts "Spare cells: $groups groups spread over $unit, flops on [$unit_clock getName]"
}
global_connect

save_stage 8_spares

# Shared tie cells. Synthesis gives one tie cell for each constant, and the layout tool's slew and load repair
# would give every load its own: 175 a lane, 128 of them on the write masks of the steering store's macros,
# whose pins stand in a column (run r19). Here the loads of each tie cell are taken in order of place, and every
# TIE_SHARE_LOADS of them within TIE_SHARE_DISTANCE um of the first take a tie cell of their own, at their
# middle. A late change shares its tie cells alike (flow/eco.mk), and release 1.0.2 signed off with 24 loads
# on each spare group's tie. The shared tie cells are kept from the repair with dont_touch, which is how the
# tool leaves a tie cell whole.

proc share_ties {} {
    set block [ord::get_db_block]
    set limit $::env(TIE_SHARE_LOADS)
    set reach [microns $::env(TIE_SHARE_DISTANCE)]
    set made 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match TIE* [$master getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set out NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out $iterm
            }
        }
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            error "tie cell [$inst getName] drives no net"
        }
        set net [$out getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $out} {
                continue
            }
            set box [$iterm getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        if {[llength [$net getBTerms]] > 0} {
            error "tie cell [$inst getName] drives a port"
        }
        set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
        # groups of loads in order of place, each within reach of its first load
        set groups {}
        set group {}
        foreach load $loads {
            if {[llength $group] > 0} {
                lassign [lindex $group 0] x0 y0
                lassign $load x y
                if {[llength $group] == $limit || abs($x - $x0) + abs($y - $y0) > $reach} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $load
        }
        if {[llength $group] > 0} {
            lappend groups $group
        }
        # The first group keeps the synthesized tie cell; each other group gets a new one.
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set tie $inst
            } else {
                set tie [odb::dbInst_create $block $master [$inst getName]_share$index]
                set tie_net [odb::dbNet_create $block [$net getName]_share$index]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                foreach load $group {
                    set iterm [lindex $load 2]
                    $iterm disconnect
                    $iterm connect $tie_net
                }
                incr made
            }
            set x_sum 0
            set y_sum 0
            foreach load $group {
                incr x_sum [lindex $load 0]
                incr y_sum [lindex $load 1]
            }
            $tie setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            incr kept
            incr index
        }
    }
    puts "Shared tie cells: $kept in all, $made of them new, at most $limit loads each"
}

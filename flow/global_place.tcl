# Global placement, timing driven

source flow/common.tcl
load_stage 6_scan

set_dont_use $::env(DONT_USE_CELLS)

proc sequential {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            return 1
        }
    }
    return 0
}

# Combinational cells reached from the given cells, downstream or upstream
proc cone {cells direction} {
    set cone {}
    set frontier $cells
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
                        || ($direction eq "down" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal])} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {($direction eq "down" ? [$other isInputSignal] : [$other isOutputSignal])
                            && ![dict exists $cone [$cell getName]]
                            && ![[$cell getMaster] isBlock] && ![sequential $cell]} {
                        dict set cone [$cell getName] $cell
                        lappend next $cell
                    }
                }
            }
        }
        set frontier $next
    }
    return $cone
}

proc cells_matching {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

set bands {}
if {$::env(LEVEL) eq "top"} {
    # The routability passes must see the capacity that the global router holds back, or they take the
    # spine for routable where it is not.
    foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # Spine between the lanes
    set block [ord::get_db_block]
    lassign [core_box] core_left core_bottom core_right core_top
    set middle [expr {($core_bottom + $core_top) / 2.0}]
    set spine_bottom $core_bottom
    set spine_top $core_top
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set bottom [expr {double([$box yMin]) / [microns 1]}]
            set top [expr {double([$box yMax]) / [microns 1]}]
            if {$top < $middle} {
                set spine_bottom [expr {max($spine_bottom, $top)}]
            } else {
                set spine_top [expr {min($spine_top, $bottom)}]
            }
        }
    }

    # Solver microprogram: the decode between the program counter and the fetch register, some 2,600 gates
    # whose wires need far more room than their cells. It gets a region of its own with the two registers at
    # the east end of the spine, where few of the lanes' buses pass, and its cells are padded.
    set counter [cells_matching {u_solver.pc\\\[*}]
    set fetch [cells_matching {u_solver.fetched\\\[*}]
    set downstream [cone $counter down]
    set program {}
    dict for {name inst} [cone $fetch up] {
        if {[dict exists $downstream $name]} {
            lappend program $inst
        }
    }
    if {[llength $program] == 0} {
        error "no microprogram cells between u_solver.pc and u_solver.fetched"
    }
    set padding $::env(MICROPROGRAM_PADDING)
    set_placement_padding -instances $program -left $padding -right $padding

    set site_width [expr {double([[[[lindex $program 0] getMaster] getSite] getWidth]) / [microns 1]}]
    set area 0.0
    foreach inst [concat $program $counter $fetch] {
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / [microns 1]}]
        if {$inst in $program} {
            set width [expr {$width + 2 * $padding * $site_width}]
        }
        set area [expr {$area + $width * [$master getHeight] / [microns 1]}]
    }
    set region_left [expr {$core_right - $area / $::env(MICROPROGRAM_UTILIZATION) / ($spine_top - $spine_bottom)}]
    set region [odb::dbRegion_create $block microprogram]
    odb::dbBox_create $region [microns $region_left] [microns $spine_bottom] [microns $core_right] [microns $spine_top]
    foreach inst [concat $program $counter $fetch] {
        $region addInst $inst
    }
    puts [format "Microprogram: %d cells, %.1f um2 padded and with its registers, region x %.3f to %.3f um" \
        [llength $program] $area $region_left $core_right]

    # Lane edges: the lanes' buses run along them, so the cells there are kept sparse.
    set band $::env(LANE_EDGE_WIDTH)
    lappend bands [create_blockage -region [list $core_left $spine_bottom $region_left [expr {$spine_bottom + $band}]] \
        -max_density $::env(LANE_EDGE_DENSITY)]
    lappend bands [create_blockage -region [list $core_left [expr {$spine_top - $band}] $region_left $spine_top] \
        -max_density $::env(LANE_EDGE_DENSITY)]
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The bands guide the placer alone: legalization rejects the fixed taps under a blockage.
foreach blockage $bands {
    odb::dbBlockage_destroy $blockage
}

# Each clock gate goes to the middle of the registers and gates that it clocks, where its tree starts. The placer
# puts a gate by its enable logic as much as by its clock: the solver's 64 register gates stood together some
# 24 um east of their registers, and their clock nets crossed the register file, where the global route
# overflowed (run r19). The enable, which has the whole cycle, takes the longer wire instead. The lane routes
# without overflow and keeps the placer's places.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {$::env(LEVEL) ne "top" || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set x_sum 0.0
    set y_sum 0.0
    set sinks 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            incr sinks
        }
    }
    if {$sinks > 0} {
        $inst setLocation [expr {round($x_sum / $sinks)}] [expr {round($y_sum / $sinks)}]
        incr moved
    }
}
puts "Clock gates moved to the middle of their registers: $moved"

save_stage 7_global

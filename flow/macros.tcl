# Lanes: 0 to 2 north of the spine from west to east, 3 to 5 south of it, mirrored so that their pins face it

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [core_box] core_left core_bottom core_right core_top

proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
        if {![regexp {^u_lane(\d)$} [$inst getName] -> index]} {
            error "lane [$inst getName] has no index"
        }
        dict set lanes $index $inst
    }
}
if {[dict size $lanes] != 6} {
    error "found [dict size $lanes] lanes, expected 6"
}

# Lanes of a half abut, and each stands against its outer core edge.
set master [[dict get $lanes 0] getMaster]
set lane_width [expr {double([$master getWidth]) / $micron}]
set lane_height [expr {double([$master getHeight]) / $micron}]
if {3 * $lane_width > $core_right - $core_left + 1e-6} {
    error [format "three lanes need %.3f um of core width, the core has %.3f" [expr {3 * $lane_width}] \
        [expr {$core_right - $core_left}]]
}
for {set index 0} {$index < 6} {incr index} {
    set x [expr {$core_left + ($index % 3) * $lane_width}]
    if {$index < 3} {
        put [dict get $lanes $index] $x [expr {$core_top - $lane_height}] R0
    } else {
        put [dict get $lanes $index] $x $core_bottom MX
    }
}
set spine [expr {$core_top - $core_bottom - 2 * $lane_height}]
puts [format "Lanes %.3f x %.3f um, spine %.3f um tall" $lane_width $lane_height $spine]

# Rows around the lanes; pieces too short for a tap go
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-10s %-8s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] [$inst getOrient]]
    }
}

save_stage 2_macros

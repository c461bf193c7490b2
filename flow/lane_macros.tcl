# Memories of a lane: the calibration row against the outer edge, snapshot and steering stores by the spine
#
# The lane is drawn as it stands north of the spine, with the spine below it. South of the spine it is
# placed mirrored about the x axis.

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc size_of {inst} {
    set master [$inst getMaster]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]
}

proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc block_area {x1 y1 x2 y2} {
    if {$x2 - $x1 > 0.001 && $y2 - $y1 > 0.001} {
        odb::dbBlockage_create [ord::get_db_block] [microns $x1] [microns $y1] [microns $x2] [microns $y2]
    }
}

# Memories by role, found by master and instance path
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MEMORY_MASTERS)} {
        continue
    }
    if {![regexp {(?:^|\W)u_(cal\d|snapshot|steering)\W} [$inst getName] -> role]} {
        error "memory [$inst getName] has no role in the lane"
    }
    dict set memories $role $inst
}
if {[dict size $memories] != 6} {
    error "found [dict size $memories] memories in the lane, expected 6"
}

# Calibration row
# Two facing pairs against the outer edge, each a mirrored table with its pins on the right and an unmirrored
# one with its pins on the left, with a routing-only pin channel between them. The row starts at the west
# edge, so that the strip left at its east end is wide enough for tapped rows.
lassign [size_of [dict get $memories cal0]] table_width table_height
set channel [snap [expr {min($::env(PIN_CHANNEL_MAX), ($core_right - $core_left - 4 * $table_width) / 2.0)}] 0.054]
if {$channel < $::env(PIN_CHANNEL_MIN)} {
    error [format "the calibration row needs %.1f um of width, the lane has %.1f" \
        [expr {4 * $table_width + 2 * $::env(PIN_CHANNEL_MIN)}] [expr {$core_right - $core_left}]]
}
set row_y [snap [expr {$core_top - $table_height}] 0.048]
set x [expr {ceil($core_left / 0.054 - 1e-6) * 0.054}]
foreach {left right} {cal0 cal1 cal2 cal3} {
    put [dict get $memories $left] $x $row_y MY
    set channel_left [expr {$x + $table_width}]
    set x [expr {$channel_left + $channel}]
    put [dict get $memories $right] $x $row_y R0
    block_area $channel_left $row_y $x $core_top
    set x [expr {$x + $table_width}]
}
if {$core_right - $x < $::env(ROW_MIN_WIDTH)} {
    block_area $x $row_y $core_right $core_top
}

# Steering store at the west end of the spine side, mirrored so that its pins face east into the lane
# logic, and the snapshot store at the east end with its pins facing west.
set steering [dict get $memories steering]
set snapshot [dict get $memories snapshot]
lassign [size_of $snapshot] snapshot_width snapshot_height
set bottom [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
put $steering [expr {ceil($core_left / 0.054 - 1e-6) * 0.054}] $bottom MY
put $snapshot [snap [expr {$core_right - $snapshot_width}] 0.054] $bottom R0

# Rows around the macros; pieces too short for a tap go
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
            [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}] [$inst getOrient]]
    }
}
puts [format "Pin channel %.3f um, calibration row %.3f um wide" $channel [expr {4 * $table_width + 2 * $channel}]]

save_stage 2_macros

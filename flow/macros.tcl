# Memories by lane: calibration rows on the outer edges, snapshot and steering stores by the spine

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set spine_top [expr {$middle + $::env(SPINE_HEIGHT) / 2.0}]
set spine_bottom [expr {$middle - $::env(SPINE_HEIGHT) / 2.0}]
set column_width [expr {$core_width / 3.0}]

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

# Memories of each lane, found by master and instance path
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(MEMORY_MASTERS)} {
        continue
    }
    if {![regexp {(?:^|\W)u_lane(\d)\W(?:.*\W)?u_(cal\d|snapshot|steering)\W} [$inst getName] -> lane role]} {
        error "memory [$inst getName] belongs to no lane"
    }
    dict set memories $lane $role $inst
}
if {[dict size $memories] != 6} {
    error "found memories of [dict size $memories] lanes, expected 6"
}

# Calibration rows
# Each lane's four tables stand against the outer core edge as two facing pairs, a mirrored one with its pins
# on the right and an unmirrored one with its pins on the left, with a routing-only pin channel between them.
lassign [size_of [dict get $memories 0 cal0]] table_width table_height
set channel [expr {min($::env(PIN_CHANNEL_MAX), ($column_width - 4 * $table_width) / 2.0)}]
set channel [snap $channel 0.054]
if {$channel < $::env(PIN_CHANNEL_MIN)} {
    error [format "calibration rows need %.1f um of core width, the core has %.1f" \
        [expr {3 * (4 * $table_width + 2 * $::env(PIN_CHANNEL_MIN))}] $core_width]
}
set row_width [expr {4 * $table_width + 2 * $channel}]
set north_row [snap [expr {$core_top - $table_height}] 0.048]
set south_row [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]

# The three rows of a half abut back to back and stand centred, so that a strip is left only at each end.
set rows_left [snap [expr {$core_left + ($core_width - 3 * $row_width) / 2.0}] 0.054]
for {set lane 0} {$lane < 6} {incr lane} {
    set y [expr {$lane < 3 ? $north_row : $south_row}]
    set x [expr {$rows_left + ($lane % 3) * $row_width}]
    foreach {left right} {cal0 cal1 cal2 cal3} {
        put [dict get $memories $lane $left] $x $y MY
        set channel_left [expr {$x + $table_width}]
        set x [expr {$channel_left + $channel}]
        put [dict get $memories $lane $right] $x $y R0
        block_area $channel_left $y $x [expr {$y + $table_height}]
        set x [expr {$x + $table_width}]
    }
}

# End strips too narrow for tapped rows are blocked.
set rows_right [expr {$rows_left + 3 * $row_width}]
foreach y [list $north_row $south_row] {
    if {$rows_left - $core_left < $::env(ROW_MIN_WIDTH)} {
        block_area $core_left $y $rows_left [expr {$y + $table_height}]
    }
    if {$core_right - $rows_right < $::env(ROW_MIN_WIDTH)} {
        block_area $rows_right $y $core_right [expr {$y + $table_height}]
    }
}

# Snapshot and steering stores on the spine side, pins toward the lane logic: the steering store at the
# west end of the lane band, mirrored, and the snapshot store at its east end.
for {set lane 0} {$lane < 6} {incr lane} {
    set column [expr {$lane % 3}]
    set column_left [snap [expr {$core_left + $column * $column_width}] 0.054]
    set column_right [snap [expr {$core_left + ($column + 1) * $column_width}] 0.054]
    if {$column == 2} {
        set column_right [snap $core_right 0.054]
    }
    set steering [dict get $memories $lane steering]
    set snapshot [dict get $memories $lane snapshot]
    lassign [size_of $steering] steering_width steering_height
    lassign [size_of $snapshot] snapshot_width snapshot_height
    if {$lane < 3} {
        set steering_y [expr {ceil($spine_top / 0.048) * 0.048}]
        set snapshot_y $steering_y
    } else {
        set steering_y [snap [expr {$spine_bottom - $steering_height}] 0.048]
        set snapshot_y [snap [expr {$spine_bottom - $snapshot_height}] 0.048]
    }
    put $steering $column_left $steering_y MY
    put $snapshot [expr {$column_right - $snapshot_width}] $snapshot_y R0
}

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
puts [format "Pin channel %.3f um, calibration row %.3f um wide" $channel $row_width]

save_stage 2_macros

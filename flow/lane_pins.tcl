# Lane pins: every pin on the spine edge, between the steering and snapshot stores

source flow/common.tcl
load_stage 2_macros

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { set left [expr {double([[$inst getBBox] xMax]) / $micron + 2.0}] }
        fakeregfile_64x64 { set right [expr {double([[$inst getBBox] xMin]) / $micron - 2.0}] }
    }
}

set pins [lmap port [get_ports *] { get_full_name $port }]
set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" $left $right]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 0
place_frozen_pins flow/lane_pin_places.tcl

save_stage 3_pins

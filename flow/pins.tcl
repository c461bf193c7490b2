# Pins by edge: ingress west and results east beside the spine, clocks, resets and test south

source flow/common.tcl
load_stage 2_macros

lassign [core_box] core_left core_bottom core_right core_top
set middle_y [expr {($core_bottom + $core_top) / 2.0}]
set middle_x [expr {($core_left + $core_right) / 2.0}]
set spine [format "%.3f-%.3f" [expr {$middle_y - $::env(SPINE_HEIGHT) / 2.0}] [expr {$middle_y + $::env(SPINE_HEIGHT) / 2.0}]]

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:$spine
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:$spine

# core_clk enters below the middle of the core, in_clk below the ingress end of the spine
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
    -region [format "bottom:%.3f-%.3f" [expr {$middle_x - 10}] [expr {$middle_x + 10}]]
set_io_pin_constraint -pin_names {in_clk in_rst_n} \
    -region [format "bottom:%.3f-%.3f" [expr {$core_left + 20}] [expr {$core_left + 40}]]
set_io_pin_constraint -pin_names [concat scan_en [port_names scan_in*] [port_names scan_out*]] -region bottom:*

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 5
place_frozen_pins flow/top_pin_places.tcl

save_stage 3_pins

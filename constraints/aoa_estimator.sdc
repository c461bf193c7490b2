# Estimator constraints (ps, fF), read through func.sdc, shift.sdc, flow.sdc or views.sdc

if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set in_period 10000
    set core_setup_uncertainty 30
} else {
    set core_period 833
    set in_period 1000
    set core_setup_uncertainty 25
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# in_clk
create_clock -name in_clk -period $in_period [get_ports in_clk]
set_clock_uncertainty -setup 30 [get_clocks in_clk]
set_clock_uncertainty -hold 8 [get_clocks in_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their own delays take 10% either way.
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# Scan mode. The flow leaves scan_en free, so that the shift paths behind the clock gates are timed and
# get hold repair there.
if {$sdc_mode eq "func"} {
    # scan_en is held low in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
    # scan_en is held high while the chains shift.
    set_case_analysis 1 [get_ports scan_en]
}

# Outside drivers and loads. The timing views are written without the driver, so that its delay cannot
# enter the model's arcs, the clocks' included. The SoC times its own cells into each pin.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set in_reference [at_mean_arrival in_clk]
if {$sdc_mode eq "shift"} {
    set ingress_delay 2500
    set result_delay 2500
    set other_input_delay 2500
    set other_output_delay 2500
} else {
    set ingress_delay 400
    set result_delay 420
    set other_input_delay 400
    set other_output_delay 420
}

# Ingress stream
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$in_reference -max $ingress_delay $ingress_inputs
set_input_delay {*}$in_reference -min 0 $ingress_inputs
set_output_delay {*}$in_reference -max $ingress_delay [get_ports s_axis_tready]
set_output_delay {*}$in_reference -min 0 [get_ports s_axis_tready]

# Result stream
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_reference -max $result_delay $result_outputs
set_output_delay {*}$core_reference -min 0 $result_outputs
set_input_delay {*}$core_reference -max $result_delay [get_ports m_axis_tready]
set_input_delay {*}$core_reference -min 0 [get_ports m_axis_tready]

# Resets
# Both enter through synchronizers and may change at any time, so they have no input delay and are bounded
# to one core period from the pin instead. A delay counted from the clock's mean arrival would add the
# tree's latency, which the bound leaves out.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n in_rst_n}]
# The synchronizers take the resets at any time, so they have no hold check.
set_false_path -hold -from [get_ports {core_rst_n in_rst_n}]

# Test ports. Chain 0 is the in_clk chain, chains 1 to 15 run on core_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max $other_input_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max $other_output_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$in_reference -max $other_input_delay [get_ports {scan_in[0]}]
set_input_delay {*}$in_reference -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$in_reference -max $other_output_delay [get_ports {scan_out[0]}]
set_output_delay {*}$in_reference -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_reference -max $other_input_delay [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$in_reference -max $other_input_delay -add_delay [get_ports scan_en]
set_input_delay {*}$in_reference -min 0 -add_delay [get_ports scan_en]
if {$sdc_mode eq "flow"} {
    # scan_en only switches while both clocks run at the shift period, so the flow does not check its setup
    # at the functional period. Its hold stays, and the sign-off modes hold it constant.
    set_false_path -setup -from [get_ports scan_en]
}

# Crossings between the clocks
# core_clk and in_clk are asynchronous. Every path between them is a crossing of the design (Gray
# pointers, slot status and reset handshake into synchronizers, FIFO words read behind a synchronized
# pointer), so each direction is bounded to one core period with the clock latencies left out.
set_max_delay 833 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks in_clk]
# Hold between asynchronous clocks has no meaning, so the crossings have no hold check.
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks in_clk]

# Lane constraints (ps, fF), read through lane_func.sdc, lane_shift.sdc, lane_flow.sdc or lane_views.sdc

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
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# in_clk, which only writes the snapshot store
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

# Scan mode
if {$sdc_mode eq "func"} {
    # scan_en is held low in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
    # scan_en is held high while the chains shift.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads of the top's spine. The timing views are written without the driver, because the
# top times its own cells into each pin.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Budgets at the lane's edge. The spine registers every bus on both sides, so an input has its wire from
# the spine and an output its wire to the spine, out of the period.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set in_reference [at_mean_arrival in_clk]
if {$sdc_mode eq "shift"} {
    set input_delay 2500
    set output_delay 2500
    set snapshot_delay 2500
} else {
    set input_delay 300
    set output_delay 400
    # The lane has no in_clk register, so the snapshot budget counts from its pin. It is set to what the top
    # delivers, 568.5 ps in one top layout (Design review, HR-5), with 31.5 ps to spare.
    set snapshot_delay 600
}

# Commands, parameters, amplitudes, calibration writes and control from the spine
set core_inputs [get_ports {rst lane_index[*] cmd_* prm_* amp_* cal_* scan_in[*]}]
set_input_delay {*}$core_reference -max $input_delay $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_input_delay {*}$core_reference -max $input_delay [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
if {$sdc_mode eq "flow"} {
    # scan_en only switches while the clocks run at the shift period, so the flow does not check its setup
    # at the functional period. Its hold stays, and the sign-off modes hold it constant.
    set_false_path -setup -from [get_ports scan_en]
}

# Sums and pass flags to the reduction
set core_outputs [get_ports {acc_* table_first mac_last scan_out[*]}]
set_output_delay {*}$core_reference -max $output_delay $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Snapshot writes from the ingress
set snapshot_inputs [get_ports {snap_*}]
set_input_delay {*}$in_reference -max $snapshot_delay $snapshot_inputs
set_input_delay {*}$in_reference -min 0 $snapshot_inputs

# Layout flow: functional clocks with scan_en free
set sdc_mode flow
source [file join [file dirname [info script]] aoa_estimator.sdc]

# Hold allowance on the inputs, for the layout only. Each port budget counts from the register nearest the
# mean clock arrival, and sign-off picks that register on its own extraction, which sets the budget a few ps
# away from the flow's. The flow repairs hold only where a path misses its margin, so an input path that the
# flow read as met could miss at sign-off (run r18: 23 ingress inputs at -1.0 ps). The flow therefore takes
# every budgeted input's earliest data 10 ps before the budget, and hold repair gives the input paths that much
# more. scan_en has none: sign-off holds it constant in both modes, so its paths are never timed there.
set input_hold_allowance -10
set_input_delay {*}$in_reference -min $input_hold_allowance $ingress_inputs
set_input_delay {*}$in_reference -min $input_hold_allowance [get_ports {scan_in[0]}]
set_input_delay {*}$core_reference -min $input_hold_allowance [get_ports m_axis_tready]
set_input_delay {*}$core_reference -min $input_hold_allowance [get_ports $core_scan_inputs]

# Setup, hold and slew repair on the routed database, with the layout tool's own extraction between rounds
set hold_options [expr {$::env(HOLD_PADDING) ? {} : {-hold_missed_only}}]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin $::env(HOLD_MARGIN) \
    -hold_args $hold_options

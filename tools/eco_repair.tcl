# Routed repair of a late change, with the layout tool's own extraction between rounds. Setup is mended by the
# moves of ECO_ROUTED_MOVES (sizing in place, and buffers where the level allows them) and no long net moves to
# other layers, because every new cell counts against the change's bound. A hold margin just under zero stops
# the padding of endpoints that already meet hold, which took 472 buffers on the base's own paths, and nets
# into the lanes get no new edge buffers for the same reason.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin -0.5 -skip_design \
    -repair_args [list -sequence $::env(ECO_ROUTED_MOVES) -skip_size_down] -skip_layers

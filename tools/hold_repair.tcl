# Hold repair to the flow's margin. Without padding, ends that already meet the margin get no buffers against
# the coupling and variation that the layout tool allows for, which sign-off's timing does not count.
if {$::env(HOLD_PADDING)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
} else {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
}

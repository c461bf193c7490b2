# Synthesis of the estimator (gatesyn), with the flow's settings from the environment

set_thread_count $::env(THREADS)

# Standard cells first, since the first library sets the units
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_SLOW)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their names and polarity, so that sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in name only, so that cells can be counted by unit
set_keep_hierarchy -all -across

read_rtl -top $::env(DESIGN) $::env(RTL_FILES)
link_design $::env(DESIGN)

read_sdc -read_dir $::env(SDC_DIR) -read_dir /opt/signoff $::env(FLOW_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_cell_usage -flat
report_wns
report_tns
write_netlist -flat -paths $::env(SYNTH_NETLIST)

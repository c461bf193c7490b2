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

# A late change builds its operators as the base's run did, from the choices that run wrote (synthesize -like)
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $::env(SYNTH_STAGES) {*}$like

report_cell_usage -flat
report_wns
report_tns
write_netlist -flat -paths $::env(SYNTH_NETLIST)

# How the operators were built, for a later change's run (report_choices)
if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
    report_choices > $::env(SYNTH_CHOICES)
}

# Tools of the flow: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# Synthesis: the script reads the flow's settings from the environment
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl

# Layout: each stage is an OpenROAD Tcl script run in a fresh session
LAYOUT_COMMAND = $(LAYOUT_TOOL) -exit -no_init

# Equivalence of the last netlist against the RTL
EQUIV_COMMAND = tools/equiv.sh

# Tools of the flow: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# Synthesis: the script reads the flow's settings from the environment
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl

# Layout: each stage is an OpenROAD Tcl script run in a fresh session
LAYOUT_COMMAND = $(LAYOUT_TOOL) -exit -no_init

# Layout commands of the tool's own, sourced by the stages that need them
export LAYOUT_SETTINGS_SCRIPT = tools/layout_settings.tcl
export HOLD_REPAIR_SCRIPT = tools/hold_repair.tcl
export ROUTED_REPAIR_SCRIPT = tools/routed_repair.tcl
export WIRING_CHECK_SCRIPT = tools/wiring_check.tcl
export TIMING_EXTRACTION_SCRIPT = tools/timing_extraction.tcl
export ECO_NETLIST_SCRIPT = tools/eco_netlist.tcl
export ECO_ROUTED_REPAIR_SCRIPT = tools/eco_repair.tcl

# Equivalence of the last netlist against the RTL
EQUIV_COMMAND = tools/equiv.sh

# A late change's spliced netlist against the changed netlist, register by register
SPLICE_CHECK_COMMAND = tools/splice_check.sh

# Four-state simulation from reset
FOUR_STATE_COMMAND = tools/four_state.sh

# Directed tests on the RTL
DIRECTED_COMMAND = tools/directed.sh

# Scan shift simulation through every chain of the routed top
SCAN_SHIFT_COMMAND = tools/scan_shift.sh

# The layout tool's own netlist change on a routed design: cells that still serve stay, new ones are placed
# near their loads but not legalized, and the changed nets lose their detailed wires.
update_netlist $::env(ECO_NETLIST)

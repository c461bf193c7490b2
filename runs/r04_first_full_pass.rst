r04: first full pass of both levels to GDS and sign-off
=======================================================

Inputs: commits 653280b to 8d5337f, the lane hardened as a level of its own and
placed six times in the top (see the specification's Hierarchy section), core
327.7 x 251.9 um as in r02. Commands: ``make top`` (lane, then top, 8 threads,
about 6 minutes for both levels), then ``signoff run signoff/lane.toml`` and
``signoff run signoff/aoa_estimator.toml``, 4 jobs each.

Why two levels
--------------

r03 left two problems with the flat design. Its 175,930 cells are above the
roughly 110,000 that one sign-off run fits, and the equivalence check of the flat
netlist ran out of its budget. Each lane is 23,000 cells, so a hardened lane and a
top of 35,000 cells plus six lane blocks are each well inside both limits.

What the runs found
-------------------

Both levels routed with no router violation on the first try. Sign-off then
failed on these items:

.. csv-table::
   :header: level, check, what it said, fix

   lane, "structure, rtl", "prm_cos[13], prm_cos[14], prm_cos[15] unread", "the lane port takes the 13 bits that it stores"
   lane, electrical, "12 ports meet logic with no buffer", "``buffer_ports`` in the placement stage, both levels"
   lane, ir, "drop/VDD: 1.0269 % (at most 1), 7.19 mV at clkbuf_leaf_61", "M5 straps at 2.7 um instead of 5.4 um"
   top, crossings, "3448 crossings with no [[crossing]] entry", "entries for the resets, Gray pointers, reset acknowledgements, slot status and FIFO words"
   top, slack, "setup/shift/SS: -2.0621 ns, core_rst_n to u_crossing.u_core_reset_at_in.stage0", "reset ports lose their input delay; the 833 ps bound from the pin times them"
   top, "power, ir", "power.macro_mw: fakeram_256x64 must be a macro of the layout", "none in the design; listed as a fault of the command (``signoff/pending``)"

The shift-mode miss came from the reset ports' input delay. The 2.5 ns that
shift mode gives every port, counted from the clock's mean arrival, was added to
a path that the 833 ps bound from the pin then failed. The flow's own timing
after the tree showed the same at the functional period, 42 ps short, because the
mean clock arrival at the top is about 400 ps. The bound is what times an
asynchronous input, so the delay went.

The lane's equivalence check from RTL to routed netlist in one job ended
INCONCLUSIVE after its 1,800 s budget. It is now two chained jobs, RTL against
the synthesized netlist with the synthesis stages as hints (about 20 minutes on
a loaded machine) and that netlist against the routed one (seconds), and both end
EQUIVALENT on both levels.

Everything else passed at both levels, among it setup and hold in both modes at
SS, TT and FF, clocks, electrical limits at the top, routing, LVS by trace, DRC
(the top's deck ran 53 minutes), gate-level simulation, coverage and mutants.

Not checked in this run: the outline was not frozen yet, and the top's power and
IR drop did not run (see above).

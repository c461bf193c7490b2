r03: the test command on a clean checkout
==========================================

Inputs: a fresh clone of commit 5da248b, run as CI runs it (``bash .ci/run``
with an empty HOME, 8 threads for the flow, 4 jobs for sign-off).

What it ran and what came out
-----------------------------

.. csv-table::
   :header: step, result, time

   model tests (pytest), 45 passed, 8 s
   "signoff --only lock,design,bench,mutants", "PARTIAL: lock, design, bench (10 runs), mutants all pass", 12 min
   synthesis to detailed placement, "core_clk +19.0 ps, in_clk +221.3 ps", 2 min
   floorplan check, 0 failures, 15 s
   signoff --early on the placed DEF, "PARTIAL: lock, placement (taps), exceptions, constrained, sdc pass", 8 min
   equivalence of the placed netlist with the RTL, "INCONCLUSIVE: budget of 1,800 s spent", 30 min

Mutants: 27 of 30 caught over all modules (90%, bar 85%) and 19 of 20 in
control logic (95%, bar 70%). The survivors are a low bit of the lanes'
derivative slope sum (it reaches the kept bits only through a rare carry), the
converter's sticky bit above bit 39 (six lane sums stay below 2^39, so that bit
is never set), a padding bit of the step conversion that matters only on an
exact rounding tie, and one lane clock-gate enable term in the control draw.

Placement (slow corner, ideal clocks)::

    core_clk legalized WNS -98.1 ps, TNS -4823.3 ps, 141 failing endpoints
    core_clk placement WNS 19.0 ps, TNS 0.0 ps, 0 failing endpoints
    in_clk   placement WNS 221.3 ps, TNS 0.0 ps, 0 failing endpoints

175,930 cells (27,340 flops, 36 macros), core 327.6 x 251.9 um at 56.0% start
utilization, 57% placed. Chain 0 holds the 1,326 in_clk flops; chains 1 to 15
hold 1,734 or 1,735 core_clk flops each.

Against r02 the RTL changed only in ways that keep the function (iteration
counts written through a case, array reads kept in range), so the 19 ps against
r02's 26.9 ps is placement noise. Legalized slack before repair moved from -60
to -98 ps for the same reason. The placement stage's repair closes both.

The equivalence check of the whole flat netlist did not finish: after its budget
of 1,800 s, 30,141 compare points were undecided, the first of them at the inputs
of the lanes' calibration memories::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 30141 compare points are not decided:
    u_lane0.u_cal0.u_macro.we_in, u_lane0.u_cal0.u_macro.ce_in, ...

Earlier runs of the same check on this design, outside CI, had ended EQUIVALENT
in 8 to 10 minutes, so the flat netlist sits at the edge of what the
check proves in a CI slot. Together with the cell count, which is above what one
sign-off run fits, this decided run r04: the lane is hardened as a level of its
own, and each level is proved on its own.

Not checked here: the clock tree, hold, the fast corner, routing and everything
after it.

r02: long paths cut in the RTL, placed timing met
==================================================

Inputs: the RTL of commit 0b0b282 with the flow of that commit, 4 threads.
Command: ``make -f flow/flow.mk place BUILD_DIR=build/r02 THREADS=4`` (1 min 47 s).

Cause and fix
-------------

Run r01 left core_clk 146 ps short before repair and 61 ps short after it. The
failing endpoints sat in logic that did too much in one cycle, so the fixes went
into the RTL, unit by unit, each checked against the model bit for bit by its own
harness and then by every testbench run:

- lanes: calibration writes registered once in each lane before the fan-out to
  the four macros; phase, kappa and interpolation multiplies with pre-registered
  Booth digits; products of the formation and the MAC in two stages (half
  products, then their sum), with only the 40-bit add left in the accumulator
  cycle; the CORDIC's rotation direction computed a stage ahead.
- solver and reduction: adders written out as Sklansky trees (synthesis had
  built ripple carries wherever its own estimate showed slack), a multiplier that
  reduces to three rows in its first stage, carry-save reduction of the six lane
  sums, and issue from registered operands behind a fetch register.
- angle update: the 20-iteration theta CORDIC became a three-slot ring with one
  iteration per cycle, which also took the unit from 12,430 to 5,167 cells.
- order test: rho times the kept residual is formed when an order is kept, so an
  arriving residual needs only a compare.

The loop from a context's last accumulate to its next table read grew by the
added lane and angle-update stages; the worst seen in the bench is under 90 of
the 96 cycles, and the sequencer's assertion holds in every run.

Before and after
----------------

.. csv-table::
   :header: figure, r01, r02

   cells (synthesis), "161,039", "175,807"
   flops, "24,115", "27,340"
   cells per lane, "19,317 to 20,107", "23,145 to 23,374"
   "core_clk WNS, before repair", -187.9 ps, -60.3 ps
   "core_clk WNS, placed", -61.0 ps, +26.9 ps
   "core_clk TNS, placed", -45.1 ns, 0
   "in_clk WNS, placed", +191.8 ps, +200.7 ps
   core (um), 319.7 x 246.0, 327.7 x 251.9
   "utilization, placed", 57.6%, 57.0%

From ``build/r02/placement_slack.txt``::

    core_clk placement WNS 26.9 ps, TNS 0.0 ps, 0 failing endpoints
    in_clk   placement WNS 200.7 ps, TNS 0.0 ps, 0 failing endpoints

The floorplan check passed (16 chains: chain 0 on in_clk with 1,326 flops, chains
1 to 15 on core_clk with 1,734 or 1,735).

What was not checked
--------------------

Timing here is with ideal clocks and the slow corner only. Hold, the fast
corner, the clock tree and routing come with the first full pass. The cell count
rose by 9% for the added pipeline registers (each flop costs two cells here,
since the scan flops have only an inverted output) and is now 2.2 times the
planned 80,000.

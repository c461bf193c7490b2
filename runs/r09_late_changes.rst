r09: the late changes on the routed base
========================================

This run puts both late changes into the closed r08 layouts with the change
stage, and judges the result with each changed level's own sign-off
configuration. ECO 2 goes on the ECO 1 top, so the revision with late changes
is ``build/eco2`` holding six copies of ``build/eco2_lane``. Everything is built
by ``make eco`` from the committed patches and scripts (commit ae91982); the
stages gave the same results at every thread count tried (4 to 8).

Commands, from the project's root::

   make eco                                   # ECO 1 top, ECO 2 lane and views, ECO 2 top
   signoff run signoff/eco2_lane.toml -j 4 --record --out build/signoff/eco2_lane
   signoff run signoff/eco1.toml -j 4 --record --out build/signoff/eco1
   signoff run signoff/eco2.toml -j 4 --record --out build/signoff/eco2
   make -f flow/eco.mk ECO=... eco-equiv      # equivalence of each changed level with its patched RTL
   make scan-shift-eco

What changed since the first fit
--------------------------------

The draft stage of ``runs/eco1_fit.rst`` put ECO 1 in at 385 cells but missed
setup by 118 ps in the solver's operand read. The changes, each found from the
paths and the cell lists of the run before it:

#. The solver now decodes register 62 at fetch. The microprogram marks the
   fields that name the context's own register, and the fetch register takes
   the context bit as their lowest bit, so the operand read mux is the base's.
   The operand read left the list of failing paths.
#. Synthesis of a change builds its operators as the base's synthesis did,
   from a record of its choices that the base's synthesis now writes
   (``tools/synth.tcl``). The base's netlist is byte-identical with the record
   written. The cells that the netlist change brought in fell from 730 to 490.
#. The order test's candidate enable is the base's again: the solver's
   ``amp_out_valid`` is the evaluation's alone, and the lanes' iteration
   amplitudes leave on a valid and a context of their own. Failing endpoints
   fell from 224 to 91.
#. The setup repair gave each shared tie cell back one tie a pin (67 new
   ties). Tie cells are now held under dont_touch while it runs, and new ties
   share a tie within 20 um. ECO 1 fell from 469 to 394 cells.
#. The netlist change dropped the buffers of two of the lane's output ports
   and put new logic on nine input ports, which sign-off's port rules fail. The
   stage puts back a dropped port buffer under its own name, master and place,
   and moves new loads behind an input's buffer.
#. At the top a new load 140 um from its driver broke the slew limit (531 ps
   against 320 ps). The slew repair on estimated wires mended it with 17
   buffers, which took ECO 1 to 411 cells. It is replaced by sizing up every
   driver within 25% of the limit on estimated wires (37 at the top, none in
   the lane), so the routed change meets the limit without a buffer.
#. The netlist change left 15 pairs of inverters on ECO 1's paths, each with a
   new inverter (one fixing the polarity of a base inverter). They go, and the
   second one's loads take the first one's input. With the sizing this took
   ECO 1 from 411 to 371 cells. The lane's result is the same to the byte.

ECO 2 was rewritten for the layout. Gating the MAC's B-operand selects, as the
first patch did, cost 167 cells a lane, because synthesis had merged the selects
into 64 operand gates. The excluded channel now enters the MAC as a bubble: the
pass starts or ends on its neighbour, and a sum that ends on channel 30 has its
valid held back a cycle, so that lane 0 stays in step with the reduction. The
calibration case now also excludes channel 186, the last of lane 0; with the
held-back valid taken out, that case fails (run ``calibration``, beat 0). The
last channel's exclusion is a flip-flop of its own, so the sum's valid leaves
the lane from flip-flops, and the clock gate's new term sits inside the
calibration term, off the reset input's path to the gate.

Cells
-----

Counted as sign-off's frozen check counts them (a spare flop renamed to its
register is one cell added), bound 400 a change; ECO 2's lane part counts six
times.

.. csv-table::
   :header: change, level, added or moved (bound 400), spare flops taken by new registers, cells reused, frozen check
   :file: r09_cells.csv

Timing and sign-off
-------------------

.. csv-table::
   :header: level, setup at SS, failing endpoints, hold at FF, sign-off verdict
   :file: r09_signoff.csv

Sign-off's other checks pass on every changed level: frozen (ports, pins, pin
order, outline, placement and clock tree, the change's own cells excepted by
name), equivalence and RTL against the patched RTL, the twelve bench runs (7,866
cycles a detection), coverage, mutants, gate-level simulation, DRC, LVS, drop,
power, electrical rules, crossings and the levels check. The equivalence
checker also proves each changed level's routed netlist equal to its patched
RTL (``make -f flow/eco.mk ECO=... eco-equiv``, both steps EQUIVALENT at all
three levels). The scan shift run passes through all 16 chains of the revision
at the base's lengths (1,326, 14 x 1,742 and 1,745), and fails when one chain's
table is one flop short. The four-state reset run passes on the revision's RTL.

Power at TT on the workload is 329.6 mW for the revision (six lanes at
52.17 mW, each with 34.11 mW of memories on typical-only models, so an
estimate), against 331.0 mW for the base. The block's standard cells draw
124.9 mW at full load and 11.58 mW idle, 9.27% against 15%
(``check_idle_power.py`` on both idle runs).

Flat timing of the revision's top with its six changed lanes fails in func at
SS (-110.9 ps, 66 ends, the worst in ECO 2's channel division); hold at FF is
+9.5 ps, and shift passes at both corners.

What is not met
---------------

ECO 1 misses setup at SS by 83.7 ps (sign-off). Its worst ends, by the stage's
own timing on the final layout:

.. csv-table::
   :header: registers, ends, worst slack (stage), cause

   u_solver.fetched, 11, -110.3 ps, "the changed microprogram's words and the own-register marks, rebuilt inside the table's cone"
   u_order_test.candidate, 39, -67.9 ps, "a new gate with 36 loads in the half-step write, sized but never buffered"
   u_sequencer.u_issue.pass_type, 1, -48.9 ps, "the residual passes' new pass type, on a spare gate of another unit"
   u_angle_update.convert_magnitude, 5, -44.6 ps, "the retry's step select ahead of the conversion"
   u_solver.outputs, 26, -16.8 ps, "the amplitude write into the output registers"

The repair may only size cells, because each buffer counts against the bound.
Two other ways were tried on this netlist and not kept: a last round of
threshold swaps on any cell gained 17 ps for two more cells, and reusing free
cells of the same unit only halved the sum of the misses but added 25 cells.
ECO 2's top adds its own channel division (a multiply by 171 between two
registers), and the changed lanes' calibration inputs and sums reach the top
later than the base's did. None of these paths was changed after this run.

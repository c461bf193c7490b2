eco1: sizing of the first late change (step halving)
====================================================

This record sizes the first late change of the specification (Late changes)
before the base closes. When an update raises the residual, the solver goes back
by half of that step and measures again, and the retry counts against ITER_CAP.
The change is ``eco/eco1.patch``, which applies with ``patch -p1`` to commit
66e16e7. Nothing here touches the base's layout.

The change
----------

Each iteration phase now ends with RES(0..K-1) and RR at its own angles, so the
RR product is the residual that the previous update left (SR-4). The change
reuses what the base already has:

* the residual pass types, appended to the iteration phase list by the pass
  walker, whose RR tag carries a fourth phase code (check);
* the amplitude broadcast, fed in the middle of an iteration program by a new
  ROM column that marks the 2K results holding the amplitudes;
* the residual program, which gained two words: a compare of the residual with
  the context's own register (62 or 63, free in every program) and a copy into
  it;
* the registered angle update, which holds the step until the check arrives and
  then applies it, or goes back by half of the previous step.

The half steps (sign and 11 bits, three targets, two contexts) are kept in the
order test's candidate words. Those hold an order's amplitudes only from the end
of its evaluation to its residual, so they are free while the context iterates.
The lanes do not change.

The model, its tests, the regenerated vectors and a directed run (``retry``:
close pairs with a rise, a rise whose retry still ends above the residual before
it, retries on the last update of caps 4 and 2, and two detections without a
rise whose results equal those without the change) are part of the patch.

Cells by unit
-------------

Both netlists come from ``make -f flow/flow.mk LEVEL=top synth`` with 4
threads and the lane's views of the base. The base's netlist is rebuilt byte
for byte by the same command. Counted by ``flow/count_cells.py``.

.. csv-table::
   :header: unit, cells before, cells after, flops before, flops after

   top (no unit), 840, 950, 0, 0
   u_angle_update, "5,129", "5,056", 914, 920
   u_solver, "13,182", "13,138", "2,265", "2,276"
   u_order_test, "3,360", "3,414", "1,063", "1,063"
   u_sequencer, "2,208", "2,169", 559, 559
   u_reduction, "4,444", "4,478", "1,019", "1,019"
   u_formatter, "1,782", "1,709", 458, 458
   u_ingress, "2,441", "2,471", 647, 647
   u_crossing, "1,690", "1,696", 698, 698
   total, "35,090", "35,095", "7,629", "7,646"

The lane level is unchanged. Synthesis maps the flat top anew for any change,
so this table does not size the change. A structural match of the two netlists
(cones compared from named registers and ports) finds only 7,159 cells in
common, and the formatter, ingress and crossing change by up to 73 cells
although their RTL is the same. We therefore sized the new logic on its own,
each piece synthesized as a small module with the base signals it taps as
ports.

.. csv-table::
   :header: unit, new logic, of which flops, clock of the new flops

   u_solver, about 110, 11, the solver's gated clock
   u_order_test, "about 140 (72 of them replace the candidate words' input muxes)", 0,
   u_angle_update, 43, 6, core_clk at the angle update
   u_sequencer, 17, 0,
   total, about 310, 17,

The solver's part includes the 25 cells of the mark column and the compare of
register 62 with the running context, and leaves out 26 buffers that the
standalone module added for its pass-through ports. The two changed residual
words add a few cells to the ROM. The 17 new flops are ``check_valid``,
``fetched_amplitude``, ``amplitude_op``, ``amplitude_part``, ``slot_amplitude``,
``amplitude_target`` and ``amplitude_second`` in the solver, and
``check_pending``, ``check_held_rise``, ``retry_allowed``, ``job_retry`` and
``launch_retry`` in the angle update.

Spare cells
-----------

The top's four groups sit at the solver and give 8 scan flops, 8 NAND2, 8 NOR2,
8 inverters and 8 AO22, with their flops on the solver's clock. The change needs:

.. csv-table::
   :header: unit, flops, from spares, logic cells, from spares

   u_solver, 11, 8, about 100, "up to 32 (all four kinds)"
   u_angle_update, 6, 0, 37, 0
   u_order_test, 0, 0, about 140, 0
   u_sequencer, 0, 0, 17, 0

Three solver flops and the six angle-update flops are new cells on existing
leaves (the solver's gated clock and core_clk near the angle update), stitched
into the nearest chains. The order test's and sequencer's cells lie away from
the spares and are new cells. At about 310 added cells the change fits the
bound of 400, with some 90 cells to spare for the layout's own repair.

First version
-------------

The first version kept the half steps in 72 new flops in the angle update. The
flow's synthesis then gave 78 new flops and 325 more cells in that unit alone::

    u_angle_update           5129 -> 5454 cells, 914 -> 992 flops

Each new enabled flop costs about three cells here (flop, output inverter,
enable mux). With the solver's and sequencer's parts that came close to 400, so
the half steps moved into the candidate words, at about one cell a bit.

Timing and bench
----------------

Synthesis estimates its own worst slack with wires, and reports the netlist's
worst path at the slow corner:

.. csv-table::
   :header: netlist, estimated worst slack, reported worst path

   base, -89 ps, "-105 ps, bin table into the angle update's convert_base"
   eco1, -26 ps, "-262 ps, m_axis_tready into the formatter"

The formatter's logic did not change. The worst new endpoints are the solver's
output registers (-20 ps, through the amplitude index) and the angle update's
``convert_magnitude`` (-58 ps, against -63 ps in the base). The layout's repair
mends paths of this size in the base too, and it was not run here.

On the patched RTL all twelve bench runs pass (``signoff run
signoff/aoa_estimator.toml --only lock,design,bench``), and the four-state
reset simulation passes. The workload gives 7,866 core cycles per detection
(245 passes, 7,840 cycles, against 8,192). With the retry disabled in the RTL,
the retry run fails on the five detections with a rise. Coverage and mutants
(``--only coverage,mutants``) pass as well, with 99.1% of lines and 99.2% of
branches (the uncovered points are those of the base) and 29 of 30 mutants
caught.

Not done
--------

The layout change itself (the script on the routed database), its equivalence
proof and its sign-off are not done, so the cell counts above are estimates
from synthesis. The specification and the interface specification do not yet
describe the change (pass schedule, iteration count, case table). The bench
now holds twelve runs, the most that the design check allows.

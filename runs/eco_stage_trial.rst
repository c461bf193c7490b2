eco_stage_trial: first run of the late-change stage on the top, with the first change
=====================================================================================

This record tries the draft of the late-change stage once, end to end, on a copy
of the r05 top (its lane views as built for r05) with the step-halving change of
``eco/eco1.patch``. It measures what the change costs in the layout and what the
draft still lacks. Nothing here was written back into the base.

How the stage works
-------------------

The patched tree is a ``git archive`` of the committed tree with the patch
applied, and its own flow synthesizes it against the base's lane views
(``make -f flow/eco.mk ECO=eco1 eco-synth``). Synthesis maps flops to DFFHQN, while
the base has SDFH flops that the layout swapped in and chained. Given as it
stands, the layout tool pairs every flop with a new one of the other kind and
drops the chains: in a first try 7,629 flops were replaced and 9,574 cells went.
``flow/eco_scan.tcl`` therefore writes the change's netlist with the base's scan:
each flop of the base keeps its master, every chain is wired in the base's order
(``scan_chains.txt``), and the ``scan_out`` ports are freed from their tie cells.
It also gives each new register on a unit's main clock one of that unit's spare
flops, with the spare's master.

``flow/eco_change.tcl`` then runs on the base's ``15_final`` database, in one
session:

#. base timing on extracted parasitics, then the fillers go;
#. each chosen spare flop is renamed to its register, so that the two pair by
   name;
#. the layout tool's own netlist change (``tools/eco_netlist.tcl``) brings in
   the change's netlist and keeps every cell that still serves;
#. new tie cells hand their loads to a tie of the same kind within
   ``ECO_TIE_SHARE`` (10 um);
#. a new register outside the chains goes in front of the nearest chain flop on
   its clock, taking over that flop's scan input, and the chain record is
   written again;
#. cells of the base that kept their master and place are locked around
   ``detailed_placement``;
#. the nets of new, resized and moved cells lose their wires, and the
   incremental global route and ``detailed_route`` route them again;
#. with ``ECO_REPAIR=1``, the routed repair of the base flow runs;
#. fillers, supplies, the check for unwired nets, and timing at both corners.

The result is ``16_eco1.odb`` with ``final.def``, ``final.v`` and
``scan_chains.txt`` in the change's build folder.

Commands
--------

All with ``THREADS=4``, from the project's root, with the base, lane views and
build folders under a scratch area (``BASE``, ``LANE`` and ``OUT`` below)::

   make -f flow/eco.mk ECO=eco1 BUILD_DIR=OUT ECO_BASE_DIR=BASE LANE_BUILD_DIR=LANE ECO_REPAIR=0 eco
   make -f flow/eco.mk ECO=eco1 BUILD_DIR=OUT ECO_BASE_DIR=BASE LANE_BUILD_DIR=LANE ECO_REPAIR=1 eco
   signoff run COPY.toml --only frozen --out DIR
   SCAN_SHIFT_OUT=DIR tools/scan_shift.sh OUT LANE

``COPY.toml`` is a scratch copy of ``signoff/aoa_estimator.toml`` whose DEF is the
change's and whose ``[frozen]`` table starts from the base's DEF and keeps ports,
placement, clock tree, pins, pin order and outline. Run A is the first command
and ran before tie sharing was added. Run B is the second, with tie sharing and
the routed repair.

Results
-------

Counts of the stage compare every cell with the base by name, master and place,
fillers left out. Timing is the stage's own on extracted parasitics, with both
corners loaded in one session, worst over modes and path groups.

.. csv-table::
   :header: figure, base (r05), run A, run B

   cells added (stage), , 487, "426 before repair, 560 after"
   cells added (sign-off frozen), , 495, 568
   cells removed (stage), , 86, 86
   cells removed (sign-off frozen), , 94, 94
   cells resized and moved (sign-off frozen), , "9, 13", "20, 69"
   cells resized, , 9, "9 before repair, 20 after"
   cells moved, , 13, "13 before repair, 69 after"
   spare flops used, , 8 of 8, 8 of 8
   spare gates used, , 0 of 32, 0 of 32
   nets without wires before routing, , "1,262", "1,201"
   nets rerouted (sign-off frozen), , "2,777", "3,189"
   router violations at the end, 0, 0, 0
   SS setup WNS, +40.0 ps, -363.5 ps, -269.4 ps
   SS failing endpoints, 0, 393, 397
   SS hold WNS, +38.6 ps, +13.6 ps, +38.6 ps
   FF setup WNS, +200.4 ps, +197.5 ps, +197.6 ps
   FF hold WNS, +13.8 ps, -9.6 ps, +13.8 ps
   slew limit, met, "1 pin, -34.7 ps", "14 pins, worst by 13 %"
   scan shift (16 chains), pass, pass, not run
   run time of the stage, , 7 min 24 s, 5 min 55 s

Detailed routing took 424 s of run A's time. Synthesis of the patched tree took
10 s and the scan netlist under a second.

What the change costs
---------------------

The change brings 304 cells in the units that it touches (117 in the solver,
107 in the order test, 72 in the angle update and 8 in the sequencer), 17 flops
among them. That agrees with the estimate of about 310 in the
sizing record of the first late change. The layout tool adds 183 more cells of its own: 91
inverters, 77 tie cells (one for each tied pin) and 15 small gates. It proved
4,205 nets equal and kept the base's cells on them, so most inverters stand
where the new logic wants the complement of a signal that the base has only in
the other polarity. Tie sharing took 61 of the 77 ties away, but the repair
then put 61 buffers behind the shared ties, which it found held too much wire,
so it saves nothing once the repair runs.

Sign-off's own ``[frozen]`` check counts 8 more cells added and 8 more removed
than the stage, because a spare flop that is renamed to its register counts as
a cell removed and a cell added. Its ``clock_tree`` item lists those 8 spares
and the 9 new flops that took no spare (25 changes). The renaming does help the
layout tool, which kept the spares' kind and place (9 flops come in place of
17). Keeping the spare's name instead would satisfy the check but leave the
register under another name than the RTL's.

Either way the change is over the bound of 400 added or moved cells before any
timing repair. The routed repair of the base flow took run B to 560 added and
69 moved cells and still left -269 ps, because its rounds mended slew and hold
but not the new logic's depth. The failing paths all end in the order test's
candidate words, through a new inverter with a fanout of 19 and a slew of 300 ps::

   13   17.6  106.4   92.4 1147.1 v u_order_test._5103__eco14555/Y (OR2x2_ASAP7_75t_R)
   19   19.5  300.5  176.9 1324.0 ^ eco14433/Y (INVx1_ASAP7_75t_R)
    1    1.6   44.2  141.9 1466.0 ^ u_order_test._5110__eco14442/Y (AO332x1_ASAP7_75t_R)
                          -363.5   slack (VIOLATED)

As a side test, the layout tool's combined change command (it also
places, repairs and routes globally) was run on the same scan netlist up to
global routing. It reached -14.4 ps of setup slack on estimated wires, with 602
cells added, 94 resized and 218 moved.

What failed or was not done
---------------------------

* Timing: neither run meets setup at SS, and run A misses hold at FF by 9.6 ps.
  The routed repair mended hold but not setup.
* Bound: every run adds more than 400 cells. The change must shrink (fewer tied
  pins and inverters, the candidate-word muxes of the order test), or the stage
  must map new cells onto the spare gates, which nothing does yet.
* Equivalence of the result with the patched RTL, the rest of sign-off and the
  scan shift run of run B were not run.
* The r05 base placed its spares after the stitch, so its spare flops are not in
  any chain and every new register was stitched in by the stage. In a base
  built with the current order the spares are in the chains. The scan netlist
  then keeps a spare's place under its register's name, but a spare that no
  register takes drops out of the chain in the scan netlist, and the layout tool
  would then rewire the chain around it. That case is untested.
* New registers are stitched in front of the nearest chain flop, without a look
  at shift-mode hold, and the chains grow unevenly (up to 8 flops on one chain).
* The stage reroutes 1,200 to 1,300 nets, and the incremental global route
  reported gcell overflow of up to 8,825 tracks during the repair, which the
  detailed router cleared.

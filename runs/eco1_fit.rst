eco1_fit: the first late change on the closed base
==================================================

This run puts the step-halving change (``eco/eco1.patch``) into the closed r08
top with the late-change stage, and brings its cost under the bound of the
specification (Late changes): 400 cells added or moved. It meets that bound
(385 cells), routes clean and meets hold at both corners, but setup at SS still
misses by 130 ps in the solver's operand read. The patch itself was not
changed.

Everything ran on copies of the r08 top and lane under a scratch area, with 4
threads, from the project's root::

   make -f flow/eco.mk ECO=eco1 BUILD_DIR=OUT ECO_BASE_DIR=BASE LANE_BUILD_DIR=LANE ECO_TREE=TREE eco
   signoff run COPY.toml --only frozen --out DIR
   SCAN_SHIFT_OUT=DIR tools/scan_shift.sh OUT LANE

``COPY.toml`` is a copy of ``signoff/aoa_estimator.toml`` whose DEF and
synthesized netlist are the change's, with a ``[frozen]`` table that starts
from the base's ``final.def`` and keeps ports, placement, clock tree, pins,
pin order and outline.

Where the cells went
--------------------

On the r08 base the layout tool's netlist command alone brings in 443 cells and
takes out 93. Most of the extra cells are not the change's logic:

* 25 of the cells taken out were the spare flops that no new register uses.
  The scan netlist had left them out, so the tool also rewired the chains
  around them.
* 70 are tie cells, one for each base pin that the change ties.
* 87 are INVx1. Most stand on the QN of a new register or behind a new gate
  that the tool built in the other polarity, and a few take the place of a base
  inverter that it removed.

We changed the stage in four places, all before anything is placed:

#. ``flow/eco_scan.tcl`` writes every spare cell that the change leaves free
   into the change's netlist as the base has it (tied low, flops on their
   unit's clock and in their chains). The tool then keeps them, and the chains
   keep their order and length.
#. A new gate takes a free cell of its function within ``ECO_REUSE_DISTANCE``
   (20 um). That is either a base cell that the change removed, which keeps its
   name and place, or a spare gate, which keeps its own. Spare INVx2 take the
   inverters, NAND2 and NOR2 their own kind, and AO22 serve as AND2 (second
   pair left tied low) and as OR2 (inputs doubled).
#. Tie sharing now counts the spare groups' ties too, and a tie takes at most
   ``ECO_TIE_LOADS`` (8) pins.
#. Base cells that the tool gave a new function and moved near their new loads
   go back to their own place when they still fit there and it is within 20 um.

.. csv-table:: Cells before placement, as the stage counts them (a spare flop renamed to its register not counted as added)
   :header: step, added, removed, moved

   netlist command alone, 443, 93,
   spare cells kept in the change's netlist, 438, 67,
   free cells reused (43 removed base cells and 54 spare gates) and ties shared (51 of 68), 290, 24, 18
   base cells back at their places (8), 290, 24, 10

Repair
------

Unrepaired, the change misses setup by 621 ps at SS after routing (502 failing
endpoints). Its logic comes at the smallest sizes and without buffers, and the
tool has taken 7 of the base's repair buffers out of the nets that it changed.
We tried the repair on estimated wires in several forms before the change is
placed for good. Each buffer there is an added cell, and sizing a base cell
that grows is a moved one.

.. csv-table:: Repair on estimated wires (worst setup slack at SS before repair -566 ps), cells as the stage counts them
   :header: base cells that may change, moves, worst slack after, cells added, resized, moved

   none, "sizing, pin swaps, threshold voltage", -191 ps, 300, 23, 10
   none, all (buffers too), -65 to -87 ps, 596 to 689, 19 to 22, 9 to 10
   all, "sizing, pin swaps, threshold voltage", -73 ps, 341, "10,030", 265
   all, all, +15 ps, 450, "6,257", "1,677"
   those on a net of a new cell, "sizing, pin swaps, threshold voltage, no smaller size", -179 ps, 342, 317, 27
   those on a net of a new cell, all but smaller sizes, -45 ps, 581 to 636, 259 to 270, 32 to 36

Buffering mends most of the miss but costs 200 to 400 cells, and letting the
repair touch the whole base resizes thousands of cells. The stage now repairs
setup by sizing alone (``repair_timing -sequence size,swap,vt_swap
-skip_size_down``). Base cells that share no net with a new cell are held
under dont_touch, so only the change and the cells at its edge are sized.

After routing, the routed repair of the base flow added 546 cells in one pass:
74 buffers on nets into the lanes, which its own rule wanted sharper, and 472
hold buffers that padded 566 endpoints which already met hold. The stage now
sources ``tools/eco_repair.tcl``, which repairs setup by sizing only, pads no
endpoint that meets hold (a hold margin of -0.5 ps), skips the slew and load
pass and moves no long net to other layers. With the base held as before, it
found nothing to gain (its rounds end short of the target because setup is too
far from it).

The register copy
-----------------

After sizing, the worst paths started at ``u_solver.context_id``, whose clock
comes 47 ps after that of the operand registers, and whose output reached the
new compare logic through two of the base's buffers (115 ps). The stage now
copies each register named in ``ECO_COPY_REGISTERS`` onto the free spare flop
of its unit nearest the new cells that read it. The copy shares the register's
D and its gated clock, so it holds the same value, and those new cells move
over to it. For this change ``spare_u_solver_5_1`` holds ``context_id`` for 4
new pins. The spare keeps its name and its place in chain 15, and the miss went
from 179 to 130 ps.

Results
-------

Timing is the stage's own, on extracted parasitics with both corners loaded.
Cells are counted as sign-off's ``[frozen]`` check counts them, where a spare
flop renamed to its register is one cell removed and one added.

.. csv-table::
   :header: figure, base (r08), no repair, base flow's routed repair, sizing only, sizing and register copy

   cells added, , 307, 905, 359, 359
   cells moved, , 10, 34, 27, 26
   added and moved (bound 400), , 317, 939, 386, 385
   cells removed, , 41, 41, 41, 41
   cells resized, , 23, 321, 317, 325
   router violations at the end, 0, 0, 0, 0, 0
   SS setup WNS, +33.5 ps, -620.9 ps, -152.3 ps, -178.7 ps, -129.8 ps
   SS failing endpoints, 0, 502, 68, 95, 92
   SS setup TNS, 0, , -4.97 ns, -6.50 ns, -4.93 ns
   SS hold WNS, +30.7 ps, +30.7 ps, +35.7 ps, +30.7 ps, +30.7 ps
   FF setup WNS, +188.1 ps, +128.9 ps, +192.3 ps, +192.3 ps, +192.2 ps
   FF hold WNS, +10.2 ps, +10.2 ps, +12.2 ps, +10.2 ps, +10.2 ps
   slew and capacitance limits, met, , , met, met
   scan shift (16 chains), pass, , , pass, pass

Sign-off's own figures (``--only frozen`` and ``--only slack,electrical`` with
``-j 3``) for the two layouts:

.. csv-table::
   :header: figure, sizing only, sizing and register copy

   cells_added, 359, 359
   cells_moved, 27, 26
   cells_removed, 41, 41
   cells_resized, 317, 325
   nets_rerouted, "2,418", "2,485"
   electrical, pass (13 of 13), pass (13 of 13)
   setup slack (func, SS), -165.2 ps, -118.3 ps
   endpoints that miss setup, 70 of 16646, 69 of 16647
   sum of their misses, 5.23 ns, 3.58 ns
   hold slack, +9.5 ps, +9.5 ps

The final layout fails one item of 36 in the slack check::

   fail setup/func/SS: -0.11828 ns (at least 0), u_solver.fetched[5]$_DFFE_PP_/QN to
     u_solver.operand_b[1]$_DFFE_PP_/D; 69 of 16647 endpoints miss, by 3.577 ns in all

In the sizing-only layout, of the 317 resized cells, 272 changed only their
threshold voltage and keep their footprint and place, 29 changed their size and
16 are base cells that the netlist command gave another function. Of the 27
moved cells, 17 grew in sizing, 8 changed function and 2 kept their master. We
count a resized cell that kept its place as neither added nor moved, as the
check does.

The change uses 18 spare flops (11 of 16 at the solver for its registers and
one for the copy, 6 of 8 at the angle update) and 54 spare gates: 33 inverters,
15 AO22, 5 NOR2 and 1 NAND2. The repair sized 8 of them up. The groups at the
order test keep all their flops, the sequencer's groups are untouched, and
every unused spare stays in its chain. Every chain has the base's length, and
the scan shift run passes on all 16. The same run on a copy of the netlist
whose ``u_solver.check_valid`` scan input was tied low fails chain 15 (991 of
2,001 bits wrong).

Sign-off's ``[frozen]`` check passes ports, pins, pin order and outline. It
fails placement on the 41 removed and 26 moved cells, and the clock tree on
the 17 spare flops that were renamed (each shows as removed and added). All
three kinds are expected of a late change, and the change's own configuration
must list them under ``except``.

What still fails
----------------

Setup at SS misses by 130 ps in the final layout. The failing endpoints by
register:

.. csv-table::
   :header: registers, endpoints, worst slack

   u_solver.operand_b, 21, -129.8 ps
   u_solver.operand_a, 21, -110.4 ps
   u_angle_update.convert_magnitude, 10, -69.8 ps
   u_solver.fetched, 5, -49.5 ps
   u_solver.u_recip.remainder, 9, -41.8 ps
   u_order_test.candidate, 9, -30.1 ps
   u_solver.status_a and status_b, 2, -27.3 ps
   u_solver.outputs, 10, -19.7 ps
   4 more groups, 5, -14.5 ps to -4.7 ps

The change substitutes the context's own register for register 62 in front of
the operand read, so the compare of each source address with 62 and the
context bit now stand ahead of the whole register read mux. With the copy the
worst path starts at ``fetched`` and spends about 190 ps in that compare::

    438.0 v u_solver.fetched[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    522.3 v rebuffer1466/Y (BUFx2_ASAP7_75t_L)
    580.2 v u_solver._15800_/Y (OR2x2_ASAP7_75t_L)
    676.0 v eco14921/Y (AND2x4_ASAP7_75t_L)
    708.0 ^ spare_u_solver_0_7/Y (INVx6_ASAP7_75t_L)
   1275.4 ^ u_solver.operand_b[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   -129.8   slack (VIOLATED)

The order test, which missed by 363 ps in the trial on the r05 base, now
misses by 30 ps.

Two changes to the solver's part of the patch that keep its function were
synthesized but not kept. Selecting the context's register after the read mux
(the read and status functions called twice) and registering the three
compares with 62 as each word is fetched gave -15 ps and -143 ps after sizing
on estimated wires. In both, synthesis mapped the solver's read mux anew, so
the netlist command added 886 and 755 cells. Closing this path within the
bound will need the change to leave the read mux's structure alone, or a
hand-made patch of the netlist.

Not run: the equivalence of the result with the patched RTL (the copy of
``context_id`` on a spare flop is a cloned register that the RTL lacks), the
rest of sign-off, and a bench run on a changed patch, since the patch is
unchanged. The frozen and slack figures above come from the scratch
configuration and are not the change's own configuration, which does not
exist yet.

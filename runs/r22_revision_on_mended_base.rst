r22: the revision with both late changes on the mended base
===========================================================

This run takes the late changes onto the base that holds the core-reset and
loop mends of run r21, and brings the top's global route overflow back down.
It changes the flow only: the RTL, the patches and the constraints are those of
run r21.

What run r21 left
-----------------

On the base of run r21 the ECO 1 top added or moved 547 cells against 400, the
ECO 2 top 420, and ECO 2 over its levels 6 x 69 + 420 = 834. The ECO 2 top was
not routed clean (12,075 router violations left by the change stage, 28 shorts
in sign-off's LVS) and missed setup by 81.2 ps. The base top's global route
overflowed by 20 tracks.

Causes, read from the netlists, the logs and the congestion map
-----------------------------------------------------------------

*Logic that the change leaves alone came back as new cells.* ECO 2's RTL
touches only the sequencer's configuration decode and the lane, yet its top
added 202 cells named ``u_solver.u_program.u_base``. The synthesis of ECO 2,
which builds its operators as ECO 1's run did, mapped the microprogram table anew: its
estimate of the clock went from met by 1 ps to missed by 1 ps, and the table's
gates came out different (cell ``_5165_`` of the table is an OA332 in ECO 1's
netlist and an AO21 in ECO 2's). The layout tool's netlist change keeps the
cells whose structure still serves, so it copied the table into the solver's
east end, which the microprogram region already filled; there the router
could not finish. ECO 1 copied 137 cells of the same table on the base.

*The changed lane's outputs arrived late.* ECO 2 puts a choice between two
registers on the lane's acc_valid and mac_last, on a spare flop and a spare
gate. The lane's own budget (400 ps) was still met, but acc_valid arrived at
428 ps against 305 in the base lane, and at the top it feeds the reduction's
clock gate through five gates.

*The top's overflow sat in the microprogram region.* The congestion map of the
base top showed the region's vertical layers (M3, M5, M7) as the fullest place
of the die, with the tightest gcells at x 316 to 325 um.

What changed
------------

- ``flow/eco_splice.py`` splices the changed netlist onto the base's before
  the netlist change. Each gate of the changed netlist, in order from the
  registers and inputs, pairs with a base net: by structure (a base gate of the
  same function on the same paired inputs), or by function, proved by an
  exhaustive run where both cones have at most 20 inputs, and otherwise shown
  by 16,384 random values. A gate that pairs with nothing is copied, under the
  name of the base gate it replaces where one is left over. Base gates that
  nothing reads any more are left out, and tie cells give way to constants,
  so that the base's shared-out ties stay as they are (a first version named
  the tie nets, and ECO 1's sign-off then failed the slew limit on two of
  u_lane5's lane_index pins, 0.321 ns against 0.320).
- ``tools/splice_check.sh`` checks each splice against the changed netlist
  register by register. On every level the first splice differed at a few
  registers (6 at ECO 1's top), since pairs on random values alone can be wrong
  where values are rare; the cones of those compare points then pair only by
  proved functions, and the second splice was equal at all three levels. The
  equivalence check of the ECO 1 layout had found no relation between the
  registers before this check was added.
- The lane's change stage keeps each output's base arrival within 10 ps
  (``ECO_OUTPUT_TOLERANCE``): an output that lost more gets its output delay
  raised by the slack lost, and the cells on its worst path, but for the
  base's held cells, take the next size or the fastest flavour while that wins
  slack. acc_valid came back to 346 ps and mac_last to 339 (base 305 and 327),
  for 7 cells sized.
- At the top, ends that the sizing repair leaves short of the clock get
  buffers in a second pass without margin (``ECO_SETUP_BUFFERS``). With sizing
  alone the ECO 2 top missed setup by 19.1 ps on the decode of its new
  register (a full adder's sum on three loads 16 um away, 188 ps of slew); with
  buffers on the setup margin of 40 ps the repair took 156 buffers, and on the
  clock alone 15.
- The microprogram region is filled to 0.50 (``MICROPROGRAM_UTILIZATION``).
  The top's global route then overflows by 4 tracks (20 at 0.55). At 0.45 it
  overflowed by 26, the tightest place moving into the spine at x 116 um, so
  0.50 stays.

Results
-------

The lane's inputs did not change and it rebuilt byte for byte (its DEF equals
run r19's); its sign-off of run r21 (SIGNOFF PASS, 27 checks) stands for it.
The top was laid out anew. Figures of the change stages are the flow's; the
others are sign-off's, from ``--record`` runs at -j 6 or -j 8.

==================================  ========================  ===========================
figure                              run r21                   run r22
==================================  ========================  ===========================
top cells, placed                   30,742                    30,775
block cells, placed                 170,422 (-15.6%)          170,455 (-15.5%)
base setup at SS, lane and top      +31.6, +39.2 ps           +31.6, +30.7 ps
base hold at FF, lane and top       +6.8, +5.8 ps             +6.8, +5.4 ps
base flat setup and hold            +31.2, +5.7 ps            +29.4, +5.4 ps
cells' full-load power at TT        105.4 mW                  105.4 mW
idle share of the cells             2.19%                     2.26%
top's own cells idle                2.00 mW                   2.07 mW
top global route overflow           20 tracks                 4 tracks
ECO 2 lane                          PASS, 69 cells            PASS (29 checks), 41 cells,
                                                              +36.5 ps, +6.7 ps
ECO 1 top                           OPEN, 547 cells           PASS (31 checks), 311 cells,
                                                              +35.9 ps, +5.4 ps
ECO 2 top                           FAIL, 420 cells,          PASS (31 checks), 117 cells,
                                    -81.2 ps, 28 shorts       +31.6 ps, +5.5 ps
ECO 2 over its levels               6 x 69 + 420 = 834        6 x 41 + 117 = 363
revision flat setup and hold        -74.0 ps, not timed       +30.3, +5.5 ps
revision idle share                 2.22%                     2.29% of 104.7 mW
revision hand-off views             not built                 0 faults; timed flat
                                                              +33.3, +5.5 ps
router violations                   0, 0; ECO 2 top 12,075    0 at every level
==================================  ========================  ===========================

The last lines of the four sign-off runs (base top at -j 6 in 37 minutes, the
changed levels at -j 8 in 30, 17 and 27 minutes)::

    SIGNOFF PASS aoa_estimator: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS eco1: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS eco2_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eco2: 31 passed; not applicable: antenna, faults, record

Cells are sign-off's counts of cells added and moved (``cells_added`` and
``cells_moved``); the change stages counted 311, 43 and 117. The sign-off of
each changed level includes the frozen check (ports, pins, outline, placement
and clock tree, the change's cells excepted by name from ``make eco-except``),
the cell goal, equivalence, the twelve bench runs (7,866 cycles a detection),
coverage, mutants (30 of 30 and 20 of 20 at the ECO 1 top), gate-level
simulation, DRC, LVS, drop and power. ``make check-eco-cells`` reads both ECO
2 runs::

    check_eco_cells: 6 x 41 (lane) + 117 (top) = 363 cells added or moved, bound 400: PASS

The first ECO 1 sign-off of this run, on the splice that still named the tie
nets, failed electrical (two lane_index pins of u_lane5, 0.321 ns of slew
against 0.320 at TT and FF) and its goals check (the pending row of the cell
goal no longer failed). Both were mended before the runs above.

The target check passes on both revisions (block of 170,455 placed cells,
15.5% fewer than release 1.0.2's 201,832; 237 pins in place; no SLVT or
dont-use cell in the base). The block's LEF is byte-identical to that of run
r19. ``make check-route`` passes. The hand-off views of the base pass their
checks (0 faults in the three timing models, 950 arcs each).

Checks run, and what was not run
--------------------------------

Run on these layouts, all passing: ``signoff run`` of the base top and the
three changed levels (``--record``); flat timing of both revisions; the target
check of the base and of both revision tops (SLVT 0.3%, 447 cells, no dont-use
cell); the idle-power check of both revisions; ``make check-route``;
``make check-eco-cells``; the equivalence proof of the base top and of the
three changed levels against their RTL (``make equiv`` at the top,
``make equiv-eco``); the scan shift run through all 16 chains of both
revisions; the four-state reset run on the revision's RTL; the hand-off views
of both revisions with their checks; the LEF pin comparison of both revisions
against run r19's LEF; the model's and the flow's tests (55).

Not run: the lane's sign-off (its layout is byte-identical to run r21's, whose
SIGNOFF PASS stands), the lane's own equivalence proof (same layout, proved in
run r21), ``make proofs`` and ``make directed`` (the RTL did not change since
run r21, where both passed), and the release run from a clean checkout
(``make signoff``, ``make handoff`` and ``make handoff-eco`` on one build), so
release 1.1 is not made. The top's global route still overflows by 4 tracks
against the target of 0.

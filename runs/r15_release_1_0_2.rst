r15: release 1.0.2, the revision without dont-use cells
========================================================

Release 1.0.1 left the revision with nine dont-use cells, which the target
check rejects (run r11). They came from two places in the change stage
(``flow/eco_change.tcl``):

- The netlist change mends a few signals with gates of its own choice, and it ran
  before the stage set the dont-use list. At the ECO 1 top it mended four
  signals with two NOR2xp33 and two NOR3xp33 (``eco15108`` to ``eco15113``), and
  in the ECO 2 lane two with HB1xp67 (``eco4354``, ``eco4355``). The synthesized
  netlists of both changes hold no such cell.
- The slew sizing steps a driver to the next drive strength that the kit has,
  and it took SDFHx4 for three scan flops. SDFHx4 has no plain twin that synthesis
  may use, so it is not one of the scan flops that the scan swap places.

The stage now sets the dont-use list before the netlist change, and the slew
sizing skips a master on the list unless it is the scan twin of a flop that
synthesis may use. We rebuilt the three change stages on the base layouts of
release 1.0.1 (``make -j2 eco``, 8 minutes) and ran the target check on both
tops of the revision::

    dont-use cells       0        none placed
    target check: 0 failures

The cells that each change adds or moves stay within the bound:

=============  ===================  ============================
level          release 1.0.1        release 1.0.2
=============  ===================  ============================
eco2_lane      44 (42 + 3 moved)    44 (30 added, 9 spares, 5 moved)
eco1           369                  370 (331 added, 18 spares, 21 moved)
eco2           90                   87 (82 added, 1 spare, 4 moved)
=============  ===================  ============================

The change stages' cells moved and removed are not all the same as before, so
the frozen checks' except lists were renewed from the stages' own records and a
comparison of the base and changed DEFs. ECO 2's six lanes and its top now add
or move 6 x 44 + 87 = 351 cells against 400.

Parallel make
-------------

In run r14 the ECO 1 top's sign-off failed its levels check ("lane: no run of
its own has judged this GDS") in ``make -j3 signoff`` and passed alone. No two
runs of the Makefile share an ``--out`` folder. The cause is a missing
prerequisite: ``signoff-eco1`` depended on the ECO 1 layout only, so make
started it while the lane's own sign-off was still running. The make log of
r14 shows the ECO 1 top's first checks ahead of the lane's verdict, so r14's
statement that the lane had passed 28 minutes before the ECO 1 top's run was
wrong. The ECO 1 top's run did not see the lane's run, which ended later, and
its power figure then also left out the six lanes, which failed the record
check. ``signoff-eco1`` now waits for ``signoff-lane``, as ``signoff-top``
already did and ``signoff-eco2`` waits for ``signoff-eco2-lane``.

Sign-off
--------

On commit b0d7a66, with the layouts of the base as in release 1.0.1 and the
revision's three changed levels rebuilt, we ran::

    make -k -j2 signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

It took 111 minutes, and every target ended without an error. The base's GDS
are those of release 1.0.1, byte for byte:

=============  ==========================================================================
level          sha256 of ``final.gds``
=============  ==========================================================================
lane           a800791cb8b3dc4182f937b275785139577a4f40e4e06f38ff3527f3a709a999
top            444743d348b368895cf3843238e63058b0c80f1f0cebab648d5ed41c0cce2b9a
eco2_lane      e10825f00ddb81587d8fe80b1a4c3e890f13d5f6d47b047cceed93a21bcb193e
eco1           24244116cc740cce6c6c11e0148213ed763f8923c2c65a7970c1fec339b9c479
eco2           04b9b4669e7d653e07d694c6d445c54735b1ecb9b3cc45f26f532f0f06d94815
=============  ==========================================================================

===============  ============================  ============  ========  ==========
level            sign-off                      setup SS      hold FF   power TT
===============  ============================  ============  ========  ==========
lane             SIGNOFF PASS, 27 passed       +23.9 ps      +12.2 ps  52.3 mW
aoa_estimator    SIGNOFF PASS, 30 passed       +41.6 ps      +9.3 ps   331.0 mW
eco2_lane        SIGNOFF PASS, 29 passed       +25.0 ps      +12.2 ps  52.2 mW
eco1             SIGNOFF PASS, 31 passed       +38.6 ps      +9.5 ps   330.3 mW
eco2             SIGNOFF PASS, 31 passed       +37.4 ps      +9.5 ps   329.6 mW
===============  ============================  ============  ========  ==========

Each run wrote its figures to ``runs/signoff.csv`` (``--record``), so the record
check had nothing to judge and the counts are one lower than in run r14. The
ECO 1 top's run started after the lane's, as the new prerequisite asks, and
passed its levels check. The project scripts all passed on both revisions:

- target check, 0 failures at the base and at both tops of the revision (no
  dont-use cell; SLVT share 0.1% at the ECO 1 and ECO 2 tops);
- idle power 9.16% (base) and 9.28% (revision) of full load, against 15%;
- flat timing: base +23.4 ps setup at SS and +9.3 ps hold at FF, revision
  +24.5 ps and +9.5 ps, shift met in both;
- four-state reset on the RTL of both revisions, scan shift through all 16
  chains of both, and the equivalence of the three changed levels' routed
  netlists to their patched RTL, both steps.

What failed on the way
----------------------

The first parallel run, on commit d96448b, failed the ECO 2 top's sign-off
(27 passed; failed routing, DRC, LVS and parasitics)::

    opens 1 of 49416 signal nets open: u_reduction._2928_ (rebuffer3914/A on M1
    at 163.809 137.565 um does not reach u_reduction._5268_/Y)

The change stage's last swaps of flavour had turned rebuffer3914 from
BUFx4f_ASAP7_75t_L into BUFx5_ASAP7_75t_SL. Both have the same footprint, and
the repair takes them as one class, but their pins lie in different places,
and these swaps keep the wires. The layout tool's extraction had warned of the
open net in the stage log (``RCX-0570``). Commit b0d7a66 puts such a cell back
on its own master in the flavour chosen: three cells at the ECO 2 top, none
at the ECO 1 top or in the ECO 2 lane, whose GDS stayed the same. Before that,
the frozen checks of the three changed levels had failed once on the old except
lists, which commit d96448b renewed (each level's frozen check then passed on
its own).

The hand-off views of the revision were then built from the new layouts with
the recipe of ``make handoff-eco`` (run by hand, since the target would start
the three sign-offs again). The three timing models pass their comparison with
0 faults, with the same worst differences as in run r14 to within 0.1 ps, and
the handed-off netlist, SPEF and SDC timed flat give +24.5 ps of setup at SS
and +9.5 ps of hold at FF, shift met. The base's hand-off views are those of
release 1.0.1, whose layouts are unchanged, and were not built again.

r21: two RTL mends laid out anew, and ECO 2's bound over all its levels
=======================================================================

This run mends two bugs in the top's RTL, lays the base out anew from the
mended RTL with the flow of run r19, signs both levels off, and re-applies the
two late changes to the new layouts with their patches rebased. It also adds
a check of ECO 2's cell bound over all of its levels.

The bugs
--------

*A core reset kept a packet whose header waited in the ingress.* While the core
was in reset the ingress parser went to its drop state only once it had left
the header state. A header taken from the stream but held in the port register
(no free slot, or the stream FIFO full) was parsed as a new packet when the
reset ended, so a detection was fitted with the registers' reset values and a
configuration packet's writes were applied. The parser now drops every beat
that the port and skid registers hold at the reset, whatever its tlast, and
then the rest of the packet of the last one (``held_drops`` in
``rtl/ingress.sv``). Neither late change touches the ingress, so the mend is
the same in both revisions.

*The base overran the 96-cycle loop after a flagged order.* A step that the
solver flags changes no angle, yet it ran through the angle update as a
one-target CORDIC job before it came back as a flagged step_done, and only
then did the context ask for the next order's start angles, which pass the
CORDIC again. A flagged step now starts no job and leaves as step_done on the
next cycle, after the CORDIC's own step_done if both fall together. ECO 1's
patch is rebased on it: with the late change a step waits for its residual
check, and a flagged step then leaves in the same way. The revision with ECO 1
did not overrun before, and still does not (the loop tests pass on it).


Directed tests
--------------

``make directed`` (in ``make ci``) runs five tests of ``tests/directed/``
beside the locked bench, in the simulator, on streams and results written by
``tests/directed/gen_directed.py`` from the model. Each run takes 0 to 3 s.

=================  ==========================  ==============  ===============
test               before the mends            base, mended    revision (ECO
                                                               1 and 2), mended
=================  ==========================  ==============  ===============
held_header        FAIL: C's result comes      PASS            PASS
                   first, fitted after the
                   reset
held_config        FAIL: the held packet's     PASS            PASS
                   writes reach D
reset_sweep        FAIL: headers taken 2 and   PASS            PASS
                   3 cycles after the fall
                   are fitted
flagged_step       FAIL: loop assertion, 97    PASS            PASS
                   to 103 cycles
flagged_amplitude  FAIL: loop assertion, 97    PASS            PASS
                   to 103 cycles
=================  ==========================  ==============  ===============

On the revision before the mends (commit b154080 with both patches) the three
reset tests fail in the same way and the two loop tests pass. The loop
lengths at the order switches, read from a copy of the sequencer that prints
its loop counter, went from 96 and 103 cycles to 72 and 79 in both loop tests.
The reset sweep moves the header of a one-bin detection in 20 steps of half an
in_clk cycle around the fall of core_rst_n: headers taken 0 to 3 in_clk
cycles after the fall, before s_axis_tready falls, now always give no result,
and the next detection's result is correct every time. That settled the
sentence of the interface specification (Resets) on such a packet.

The locked bench passes on the mended RTL (15 of 15 runs) with 6,718 cycles a
detection, as before. ``make proofs`` passes, its four must-fail variants
failing, the four-state reset run passes and the model's 53 tests pass.

Layout and sign-off of the base
-------------------------------

The lane's RTL did not change, and the flow rebuilt it byte for byte (its DEF
equals run r19's). The top was laid out anew from the mended RTL.

==========================  ===================  ===================
figure                      run r19              run r21
==========================  ===================  ===================
top cells, synthesized      26,292               26,378
top cells, placed           30,661               30,742
block cells, placed         170,341 (-15.6%)     170,422 (-15.6%)
setup at SS, lane and top   +31.6, +38.7 ps      +31.6, +39.2 ps
hold at FF, lane and top    +6.8, +6.4 ps        +6.8, +5.8 ps
flat setup and hold         +31.2, +6.4 ps       +31.2, +5.7 ps
top power at TT             310.0 mW             310.0 mW
cells' full-load power      105.3 mW             105.4 mW
idle share of the cells     2.15%                2.19%
top global route overflow   4 tracks             20 tracks
router violations           0, 0                 0, 0
==========================  ===================  ===================

The mends add 2 flip-flops and 7 cells to the ingress and 30 cells to the
angle update. ``signoff run signoff/lane.toml --record`` ended SIGNOFF PASS (27
checks) and ``signoff run signoff/aoa_estimator.toml --record`` SIGNOFF PASS
(30 checks), in 14 and 24 minutes at -j 6. The target check (block 15.6%
below release 1.0.2's 201,832 placed cells, 237 pins in place, no SLVT or
dont-use cell), the idle-power check (top's own cells 2.00 mW idle), flat
timing, the four-state reset run, the scan shift run through all 16 chains and
the hand-off views with their checks (0 faults in the three timing models)
pass on these layouts. The block's LEF equals that of run r19's layouts,
rebuilt from commit b154080 (``flow/compare_lef_pins.py``: 237 pins, 0
differences), whose pins run r19 held to release 1.0.1's.

The top's global route now ends 20 tracks over the capacity it holds back, one
in each of 20 gcells, each with free tracks, against 4 in run r19. The
detailed router routes it with no violation. The top's rtl check notes that 20
of its 24,333 compare points rest on 20,000 random cycles (the solver's
multiplier rows) rather than a proof.

ECO 2 over all its levels
-------------------------

Sign-off's goal ``eco_cells_added_or_moved`` judges each level alone, and a
goal can read only its own run's figures. A trial goal at the ECO 2 top whose
formula added six times a lane figure was refused (``--only frozen,goals`` on
the layouts of run r20)::

    error eco_cells_added_or_moved: this run measured no figure lane_cells_added;
    it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted

``flow/check_eco_cells.py`` (``make check-eco-cells``, run by ``make signoff``
after both ECO 2 sign-offs) reads cells_added and cells_moved from the two
sign-off reports, counts the lane's copies in the top's DEF and fails when the
sum passes the levels' goal. It failed on the layouts of run r20, rebuilt from
commit b154080 and read by ``signoff run --only frozen,goals`` at both levels::

    check_eco_cells: 6 x 69 (lane) + 265 (top) = 679 cells added or moved, bound 400: FAIL

It also fails on a missing report, figure or DEF section.

The late changes on the new base
--------------------------------

``make eco`` re-applied both late changes to the layouts of this run, with
ECO 1's patch rebased and ECO 2's patch regenerated on the new context of the
interface specification. The lane's change is the same as in run r20 (69
cells, and its layout signs off as before), but the top's base synthesis
changed with the mends (the solver, whose RTL did not change, now has 42 more
cells in the layout), and the tops' changes fitted worse:

==================  ======================  ======================  =============
level               change stage, first     change stage, kept      sign-off
==================  ======================  ======================  =============
ECO 1 top           518 cells, -119.4 ps    547 cells, +26.9 ps     OPEN: 547
                                                                    cells; +39.2,
                                                                    +7.0 ps
ECO 2 lane          69 cells, +30.0 ps      69 cells, +30.0 ps      PASS; +36.9,
                                                                    +6.7 ps
ECO 2 top           418 cells, -208.4 ps    420 cells, -98.5 ps     FAIL: routing,
                                                                    DRC, LVS;
                                                                    -81.2, +6.9
                                                                    ps
==================  ======================  ======================  =============

ECO 1's first try failed sign-off's electrical check on 229 pins. Its netlist
change drove 152 pins of the angle update from one polarity inverter
(CKINVDCx16, the largest size), 650 ps of slew at SS against 320 ps, and the
stage's slew sizing, which stands in for the slew and load repair, had no
larger size to give. The same slow nets held the fetch paths 119.4 ps short.
The top's change stage now runs that repair first (``ECO_REPAIR_DESIGN`` 1 at
the top, 0 in the lane), which closed ECO 1 for 16 more added and 13 more
moved cells.

ECO 2's top is not routed clean. The change stage's detailed router started
from 11,689 violations, rested at 12,075, and the stage went on (its make
target does not judge the router's count); sign-off's routing, DRC and LVS
checks fail, with 28 shorts, all at the solver's east end (x 300 to 327 um, y
100 to 160 um), where the change places table cells that it copies again. The
same stage on the base of run r19 (run r20, rebuilt) had left 774 violations.
ECO 2's own logic is in the sequencer and the lane; the copies come from its
synthesis, which maps the untouched solver unlike ECO 1's layout. The top also
misses setup, 81.2 ps at sign-off. Its worst paths run from the program counter
to the fetch register through table cells that the change copies again, as in
run r20, and from the changed lane's acc_valid to the reduction's clock gate:
the changed lane's timing view gives acc_valid 427 ps after the clock at SS,
against 305 ps in the base lane's.
One more try, not kept, let the tops' repair resize base cells that the stage
holds (those not beside a changed cell): ECO 1 went from -119.4 to -21.5 ps
and ECO 2 from -208.4 to -167.4 ps, for 32 and 9 more cells, before the slew
repair was found.

The equivalence checker proves all three changed levels equal to their patched
RTL, for the synthesized and the routed netlist (the lane's on the change
stage's first build, the tops' on the kept ones). The target check, the four-state
reset run and the scan shift run pass on the revision, and the directed tests
pass on its patched tree.

On the sign-off runs of this run::

    check_eco_cells: 6 x 69 (lane) + 420 (top) = 834 cells added or moved, bound 400: FAIL

``signoff/pending`` lists each miss: ECO 1's and ECO 2's cell goals, ECO 2's
setup, ECO 2 over its levels, and the ECO 2 top's layout, whose routing, DRC
and LVS failures are not listed by key, so that its run ends SIGNOFF FAIL.

Flat timing of the revision fails, at -74.0 ps of setup at SS on the fetch
paths, and stops there, so the FF corner was not timed. The idle-power check
passes on the revision (2.22% of 104.9 mW of cells). Not run: the revision's
hand-off views and the release run from a clean checkout.

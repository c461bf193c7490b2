r13: mutant survivors and the lanes' clock gating
==================================================

Sign-off's mutant draws of release 1.0 passed their bars but left survivors at
every level. We read each one, and every survivor turned out to be either a
hole in the bench or a change that no input can make visible. The holes had one
cause in common. The lanes' clock gates only save power, and the bench never
looked at a gated clock, so a gate held open, or a store clocked or read when it
should not be, changed no result. The fix is in the bench alone. The RTL and the
layouts are those of release 1.0.

What changed
------------

The three memory models now enrol in a small package (``tb/models/activity_record.sv``)
and count their clock edges, reads and writes with the last address of each. A
lane's steering store runs on the lane's gated clock, so its edge count is the
gated clock. On every core cycle the bench checks each lane against the
specification (Test and clock gating):

- every command's 22 edges are present, placed from its table read (edge 8) or
  its residual read (edge 15), so a gate that opens late or closes early fails;
- table and residual reads begin at channel 0 and take every channel of a pass
  in turn, so a command lost at a closed gate fails;
- a lane runs at most six edges in a row outside every command and calibration
  write, which leaves room for the parameter and amplitude writes;
- no lane's clock runs in the 600 cycles after the last result, nor in the
  workload's 2,400-cycle idle window;
- a command reads at most one of the snapshot and the steering store, and only
  a command that read the snapshot two edges earlier writes target vectors.

The edges case gained a second rounding-edge detection, which puts channel 10's
in-phase derivative just under a rounding point with the Booth digit and sign
that bit 16 of the slope's doubled term needs, and ``make proofs`` now proves
the busy term on the late changes' pass walker too.

The runs
--------

Each level was run with ``signoff run signoff/NAME.toml --only
bench,coverage,mutants -j 2 --out ...``, before on commit 088c8d3 (the bench and
RTL of release 1.0) and after on the bench of this record. Sign-off's draw comes
from the RTL's own text, which did not change, so both runs drew the same
mutants. Where a run sets a mutant aside (a change that it judges to touch only
a memory's idle pins or unused reads), it draws one more in its place.

=============  ==========  ===============================================  ======  =====================
level          survivors   which (before)                                   after   which (after)
               before
=============  ==========  ===============================================  ======  =====================
lane           5           2, 99, 102, 104, 107                             1       99, equivalent
aoa_estimator  1           101                                              1       101, equivalent
eco1           1           101                                              1       101, equivalent
eco2_lane      4           2, 24, 106, 110                                  1       106, equivalent
eco2           1           101                                              1       101, equivalent
=============  ==========  ===============================================  ======  =====================

Coverage is unchanged at every level (the lane 411 of 411 lines and 63 of 63
branches, the changed lane 435 and 80). The bench passes at every level.

Survivors before, and what catches them now
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - level and mutant
     - change
     - why the bench missed it
     - caught by
   * - lane 2, eco2_lane 2
     - the busy term inverted (``rtl/lane.sv``, line 146; line 148 in the
       changed lane)
     - the gate is also opened by every arriving command, so the pipeline
       still ran; the gate stayed open when idle, which costs only power
     - clock check in every run (core_reset first)
   * - lane 107
     - bit 14 of a stage held at 1 in the busy term
     - as above: the gate never closes
     - clock check, core_reset
   * - lane 102, eco2_lane 110
     - the PASS_DA compare of ``pair_read`` held at 1 (line 444; line 513 in
       the changed lane)
     - AX and DX commands also read the steering store, whose data they never
       use
     - one-store check, core_reset at the lane; the changed lane's mutant was
       not drawn again after the run, see below
   * - lane 104
     - the PASS_AX compare of ``vector_write`` held at 1 (line 453)
     - every pass rewrote its target's vectors, and each phase writes the
       words it reads before reading them, so no result moved
     - vector-write check, core_reset
   * - eco2_lane 24
     - bit 16 of ``~double`` stuck at 0 in the formation multiplier
       (``rtl/lane_formation.sv``, line 94)
     - the bit moves a derivative by an eighth of an LSB, which no detection
       brought across a rounding point
     - the edges run's second rounding-edge detection
   * - lane 99, eco2_lane 106, top, eco1 and eco2 101
     - a prefix of the busy term's stages dropped (stuck at 0)
     - no input can show it: the pass walker issues commands in runs of at
       least 32, so whenever busy decides the gate, stage 21 alone holds it
       open
     - ``make proofs``: equivalent, see below

The lane's mutant 92 and the changed lane's 96 (``table_read`` held at 1 in the
calibration tables' enable) were set aside before, as reads that no output
uses. The table read check now catches both, so the runs after drew no mutant in
their place. The changed lane's mutant 110 was such a replacement. It is the
same change as the lane's 102, which the after run catches, and we also ran it
by hand: with line 513 of the changed lane's ``rtl/lane.sv`` edited in a scratch
copy, ``signoff run signoff/eco2_lane.toml --only bench`` failed 10 of 15 runs::

    FAIL  bench        5 of 15 items passed, 32 s
            fail run/test=workload,cases=cases: BENCH FAIL, after: ERROR at 8020.124 ns: lane 0:
            the snapshot and the steering store were read on one edge

The busy proof
--------------

``tests/formal/lane_busy.sby`` runs the real pass walker (``rtl/sequencer_issue.sv``)
into a copy of the lane's pipeline valid bits and gate, and asserts that in
every cycle where busy alone decides the gate, busy equals the last stage's
valid bit. Any busy term with a dropped prefix lies between the two, so it
opens the gate in the same cycles. The proof has three tasks: the base walker,
ECO 1's walker (built from the patch's own sections of the two sources by
``tests/formal/patched_sources.py``), and a variant whose commands arrive freely,
which must fail and is marked so. ``make proofs``::

    SBY [build/formal/lane_busy_free_commands] DONE (FAIL, rc=0)
    SBY [build/formal/lane_busy_walker_eco1] DONE (PASS, rc=0)
    SBY [build/formal/lane_busy_walker] DONE (PASS, rc=0)

With the variant's expectation removed, the same file fails with exit 2 and a
counterexample (``Assert failed in busy_harness: lane_busy.sv:68``), so ``make
proofs`` would fail if the variant ever passed. ECO 2 does not change the walker,
and its lane's new gate term is one more input that opens the gate, which the
proof leaves free.

The checks on bad designs
-------------------------

Each bad design is a scratch copy with one line of ``rtl/lane.sv`` changed, run
with ``signoff run signoff/aoa_estimator.toml --only bench``.

=========================================  =======================================================
change                                     result
=========================================  =======================================================
gate closes one cycle early (stage 21      FAIL, 0 of 11: lane 0: its clock stopped with a command
dropped from busy)                         in its pipeline
gate does not open for arriving commands   FAIL, 0 of 11: lane 0: a pass began its table reads at
                                           channel 24
gate closes seven cycles late              FAIL, 0 of 11: lane 0: its clock ran 7 cycles with no
                                           command in its pipeline
gate closes one cycle late                 PASS, 15 of 15
=========================================  =======================================================

What stays open
---------------

A gate that closes up to six cycles late passes. Parameter and amplitude writes
open every lane's gate for an edge each and reach no memory, so the bench cannot
tell them from a late close. We tried reading them at the lanes' ports: the RTL
runs then checked the close to the exact cycle, but sign-off's mutant runs
flatten the design and the bench no longer builds there, so we took it out.

The bench at the top takes 40 s with four jobs, against 39 s before, and CI runs it.

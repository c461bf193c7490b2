r17: clock gates on the spine's banks and register polarity
===========================================================

Two reports of release 1.0.1 gave the reason. In the workload's idle window of
run r08 the top's cells drew 10.64 mW against 17.31 mW at full load, and most of
it was the clock of flip-flops that only hold their value: the angle update,
order test, crossing, sequencer and formatter had no gate, and the angle
update's CORDIC ring turned over on every edge. The synthesized netlists held
37,518 inverters among 172,304 cells, most of them right behind a flip-flop,
because the kit's flip-flops give only an inverted output and synthesis keeps
each register's stored polarity.

What changed
------------

Every bank that holds its value between loads now has a gate of its own through
the ``clock_gate`` wrapper, whose enable is the bank's load condition, and its
hold multiplexer is gone. The angle update has a unit gate, which also stops the
CORDIC. Inside a unit that already had a gate (solver, reduction, lane, ingress
datapath), the bank gates take the unit's gated clock. scan_en is the test
enable of every gate. The specification lists the gates and their enables
(Power and area recovery).

Registers whose readers want the true value and that copy another register, or
drive a pin, hold the complement under a name ending in ``_n``. The largest are
the solver's register file (1,334 inverters before), the lane's pipeline stages
and parameter banks, and the reduction's carry-save rows, which are now formed
from the lane registers' inverted outputs by a compressor that shifts in ones.
The lane's parameter banks lost their entries for target 3, 160 flip-flops that
no write reached (review finding FR-15). Three changes of polarity were tried and
dropped because synthesis gave more cells: the lane's sums, the order test's
``test_residual`` and the formation's Booth digits.

The late changes' patches were rebased. ECO 1 adds its check to the angle
update's unit gate and its half-step writes to the order test's low candidate
gates, and ECO 2 adds the excluded-channel write to the configuration's two
stage gates. Both apply with no offset, ECO 2 on top of ECO 1.

Synthesis
---------

``make -f flow/flow.mk LEVEL=lane synth`` and ``LEVEL=top synth`` with four
threads, on commit 3166147 (release 1.0.1) and on commit 8fce5f2; the top
reads the lane views of release 1.0.1. Inverters right behind a flip-flop are
those whose input is a flip-flop's output.

===================================  ==================  ==================
figure                               lane                top
===================================  ==================  ==================
cells                                22,887 / 21,268     34,982 / 26,218
flip-flops                           3,286 / 3,126       7,629 / 7,629
inverters                            4,973 / 4,238       7,680 / 3,660
inverters right behind a flip-flop   2,416 / 1,507       5,194 / 1,620
buffers                              3 / 3               16 / 16
clock gates                          1 / 14              3 / 121
flip-flops on an ungated clock       0 / 0               3,986 / 626
area without macros and lanes (µm²)  6,419.6 / 6,252.6   4,986.9 / 4,243.8
===================================  ==================  ==================

Over the block that is 172,304 cells before and 153,826 after, and 37,518
inverters before and 29,088 after. The synthesis log's own estimate of the clock::

    lane before: the clock of 833 ps is met with 1 ps to spare
    lane after:  the clock of 833 ps is met with 1 ps to spare
    top before:  the clock of 833 ps is missed by 38 ps, at core_clk
    top after:   the clock of 833 ps is missed by 31 ps, at core_clk

The top's latest path is in the solver's multiplier in both, which this change
does not touch.

By unit at the top (cells and inverters, before and after):

==============  ===============  ===============
unit            cells            inverters
==============  ===============  ===============
angle update    5,113 / 4,503    1,004 / 859
order test      3,265 / 2,110    711 / 290
crossing        1,689 / 797      284 / 35
formatter       1,756 / 1,061    337 / 77
sequencer       2,191 / 1,609    514 / 262
ingress         2,449 / 2,197    327 / 221
reduction       4,439 / 3,094    984 / 444
solver          13,179 / 10,470  2,711 / 1,290
==============  ===============  ===============

Checks
------

- ``signoff run signoff/aoa_estimator.toml --only lock,design,bench`` and the
  same for ``signoff/lane.toml``: the bench passes, 15 of 15 runs at each level,
  with the lanes' clock checks (workload 6,718 cycles per detection, as before).
- The revision with both late changes, from a copy of the tree with the rebased
  patches applied: ``eco1``, ``eco2`` (16 of 16 runs each, 7,866 cycles per
  detection) and ``eco2_lane`` (15 of 15) pass.
- ``make proofs``: the busy proof as before, and the new gate proof's twelve
  tasks, eleven proved and the early gate failing as it must::

    SBY [build/formal/spine_gates_angle] DONE (PASS, rc=0)
    SBY [build/formal/spine_gates_angle_eco1] DONE (PASS, rc=0)
    SBY [build/formal/spine_gates_early_close] DONE (FAIL, rc=0)
    SBY [build/formal/spine_gates_solver] DONE (PASS, rc=0)

  The early gate's counterexample is the assertion that result_valid opens the
  angle update's unit gate (``spine_gates.sv:93``).
- ``make four-state``: both runs pass (control outputs known from the end of
  reset, with the gate cells in four states and in two).
- The equivalence checker proves each level's synthesized netlist equal to its
  RTL (``tools/equiv.sh`` with the synthesized netlist as the last one, so its
  second step compares the netlist with itself). The top took under a minute;
  the lane took 2,514 s with four threads, under a budget of 3,600 s
  (``EQUIV_BUDGET_S``). The default of 1,800 s is too short for the lane at four
  threads: a first run was stopped by hand at about 1,100 s once that was clear::

    equiv: PASS, both steps equivalent

Mutants
-------

``signoff run signoff/aoa_estimator.toml --only mutants -j 4`` and the same for
``signoff/lane.toml``, each with its own folder. Both pass their bars, but with
less room than in run r13::

    aoa_estimator  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                   control: 95 % (at least 70), 19 of 20 caught
    lane           both items pass (3 survivors)

Sign-off's prover did not try any survivor for equivalence this time::

    note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
    note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

The cause is ours. Arrays whose elements are written by several gated
processes (the solver's ``registers_n``, the angle update's ``angle``, the order
test's ``candidate``, the FIFO's ``storage``, the lane's parameter banks and
pipeline stages, among others) stay memory cells with one write clock per gate,
which the prover's model cannot take. In release 1.0.1 it proved three
survivors equivalent at the top. Splitting those arrays into one variable per
gate should give the prover its model again; that change is not made here.

=========================  ========================================================  =====================================
survivor                   change                                                    judgement
=========================  ========================================================  =====================================
top 1                      ``rtl/lane.sv:116``, bit 0 of the doubled operand's mask  equivalent: bit 0 of the doubled
                           inverted in the product                                   operand is always 0
top 11                     ``rtl/angle_update.sv:439``, the angles' reset value      not visible: every angle is loaded
                           lost                                                      before a pass reads it; not a gate
                                                                                     enable, and the gate proof does not
                                                                                     look at data
top 15                     ``rtl/arith_pkg.sv:19``, one look-ahead term of the       not judged (unchanged code, a new
                           solver's magnitude compare stuck at 0                     draw)
top 18                     ``rtl/ingress.sv:351``, lane 5's wrap bit stuck at 0      equivalent: lane 5 never wraps
top 91                     ``rtl/lane.sv:313``, the channel-0 compare of             not visible: table_first feeds only
                           table_first inverted                                      the loop latency assertion
lane 23                    ``rtl/lane_params.sv:68``, bit 3 of the stored cosine     not judged yet: no result showed
                           step inverted                                             the change, so a likely bench hole
lane 104                   ``rtl/lane_params.sv:73``, the amplitude gate of          not visible: the angle update holds
                           context 1, target 2 inverted                              the amplitude, which the inverted
                                                                                     gate writes a cycle later; the gate
                                                                                     proof fails on it (below)
lane 105                   ``rtl/lane.sv:156``, a prefix of the busy term dropped    equivalent (``make proofs``,
                                                                                     lane_busy, finding FR-12)
=========================  ========================================================  =====================================

Lane 104 is a gate enable. In a scratch copy with that enable inverted for
context 1 and target 2, the gate proof's params task fails::

    Assert failed in params_gates: spine_gates.sv:481.11-481.71
    DONE (FAIL, rc=2)

Unchecked
---------

No layout was built, so idle and full-load power are estimates (about 3.0 mW of
the top's cells idle against 10.64 mW, specification, Power and area recovery),
and timing, scan chains and the late changes' cell counts on a routed database
wait for the next layout.

After the review
----------------

The review of the plan (design review, Review of the recovery plan) led to one
change of the late changes' patches and a stronger gate proof. The base RTL is
unchanged, and both levels' synthesis gives the same netlists byte for byte.

ECO 2's configuration stage had a valid flip-flop of its own on the ungated
clock. The layout hangs a spare flip-flop on the clock net that most of its
unit's flip-flops use, which in the configuration is a calibration stage gate
(77 flip-flops on each stage gate, 42 on core_clk), where that flip-flop would
miss the write or stay set. The excluded-channel write now travels on the
decode stage's own valid bit, marked by lane code 7, so the change adds no
flip-flop at the top. Counted the same way, every other new flip-flop of both
changes needs the net that its unit's spares take.

The gate proof now holds every bank without a hold path to exactly its load
condition of release 1.0.1, proves the solver and sequencer again with the
patches, and shows the gates closed in idle. A copy of the order test whose
low candidate gates ignore the context fails, as it must::

    SBY [build/formal/spine_gates_order_wide] DONE (FAIL, rc=0)
    Assert failed in order_gates: spine_gates.sv:235.9-235.86

For the review's first finding, the iteration amplitudes were wired into the
order test's amp_out_valid in a scratch copy of the ECO 1 tree. The ECO 1
bench then failed 8 of its 16 runs, the retry run among them, and passes 16 of
16 as the patch has it.

=====================================================  ==========================
check                                                  result
=====================================================  ==========================
bench, top and lane (``--only lock,design,bench``)     15 of 15 each, 6,718
                                                       cycles per detection
bench, ``eco1``, ``eco2``, ``eco2_lane`` (patched      16 of 16, 16 of 16 and
trees, ``--only design,bench``)                        15 of 15, 7,866 cycles
ECO 1 bench with the iteration strobe at the order     8 of 16 pass (fails, as
test (scratch copy)                                    it must)
``make proofs``                                        lane busy 3 tasks, gate
                                                       proof 17 tasks, both
                                                       failing variants fail
``make four-state``                                    both runs pass
synthesis, lane and top                                21,268 and 26,218 cells,
                                                       netlists unchanged
``patch -p1``, ECO 1 then ECO 2, on a clean export     no offset or fuzz
=====================================================  ==========================

Not run or not decided: the lock check reads N/A at both levels because this
checkout has no lock folder beside it. A proof that the angle update's unit
gate closes 128 cycles after its last arrival did not finish in 45 minutes
(a bound of 48 cycles fails on a step and both contexts' loads queued
together). No layout, power or timing run was made here, so the placed cells,
full-load power and timing margins rest on the estimates and the first layout's
figures in the specification. The late changes' cell counts and their
netlists' equivalence wait for their own layout.

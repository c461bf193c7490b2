r14: release 1.0.1 sign-off
===========================

Release 1.0.1 is commit 7acec4f: the bench with the lanes' clock-gating checks
(run r13), the hand-off views checked against the signed-off block (run r12)
and the stricter project scripts (run r11), on the RTL and layouts of release
1.0. We cloned it into an empty folder, with an empty build folder, and ran::

    make -k -j3 signoff handoff handoff-eco SIGNOFF_JOBS=5

It rebuilt every level from the committed files and took 86 minutes. Every GDS
is byte-identical to release 1.0:

=============  ==========================================================================
level          sha256 of ``final.gds``
=============  ==========================================================================
lane           a800791cb8b3dc4182f937b275785139577a4f40e4e06f38ff3527f3a709a999
top            444743d348b368895cf3843238e63058b0c80f1f0cebab648d5ed41c0cce2b9a
eco2_lane      5f7702277e8ebee21558ab8cd9124e15d2c063b8dd221aa5bbe9cc63f49e506a
eco1           43392d65b28361267c709461b26fc720cb28227c7141755916562319ab17fc24
eco2           a5520bdeb28ebbc71391b2575cf78a5ee670d0db8ee93d07d90ac1ff71fc1c91
=============  ==========================================================================

Verdicts
--------

===============  ============================================================  ==========================
level            sign-off                                                      setup SS / hold FF
===============  ============================================================  ==========================
lane             SIGNOFF PASS, 28 passed                                       +23.9 ps / +12.2 ps
aoa_estimator    SIGNOFF PASS, 31 passed                                       +41.6 ps / +9.3 ps
eco2_lane        SIGNOFF PASS, 30 passed                                       +25.0 ps / +12.2 ps
eco1             SIGNOFF PASS, 32 passed, on a rerun alone (see below)        +39.1 ps / +9.5 ps
eco2             SIGNOFF PASS, 32 passed                                       +35.9 ps / +9.5 ps
===============  ============================================================  ==========================

The ECO 1 top's run in the make failed two checks and passed the other 30::

    levels  lane: no run of its own has judged this GDS
    record  power_mw 16.559, recorded as 330.25 (within 6.61)

The lane's own run had passed on the same GDS 28 minutes earlier, and the power
figure is the top's own cells without the six lanes that the levels check adds,
so both failures are one. With ``-j3`` the ECO 1 top ran at the same time as the
base top's sign-off. We reran its sign-off alone on the same build, with the
command that the Makefile gives (``signoff run signoff/eco1.toml --out
build/signoff/eco1``, 14 jobs), and it ended SIGNOFF PASS with 32 checks passed
in 14 minutes (power 330.3 mW, within the record). The release 1.0 run, which
ran the levels one after another, never saw this. We did not look for the cause
inside sign-off. Until it is known, ``make signoff`` should be run without
``-j``.

Project scripts
---------------

All passed but the target check of the revision:

- four-state reset on the RTL of both revisions, plain and with the clock gates
  held closed;
- scan shift through all 16 chains of both revisions;
- equivalence of the three changed levels' routed netlists to their patched
  RTL, both steps;
- idle power 9.16% (base) and 9.28% (revision) of full load, against 15%;
- flat timing of the base +23.4 ps setup at SS and +9.3 ps hold at FF, of the
  revision +24.5 ps and +9.5 ps, shift met in both;
- target check of the base, 0 failures;
- ``make handoff`` and ``make handoff-eco``: every SPEF holds exactly sign-off's
  capacitance (65.33 and 20.06 pF in the base, 69.00 and 20.34 pF in the
  revision), the three timing models of each revision pass the comparison
  with 0 faults, and the handed-off views timed flat meet in both modes at SS
  and FF (base +23.4 ps setup, +9.3 ps hold; revision +24.5 ps, +9.5 ps).

The target check of the revision fails, as listed in ``signoff/pending``
(``targets_revision``). The make stops the recipe at its first line, the
ECO 1 top::

    dont-use cells  6   2 NOR2xp33_ASAP7_75t_L, 2 NOR3xp33_ASAP7_75t_L, 1 SDFHx4_ASAP7_75t_L, 1 SDFHx4_ASAP7_75t_R
    target check: 4 failures

Its second line, run by hand on the same build, finds the same four kinds at
the ECO 2 top and two HB1xp67 and one SDFHx4 in the ECO 2 lane (6 failures, 9
cells). Removing them changes the revision's layouts, which this release keeps
as they are.

CI
--

``.ci/run`` on a clean clone of commit dd74d9b with an empty home passed in
25 minutes (1,492 s), while the first attempt at this run shared the machine.
Commit 7acec4f changes only the scan shift target's prerequisite, which CI does
not run.

What failed on the way
----------------------

The first attempt at this run, on commit dd74d9b, ran the scan shift script
before the top was routed, because its make target named no prerequisite and
``-j3`` started it at once::

    scan_shift: missing file build/top/final.v
    make: *** [Makefile:126: scan-shift] Error 2

Commit 7acec4f makes it wait for the routed top. We stopped that attempt and
started this run from an empty folder.

r10: the late changes closed
============================

This run closes the setup misses that run r09 left in both changed tops, and
signs off every changed level. The base (r08) is unchanged. The layouts are
built by ``make eco`` with the flow of commit 56a023f, 8 threads, from the
committed patches and scripts; each change stage takes one to two minutes.

Commands, from the project's root, one sign-off at a time::

   make -f flow/eco.mk ECO=eco1 eco
   make -f flow/eco.mk ECO=eco2 ECO_LEVEL=lane eco eco-views
   make -f flow/eco.mk ECO=eco2 eco
   signoff run signoff/eco2_lane.toml -j 4 --record --out build/signoff/eco2_lane
   signoff run signoff/eco1.toml -j 4 --record --out build/signoff/eco1
   signoff run signoff/eco2.toml -j 4 --record --out build/signoff/eco2
   make -f flow/eco.mk ECO=... eco-equiv     # each changed level against its patched RTL
   make scan-shift-eco four-state-eco check-targets-eco flat-timing-eco handoff-eco

What changed since r09
----------------------

Each change came from the paths of r09 and the stage's own path reports.

#. **Swaps to SLVT on the changed tops.** r09's change stage could only size
   cells, because every buffer counts against the 400-cell bound, and it had
   only LVT and RVT cells to size with. The change stage of a top now also
   reads the kit's SLVT cells (synthesis keeps the base's flavours, so its
   netlist still follows the base's) and ends with swaps of flavour over every
   cell of the level on the routed, extracted layout, aiming for 30 ps of setup
   slack. A swap keeps the cell's footprint, place and pins, so it adds or
   moves nothing and its wires stay; a cell that only changed flavour is not
   rerouted. The scan flops may swap too, since the flop and its chain stay.
   Tried first on r09's routed ECO 1 top, 160 swaps took the stage's worst
   slack from -110.3 ps to +30.4 ps, with hold at FF unchanged. Gaps beside
   SLVT cells take SLVT fillers, since the filler placer matches a gap's
   implant.
#. **ECO 2 in the lane: no logic behind the calibration pins.** r09's lane
   decoded the excluded-channel write straight from its calibration data pins
   (a compare with ``lane_index`` and the channel-31 test), so the lane's slow
   view asked 224 ps of setup at ``cal_data`` against the base's 52 ps, and the
   top missed it by 80 ps. The register now loads a cycle after the write, from
   the lane's registered copy of the calibration bus and a new flip-flop that
   marks the write. A write comes only while no detection is in flight, and a
   detection's first command reaches the MAC many cycles later, so the function
   is the same; the calibration case (exclusions before detections and a write
   with two detections in flight) passes unchanged. ``cal_data`` now asks
   70.9 ps.
#. **The lane's clock gate opens on every calibration write.** The first
   rebuild of the lane missed setup at its clock gate by 41 ps in the stage's
   timing: the gate's enable carried the lane-code compare (a write to this lane
   or to code 7) behind ``lane_index``. The gate now opens on any calibration
   write, which only come between detections, so idle power is unchanged.

Cells
-----

Counted as sign-off's frozen check counts them (a spare flop renamed to its
register is one cell added), bound 400 a change; ECO 2's lane part counts six
times. The swaps of flavour are not in the count: they add and move nothing.

.. csv-table::
   :header: change, level, added or moved (bound 400), spare flops taken by new registers, cells reused, cells swapped to SLVT, frozen check
   :file: r10_cells.csv

Timing and sign-off
-------------------

.. csv-table::
   :header: level, setup at SS, failing endpoints, hold at FF, power at TT, sign-off verdict
   :file: r10_signoff.csv

Every changed level ends SIGNOFF PASS, no check failing or pending: the frozen
check (ports, pins, pin order, outline, placement and clock tree, the change's
own cells excepted by name), the 400-cell goal, equivalence and RTL against the
patched RTL, the twelve bench runs (7,866 cycles a detection), coverage,
mutants, gate-level simulation, DRC, LVS, drop, power, electrical rules,
crossings and the levels check. Sign-off's DRC ran on its drawn windows (36 of
121 in the lane, 177 of 884 at the top). The equivalence checker proves each
changed level's routed netlist equal to its patched RTL (``make -f
flow/eco.mk ECO=... eco-equiv``, both steps EQUIVALENT at all three levels; the
lane's first step took 21 minutes here). The scan shift run passes through all
16 chains of the revision at the base's lengths, the four-state reset run
passes on the revision's RTL, and the target check finds no failure (SLVT
share 0.1%, 274 of 202,346 cells).

Power at TT on the workload is 329.57 mW for the revision (six lanes at
52.17 mW, each with its memories on typical-only models, so an estimate). The
block's standard cells draw 124.93 mW at full load and 11.59 mW idle (top
10.66 mW, each lane 0.155 mW), 9.28% against 15% (``check_idle_power.py`` on
the idle runs of ``eco2_lane`` and ``eco2``).

Flat timing of the revision's top with its six changed lanes passes: func at
SS +24.5 ps (inside a lane's formation), hold at FF +9.5 ps, shift at both
corners. ``make handoff-eco`` builds the revision's views from these layouts
and they pass their own checks.

What stays as it was
--------------------

The patches' model and bench parts, the twelve bench runs and their results,
the base's layouts and sign-off (r08) and the hand-off view set are those of
r09. Sign-off's mutant checks pass, but their draws keep survivors: in the
changed lane, the lane's ``busy`` term (proved unobservable by ``make proofs``),
bit 16 of the formation's doubled term (``lane_formation.sv``, line 94) and
``pair_read``'s pass-type compare stuck at 1; at both changed tops, the ``busy``
term again. The README lists them as open.

Release run
-----------

``make signoff SIGNOFF_JOBS=8`` on a clean checkout of commit 4d43a15 (release
1.0) rebuilt every level of both revisions and ran every sign-off and project
script in 141 minutes, ending with exit status 0. Each layout it built (GDS,
DEF and the lanes' timing views) is byte-identical to the one signed off above
and in r08. The verdict lines of its log::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS aoa_estimator: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS eco2_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eco2: 32 passed; not applicable: antenna, faults

and of the project's scripts: target check 0 failures and idle share 9.16% (base)
and 9.28% (revision); flat timing of the revision +24.5 ps at SS; four-state
reset PASS; scan shift PASS through the 16 chains of each revision; six
equivalence steps EQUIVALENT (two for each changed level).

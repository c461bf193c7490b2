r08: closure, both levels to SIGNOFF PASS
=========================================

Inputs: the frozen RTL and outline at commit d767359, with the corrected locked
limits (r06), the spine's congestion fix (r07), the lane's snapshot budget of
600 ps (Design review, HR-5), scan pins kept in their windows (HR-7) and spare
cells at every unit the late changes touch, in the scan chains.
Commands: ``make -f flow/flow.mk LEVEL=lane final views`` (8 threads, about 4
minutes) and ``make -f flow/flow.mk LEVEL=top final`` (8 threads, about 6
minutes), then ``signoff run signoff/lane.toml -j 6 --record`` (25 min) and
``signoff run signoff/aoa_estimator.toml -j 6 --record`` (37 min), one after the
other, the idle-window power runs of both levels (``--only power -D
power_from=idle_start_ns -D power_to=idle_end_ns``), ``flow/check_idle_power.py``,
``make -f flow/flow.mk LEVEL=top flat-timing``, ``make scan-shift``, ``make
four-state``, ``flow/check_targets.py`` and the floorplan check of each level.

Changes since r05
-----------------

- The locked limits now give the memories' power to the lane only, each level
  its own cell ceiling, and the top its 2% share of the drop, so sign-off runs
  power and drop at the top and the pending list is empty.
- The layout tool's own commands moved into the tool layer.
- The top's spine: the microprogram's region, sparse lane edges during global
  placement, M6 straps every 10.8 um with M5 straps 0.216 um wide, and the
  platform's routing adjustments on M2 and M4 (r07).
- Spare groups (now with two XNOR2 each) go in before the scan stitch: six a lane,
  and 21 at the top's solver, angle update, order test and sequencer.
- The lane's snapshot inputs are budgeted at 600 ps; scan pins stay in their
  windows.

Results
-------

.. csv-table::
   :header: figure, lane, top

   sign-off verdict, "SIGNOFF PASS (27 passed)", "SIGNOFF PASS (30 passed)"
   "setup slack, worst mode and corner", +23.9 ps (func SS), +41.6 ps (func SS)
   "hold slack, worst mode and corner", +12.2 ps (func FF), +9.3 ps (func FF)
   "setup slack in shift mode, SS", +7.01 ns, +282.7 ps
   flat timing of the top and six lanes, in the top's figure, "+23.4 ps setup at SS, +9.3 ps hold at FF; shift met"
   router violations, 0, 0
   "global route overflow, first pass", 0, "7 tracks over the held-back capacity, each with free tracks"
   IR drop VDD / VSS, 0.66% / 0.72% (of 1%), 1.24% / 1.39% (of 2%)
   power on the workload (TT), 52.28 mW (34.11 mW memories), 331.0 mW (313.7 mW the six lanes)
   cells' power at full load / idle, 18.18 / 0.155 mW, 17.32 / 10.64 mW
   idle share of the block's cell power, "9.16% against 15%", 
   cells synthesized / placed, "22,881 / 25,707", "34,976 / 47,590"
   scan chains, "2 of 1,649", "16: 1,326 (in_clk), 14 of 1,742, 1 of 1,745"
   die (um), 108.432 x 107.460, 330.642 x 255.420

From the lane's report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.65757 % (at most 1), 4.6 mV at u_snapshot.u_macro (103.162, 15.024)
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From the top's report::

    PASS  slack        36 of 36 items passed, 424 s
            note: timed by the project's Liberty views as given, not flat: lane
    PASS  power        4 of 4 items passed, 635 s
    PASS  ir           2 of 2 items passed, 1006 s
            drop/VDD 1.2409 % (at most 2), 8.69 mV at u_lane2 (273.24, 200.148)
            drop/VSS 1.3891 % (at most 2), 9.72 mV at u_lane1 (164.808, 199.26)
    PASS  drc          3 of 3 items passed, 2207 s
            note: the deck ran on 177 of the die's 884 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS aoa_estimator: 30 passed; not applicable: frozen, antenna, faults, record

From the project's own scripts::

    flat func SS setup: worst slack 23.4 ps, u_lane3/delta_im_c[7]$_DFF_P_/QN to u_lane3/u_formation.delta_high_re[23]$_DFF_P_/D
    flat func FF hold: worst slack 9.3 ps, spare_u_order_test_2_1/QN to u_order_test.residual[1][3]$_DFFE_PP_/SI
    idle share     9.16 %  (limit 15 %)
    scan shift: 16 passed, 0 failed
    target check: 0 failures

Notes
-----

The worst hold path at the top's fast corner now runs from a spare flip-flop
into the next flip-flop of its chain, 9.3 ps to spare. It is a scan path, which
the stitch placed there when the spares joined the chains, and the flat run
reads the same 9.3 ps. The snapshot writes (HR-5) are covered
by the flat run's worst setup path of +23.4 ps, which lies inside lane 3. The
DRC check ran on 177 of the top's 884 windows, as sign-off chooses them. The
memories' power rests on their typical-only models and is an estimate.

``make signoff`` from a clean checkout of commit 254567c (SIGNOFF_JOBS=6) then
rebuilt both levels and repeated all of the above in 69 minutes: SIGNOFF PASS at
the lane (28 passed) and the top (31 passed), the record check within 2% of the
figures above, idle share 9.16%, the same flat timing to the picosecond, and the
four-state, scan shift and target checks passing. A CI run on a clean checkout
of d767359 took 22.5 minutes and streamed both levels to the same bytes as the
layouts signed off here.

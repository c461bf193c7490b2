r05: frozen outline, both levels to sign-off
============================================

Inputs: the frozen RTL and outline (core 326.322 x 251.100 um) at commit
bdf81b0, with the top's M7 straps every 3 um. The lane's sign-off run was made
on the lane of commit 8cc1146. CI on a clean checkout of bdf81b0 streamed both
levels to the same bytes as the layouts that were signed off (equal SHA-256 of
each final.gds).
Commands: ``make top`` (4 min 35 s for both levels, 8 threads), then
``signoff run signoff/lane.toml -j 4 --record`` and ``signoff run
signoff/aoa_estimator.toml -j 4 --record``, one after the other, and
``make -f flow/flow.mk LEVEL=top top-ir``.

Changes since r04
-----------------

- The outline is frozen where the synthesized cells at scan size and the macros
  fill 56% of the core (the specification's Floorplan section derives it).
- The lane's M5 straps went from 5.4 to 2.7 um, after its drop of 1.03% in r04.
- The top's IR drop could not be measured by sign-off (r04), so the flow's own
  drop run stands in, with each lane at the 52.24 mW that its own run measured.
  With the M7 straps of r04 (0.544 um, each rail every 20 um) it read 3.3% on
  VDD (0.677 V at worst, in the spine near the solver) and 3.39% on VSS. On VSS,
  M5 straps at 2.7 um in the spine alone gave 3.19%, M7 straps 2 um wide 2.01%,
  and 2 um every 10 um a rail 1.45%. Straps that wide break the kit's largest M7
  width (M7.W.2, 640 nm), which a review of the two-level change found in the
  sign-off deck's first windows, so that run was stopped. Straps of 0.544 um with
  each rail every 3 um read 1.32% on VDD and 1.36% on VSS, and every 2.5 um
  1.33% and 1.44%; we kept 3 um.
- Spare flip-flops hang on their unit's clock before the tree is built.
- The stream is written without time stamps, so that a rebuilt lane gives the
  same bytes and its sign-off run stays valid for the top.

Results
-------

.. csv-table::
   :header: figure, lane, top

   sign-off verdict, SIGNOFF PASS, "SIGNOFF OPEN (power, ir, goals pending)"
   "setup slack, worst mode and corner", +22.7 ps (func SS), +47.1 ps (func SS)
   "hold slack, worst mode and corner", +11.7 ps (func FF), +13.8 ps (func FF)
   router violations, 0, 0
   global route overflow, 1 track, "2,266 tracks, cleared by the detailed router"
   IR drop VDD / VSS, 0.66% / 0.58% (sign-off), 1.32% / 1.36% (flow's own run)
   power on the workload (TT), 52.24 mW, not measured
   idle cell power against full load, "0.87% (0.158 mW against 18.13 mW)", not measured
   cells placed, "25,615", "46,729"
   die (um), 108.432 x 107.460, 330.642 x 255.420

From the lane's report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD pass 0.658 % (at most 1), 4.61 mV at u_snapshot.u_macro
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From the top's report::

    PASS  slack        36 of 36 items passed
            setup/func/SS pass 0.047112 ns, u_angle_update.u_theta_cordic.ring[2][79] to ring[0][66]
            hold/func/FF pass 0.013811 ns, u_formatter.m_axis_tdata[12] to u_order_test.candidate[0][31]/SI
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed (build/signoff/lane/report.json says PASS)
    OPEN  power, ir    power.macro_mw: fakeram_256x64 must be a macro of the layout
    SIGNOFF OPEN aoa_estimator (not signed off): 27 passed; open: power, ir, goals

The flat timing run (``make flat-timing``) on both levels' sign-off netlists and
parasitics gives +22.6 ps of setup at SS (inside lane 5) and +13.8 ps of hold at
FF in func, and the shift mode meets both.

Not checked, or open
--------------------

Sign-off's power and IR checks do not start at the top (``signoff/pending``), so
the top's power, its drop as sign-off measures it and the idle-power target rest
on the stand-ins above, or are open. The top's global route overflows in the
spine before the detailed router clears it. The drop run gives the top's own
cells the timer's default activity, not the workload's.

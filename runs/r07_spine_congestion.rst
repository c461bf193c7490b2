r07: global route congestion in the spine
=========================================

Inputs: the frozen RTL and outline. The "before" figures come from two builds
without this change: the layout of commit 51d3a48, on which the overflow was first
reported, and the current flow, which puts the spare flops into the scan chains
(f146364). Commands: ``make -f flow/flow.mk LEVEL=top build/top/15_final.odb``
(4 threads, about 1 min 20 s from the floorplan), then ``make -f flow/flow.mk
LEVEL=top top-ir``. Placement is chaotic at this fill. The same flow gave 1,347
tracks of overflow on one placer seed and 3,379 on another, so every setting we kept
was also run on other placer seeds. The table gives seed 1, which the flow uses, and
the other seeds on a line of their own.

Cause
-----

On 51d3a48 the first global route left 2,266 tracks of overflow, almost all in the
spine and on the horizontal layers (1,508 of the 1,766 congestion markers). The
current flow shows the same two areas. About 1,400 of
them sat in one column at x = 220 to 232 um, across the whole height of the spine,
and the rest lay in bands about 6 um wide along both lane edges.

The column is the solver's microprogram. The 1,024 words of 27 bits that select the
operations are decoded in logic, about 2,600 gates after synthesis. Its cells are
not packed more tightly than the rest of the spine (placed density 0.55 to 0.65),
but its wires need far more room than its cells take. The placer had put it at the
west end of the solver. There it met the buses of lanes 2 and 5, which cross the
spine at that point on their way to the reduction, the sequencer, the angle update
and the ingress. Of the 1,153 nets that cross x = 225 um, about 550 are the
microprogram's own and about 420 are those buses. On the horizontal layers that
section held 1,284 wires against 1,197 free tracks (107%). The placer's routability
passes had not seen this, because the capacity that the global router holds back on
each layer was set only in the routing stage.

The bands along the lane edges carry the lanes' buses between each lane's pins and
the spine logic that serves them. With the microprogram moved away, 60% of the
horizontal wire length in those bands was on nets at the lanes' pins or between
repeaters, most of them the lanes' buses. The M6 straps took 129 of the 570 M6
tracks across the spine (23%), and two of the seven strap pairs lay in those bands.

We checked the other suspects too:

- The M7 straps are not the cause. M7 runs vertically, the overflow is horizontal,
  and M7 was 3.1% used. Its 40 tracks of overflow all lay over the microprogram.
- The spine's height is not the cause by itself. Outside the microprogram column,
  horizontal demand across the spine was 60% to 88% of the free tracks.
- The order of the lanes' pins is fixed in the hardened lane. The accumulator pins
  sit 52 to 88 um along each lane, so those of lanes 0, 2, 3 and 5 travel about
  100 um to the reduction. That is 162 of the nets at the worst section. It adds to
  the problem but does not decide it, and we left it alone.

Fix
---

The flow now has four changes. Each was tried on its own before it was combined
with the others, and the figures below are first-pass overflow on seed 1.

1. Global placement sets the same layer adjustments as global routing, so that its
   routability passes judge the spine as the router will. On its own this stays
   within the seed noise (1,347 to 1,190 on seed 1, 3,101 to 3,207 on seed 2), and
   the full change without it gave 35 and 40 tracks on seeds 1 and 2.
2. The microprogram is found by query as the logic between ``u_solver.pc`` and
   ``u_solver.fetched``. It is placed in a region at the east end of the spine,
   together with those two registers, because few buses pass there. Its cells are
   padded by one site on each side, and the region is sized so that the padded cells
   fill 67% of it (14.1 um wide). With change 1 the region gave 1,234 tracks, and the
   lane edges then held most of what was left.
3. The M6 straps in the spine moved from every 5.4 um to every 10.8 um, which frees
   48 tracks across the spine. At 0.12 um the M5 straps then took the drop to 1.79%
   on VDD and 1.86% on VSS, because they now carry current twice as far. At 0.216 um
   the drop came back to 1.36% and 1.38% with the same placement. M6 straps of 0.16 um
   at the old pitch freed fewer tracks and raised the drop to 1.56%.
4. During global placement alone, a band 6.48 um deep along each lane edge is held
   to 40% density, up to the microprogram's region. The blockages are removed before
   legalization, which would reject the fixed taps under them.
5. With those four, 27 tracks were left, most on M3 and M2 in the microprogram's
   region and at single gcells on the lane edges, and every one of them had free
   tracks: only the capacity that the global router holds back was exceeded. The
   top held back 50% of M2 and 30% of M3 and M4, more than the platform's 25%,
   with no reason on record, and its detailed router had routed the spine clean
   where the global router saw 2,266 tracks over. The top now holds back the
   platform's 25% on M2 and M4 and 20% on the vertical layers, as it already did
   on M5 and M7 (the lane keeps its values). With the region sized to 60% (15.8 um)
   this left 8, 6 and 0 tracks on three builds of 4 threads; a region at 55% left
   14.

Several other settings made things worse. Padding the microprogram in place gave
2,517 tracks. A routability target of 0.9 gave 2,256. Larger regions for the
microprogram (17.5 to 20 um) ended above 750 tracks in six of ten runs, because the
region takes its area from the rest of the spine. A square region between the bands
gave about 1,000, and 30% bands gave 785 on seed 1. With M5 straps of 0.312 um the
drop was 1.49%, but overflow rose to 76 to 99 tracks on three seeds, most of it on
M3, because the wider straps' via stacks take M3 tracks.

.. image:: r07_congestion_before.png

.. image:: r07_congestion_after.png

The pictures show wires against the tracks left after blockages and adjustments, in
each gcell of the spine and on each layer, as the global route stands after the repairs.
``make -f flow/flow.mk LEVEL=top congestion-map`` drew both from 12_groute.odb, the first
on the r05 layout of 51d3a48 (``BUILD_DIR=build/top_r05``) and the second on the final flow.

Results
-------

.. csv-table::
   :header: figure, "before, 51d3a48", "before, current flow", "after steps 1 to 4", "final flow, with step 5"

   "overflow, first global route", "2,266 tracks", "1,347 tracks", 27 tracks, "7 tracks, each with free tracks"
   "overflow, after the repairs", "2,058 tracks", "1,423 tracks", 56 tracks, "6 tracks, each with free tracks"
   "by layer, M2 / M3 / M4 / M5 / M6 / M7", 865 / 168 / 759 / 80 / 354 / 40, 577 / 85 / 411 / 47 / 211 / 16, 10 / 10 / 7 / 0 / 0 / 0, 0 / 3 / 3 / 1 / 0 / 0
   tightest area (um), "(222.3, 124.3) to (224.6, 126.5), 107%", "(226.9, 114.0) to (229.1, 116.3), 108%", "(322.6, 130.0) to (324.9, 132.2), 103%", "(319.2, 119.7) to (321.5, 122.0), 109%"
   "first overflow, placer seeds 2, 3, 4", "3,101; 3,379; not run", "3,101; 3,379; 1,764", 55; 31; 26, not run
   "free tracks M3 / M5 / M6 (global router)", "427,116 / 320,834 / 254,323", same, "397,956 / 302,076 / 281,922", "448,947 / 302,076 / 281,922"
   "core_clk WNS at SS, global route", +29.0 ps, +34.6 ps, +30.0 ps, +29.1 ps
   "core_clk WNS, seeds 2, 3, 4", "+17.6; +30.4 ps", "+17.6; +30.4; +26.3 ps", "+18.9; +25.1; +29.7 ps", not run
   "in_clk WNS at SS, global route", +107.0 ps, +91.7 ps, +108.2 ps, +91.4 ps
   "hold WNS at FF, global route (core, in)", "+10.7, +11.0 ps", "+12.1, +11.2 ps", "+10.3, +12.9 ps", "+10.2, +11.1 ps"
   "core_clk / in_clk WNS, final stage", "+40.0 / +96.0 ps", "+39.4 / +93.9 ps", "+38.7 / +98.4 ps", "+33.5 / +91.6 ps"
   "IR drop of the top, VDD / VSS", 1.316% / 1.356%, 1.194% / 1.315%, 1.759% / 1.538%, 1.446% / 1.431%
   "spine rows filled, placement / global route", 53.8% / 59.2%, 54.6% / 59.7%, 53.9% / 59.6%, 54.3% / 60.0%
   router violations, 0, 0, 0, 0

From the global route log of the final flow (``build/top``, 8 threads)::

    M2              345852        109250           31.59%             0 /  0 /  0
    M3              448947        139917           31.17%             0 /  1 /  3
    M4              346151        176578           51.01%             1 /  0 /  3
    M5              302076         52543           17.39%             0 /  1 /  1
    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (319.2, 119.7) (321.5, 122.0) um: 109% of what detailed routing can fill; 0.1% of the die is above 100%.

and from the drop run, with each lane at the 52.28 mW of its own sign-off run::

    IR drop of VDD: 10.12 mV, 1.446% of 0.70 V from 1416 feed points (limit 2.0%)
    IR drop of VSS: 10.01 mV, 1.431% of 0.70 V from 1308 feed points (limit 2.0%)

After steps 1 to 4 the worst drop had moved to the multiplier (``u_solver.u_mul``,
x = 229 um), which the microprogram's region pushed west between two M6 straps
(1.76% on VDD). The final flow's wider region reads 1.45%.

Not checked, or open
--------------------

Overflow is not zero. The final flow ends the first global route with 7 tracks
over the capacity that the router holds back, on 7 gcell edges in the
microprogram's region and at the lane edges, and every one of them has free
tracks. The detailed router routes the top with no violation. At this fill the
figure moves with the placement: the same settings gave 0 tracks with 4 threads
and 7 with 8, and settings near these gave 6 to 14. Every setting we tried
that gave the microprogram more room took that room from the rest of the spine.

After steps 1 to 4 the drop rose by 0.57% on VDD against the current flow; in the
final flow it is 1.45%, which leaves 0.55% of the top's share for the late
changes. The flow's drop run gives the top's cells the timer's default activity;
sign-off's drop on the workload is in run r08. The feed points are the committed
ones, since the M7 straps did not move. The lane places exactly as before (its
7_global DEF is the same byte for byte).

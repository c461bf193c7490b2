Runs
====

One line for each run that decided something; its record is beside this file.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the locked
uncertainty. Up to r03 it is the placement stage's, with ideal clocks. From r04
on it is sign-off's on the routed design, worst over modes and corners, with the
lane's figure first and the top's second; hold is the worst over the corners.
Overflow is the global router's, DRC the detailed router's violations.
``signoff.csv`` holds the figures of the last recorded sign-off runs.

.. csv-table::
   :header: run, commit, stage, WNS core, TNS core, WNS in, hold, overflow, DRC, core um2, cells, decided

   r01, 147fa3d, placement, -61.0 ps, -45.1 ns, +191.8 ps, not run, not run, not run, "78,643", "161,039", which RTL paths to cut
   r02, 0b0b282, placement, +26.9 ps, 0, +200.7 ps, not run, not run, not run, "82,544", "175,807", placed timing met; base for the first full pass
   r03, 5da248b, "placement, CI", +19.0 ps, 0, +221.3 ps, not run, not run, not run, "82,544", "175,930", flat equivalence out of budget: harden the lane
   r04, 8d5337f, sign-off, "+28.7 ps; -2,062 ps (shift, reset port)", "0; -8.1 ns (shift)", "in the setup figure", "+9.6 ps; +5.2 ps", not recorded, "0; 0", "82,544", "23,029 a lane; 35,395 top (synthesis)", "reset bounds, crossings, lane grid and port buffers mended"
   r05, bdf81b0, sign-off, "+22.7 ps; +47.1 ps", "0; 0", "in the setup figure", "+11.7 ps; +13.8 ps", "1; 2,266", "0; 0", "81,939", "25,615 a lane; 46,729 top (placed)", "lane signed off; outline frozen; top's M7 straps widened for IR"
   r06, 3abcf0a, "sign-off power and drop only, on the r05 layouts", in r05, in r05, in r05, in r05, in r05, in r05, "81,939", in r05, "limits corrected: the top's power and drop run and pass (1.24%, 1.39%); idle share 9.3%"
   r07, b2cba3c, "global route, top", "+29.1 ps (top, flow)", 0, "+91.4 ps (top, flow)", "+10.2 ps (top, flow)", "7 (each with free tracks)", 0, "81,939", "46,729 top (placed, r05)", "microprogram region, sparse lane edges, M6 straps every 10.8 um, platform adjustments"
   r08, d767359, sign-off, "+23.9 ps; +41.6 ps", "0; 0", "in the setup figure", "+12.2 ps; +9.3 ps", "0; 7 (each with free tracks)", "0; 0", "81,939", "25,707 a lane; 47,590 top (placed)", "both levels SIGNOFF PASS; base ready for the late changes"
   e1, f34e62c, "ECO 1 on the r08 top, change stage (draft)", "-118.3 ps (top, sign-off slack)", "-3.58 ns", not judged, "+9.5 ps (top)", not judged, "0; 0", "81,939", "385 added or moved of 400", "spares and freed cells reused, sizing-only repair; setup in the solver's operand read left"
   r09, ae91982, "late changes on the r08 layouts, sign-off of each changed level", "+23.9 ps (ECO 2 lane); -83.7 ps (ECO 1 top); -87.4 ps (ECO 2 top)", "0; -1.31 ns; -2.59 ns", in the setup figure, "+10.2 ps; +9.5 ps; +9.5 ps", not judged (incremental), "0; 0; 0", "81,939", "added or moved: 45 a lane, 371 (ECO 1), 95 (ECO 2 top)", "ECO 2 lane SIGNOFF PASS; both tops miss setup; both changes within 400 cells"
   r10, 56a023f, "late changes rebuilt with SLVT swaps and the lane's registered write, sign-off of each changed level", "+25.0 ps (ECO 2 lane); +39.1 ps (ECO 1 top); +35.9 ps (ECO 2 top)", "0; 0; 0", in the setup figure, "+12.2 ps; +9.5 ps; +9.5 ps", not judged (incremental), "0; 0; 0", "81,939", "added or moved: 44 a lane, 369 (ECO 1), 90 (ECO 2 top)", "every changed level SIGNOFF PASS; flat timing of the revision +24.5 ps"
   r11, e2f6daf, "project scripts on bad and good inputs", in r08 and r10, in r08 and r10, in r08 and r10, in r08 and r10, in r08 and r10, in r08 and r10, "81,939", in r08 and r10, "each project script fails on a missing or bad input; the revision holds dont-use cells (pending)"
   r12, 3b89406, "hand-off views of the r08 and r10 layouts against sign-off's timing", "+23.4 ps (hand-off views timed flat, base); +24.5 ps (revision)", 0, in the setup figure, "+9.3 ps; +9.5 ps (hand-off views, FF)", in r08 and r10, in r08 and r10, "81,939", in r08 and r10, "hand-off SPEF is sign-off's extraction (the old one 9.6% heavier at the top, 10.4% in a lane); every model arc within its tolerance at SS, TT and FF in both revisions"
   r13, ec91472, "bench, coverage and mutants of release 1.0 at all five levels, before and after the bench's clock-gating checks", in r08 and r10, in r08 and r10, in r08 and r10, in r08 and r10, in r08 and r10, in r08 and r10, "81,939", in r08 and r10, "survivors 5, 1, 1, 4, 1 before and 1 at each level after (lane, top, ECO 1 top, ECO 2 lane, ECO 2 top), each left one proved equivalent by make proofs; a gate closing up to six cycles late still passes"
   r14, 7acec4f, "release 1.0.1: make signoff, handoff and handoff-eco from a clean clone", "+23.9 ps; +41.6 ps (base); +25.0 ps; +39.1 ps; +35.9 ps (revision)", "0", in the setup figure, "+12.2 ps; +9.3 ps; +12.2 ps; +9.5 ps; +9.5 ps", in r08 and r10, "0; 0", "81,939", in r08 and r10, "five levels SIGNOFF PASS (ECO 1 top on a rerun alone), GDS byte-identical to release 1.0; revision target check fails on dont-use cells (pending)"
   r15, b0d7a66, "release 1.0.2: the revision rebuilt without dont-use cells, make -k -j2 signoff", "+23.9 ps; +41.6 ps (base); +25.0 ps; +38.6 ps; +37.4 ps (revision)", "0", in the setup figure, "+12.2 ps; +9.3 ps; +12.2 ps; +9.5 ps; +9.5 ps", in r08 and r10, "0; 0", "81,939", "added or moved: 44 a lane, 370 (ECO 1), 87 (ECO 2 top)", "five levels SIGNOFF PASS in one parallel make, every project script passing; the first attempt found an open net from a swap of flavour to another cell"
   r16, 1773138, "global route and routed repair, both levels (flow's figures, no sign-off)", "+16.9 ps; +55.2 ps (global route)", "0; 0", "+58.0 ps; +210.4 ps", "+7.2 ps; +5.5 ps (global route), +8.6 ps; +5.2 ps (routed)", "1; 5", "0; 0", "81,939", "25,148 a lane; 39,188 top (placed, target check)", "crosstalk cures and hold padding off at the top, hold margin 5 ps, lane clock leaves of 30, no wire cut at the top, pins frozen: 190,076 placed cells against 201,832"
   r17, 8fce5f2, "synthesis of both levels, bench, proofs and four-state run on the recovered RTL", not laid out, not laid out, not laid out, not laid out, not laid out, not laid out, "81,939", "21,268 a lane; 26,218 top (synthesis)", "bank gates on the spine and the lane's parameters, complements where the inverted output serves; 172,304 to 153,826 cells, idle power estimated at 3.0 mW of the top's 10.64"
   r18, 34d2460, "first layout of the recovered RTL with the flow of r16 and chains stitched gate by gate, both levels to the final stage (flow's figures); sign-off of the lane", "+23.5 ps; +29.1 ps (flow); +28.7 ps (lane sign-off)", 0, in the setup figure, "+7.2 ps; +5.5 ps (flow); +7.2 ps (lane sign-off)", "1; 10", "0; 0", "81,939", "23,867 a lane; 30,760 top (placed); 173,962 in all", "13.8% fewer placed cells than release 1.0.2, short of 15%; the lane's sign-off fails its rtl check on arrays written under several gates"
   r19, 3ae2c31, "recovered base to sign-off at both levels, with the late changes re-applied on it (change stage only)", "+31.6 ps; +38.7 ps (+31.2 ps flat)", "0; 0", in the setup figure, "+6.8 ps; +6.4 ps (+6.4 ps flat)", "1; 4", "0; 0", "81,939", "23,280 a lane; 30,661 top (placed); 170,341 in all", "both base levels SIGNOFF PASS; 15.6% fewer placed cells, 16.7% less cell power, idle share 2.15%; late changes over their bound (683 and 814 cells), top overflow 4 tracks: release 1.1 not made"
   r20, 9fff02d, "late changes re-applied on the r19 layouts (change stage only)", "+30.0 ps (ECO 2 lane); +30.8 ps (ECO 1 top); -51.5 ps (ECO 2 top)", not judged, in the setup figure, "+7.6 ps; +4.8 ps; +5.0 ps", not judged (incremental), not judged, "81,939", "added or moved: 69 a lane, 476 (ECO 1), 265 (ECO 2 top)", "microprogram's late words as an overlay on a kept table, the lane's repair on the base's extraction: 683 to 476 and 814 to 679 cells, still over 400; release 1.1 not made"
   r21, c0422af and f1b1283, "base laid out anew from the mended RTL, sign-off at both levels; late changes re-applied and signed off at each changed level", "+31.6 ps; +39.2 ps (+31.2 ps flat); +36.9 ps (ECO 2 lane); +39.2 ps (ECO 1 top); -81.2 ps (ECO 2 top)", "0; 0; 0; 0; -0.96 ns", in the setup figure, "+6.8 ps; +5.8 ps (+5.7 ps flat); +6.7 ps; +7.0 ps; +6.9 ps", "1; 20", "0; 0; ECO 2 top 12,075 (change stage)", "81,939", "23,280 a lane; 30,742 top (placed); 170,422 in all; added or moved: 69 a lane, 547 (ECO 1), 420 (ECO 2 top)", "both base levels SIGNOFF PASS with the core-reset and loop mends; ECO 2 lane PASS, ECO 1 top OPEN on its cell goal, ECO 2 top FAIL (routing, DRC, LVS, setup); ECO 2 over its levels 834 cells by make check-eco-cells"
   r22, b212ad7, "late changes spliced onto the base's netlist and checked register by register, the lane's outputs held to their base arrival, the microprogram region at 0.50; base top and every changed level to sign-off", "+31.6 ps; +30.7 ps (+29.4 ps flat); +36.5 ps (ECO 2 lane); +35.9 ps (ECO 1 top); +31.6 ps (ECO 2 top); +30.3 ps (revision flat)", "0", in the setup figure, "+6.8 ps; +5.4 ps (+5.4 ps flat); +6.7 ps; +5.4 ps; +5.5 ps (+5.5 ps flat)", "1; 4", "0 at every level", "81,939", "23,280 a lane; 30,775 top (placed); 170,455 in all; added or moved: 41 a lane, 311 (ECO 1), 117 (ECO 2 top)", "base top and all three changed levels SIGNOFF PASS (lane as in r21); ECO 2 over its levels 363 cells by make check-eco-cells; overflow 4 tracks; release run from a clean checkout not run"

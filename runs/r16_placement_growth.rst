r16: cells that the layout adds after synthesis
===============================================

The released layout (r08) grows a lot after synthesis: a lane from 22,887 to
25,713 cells and the top from 34,982 to 47,596, so the block holds 29,570 cells
more than synthesis gave it (6 lanes and the top). This run sorts that growth by
cause at each stage, takes out what serves neither timing nor a limit, and
judges each change at placement, clock tree and global route on both levels. The
RTL is the frozen base. The next release aims at 15% fewer placed cells than
r08's 201,832 (sign-off's count), together with RTL changes made apart from this
run.

Commands, from the project's root, 4 threads::

   make -f flow/flow.mk LEVEL=lane THREADS=4 final views
   make -f flow/flow.mk LEVEL=top THREADS=4 final
   make -f flow/flow.mk LEVEL=lane check-floorplan     # and LEVEL=top
   python3 flow/check_targets.py build/top/final.def build/lane/final.def
   python3 flow/check_route.py build/lane lane build/top aoa_estimator
   signoff run signoff/lane.toml --early build/lane/10_place.def -j 2          # and the top's

Each step below was first run on copies of the stage databases, from the stage
that it changes (the lane takes about 30 s from global placement, the top 45 s).
Cells were counted in each stage's database by master and by the names that the
repairs give their cells (``hold``, ``input`` and ``output``, ``load_slew``,
``max_length``, ``rebuffer``, ``remap``). Counts include the memories and the
top's six lanes and leave out taps and fillers, which makes them 6 higher at
each level than sign-off's and the target check's. The flow of commit 3166147,
rebuilt with 4 threads, gave the same cell counts and slacks at every stage as
r08, so it serves as the "before".

Growth by cause
---------------

.. csv-table:: Cells added after synthesis, at the routed repair stage
   :header: cause, "lane, before", "top, before", "block, before", "lane, after", "top, after", "block, after"

   synthesized netlist, "22,887", "34,982", "172,304", "22,887", "35,090", "172,412"
   repairs kept by timing-driven global placement, +743, "+4,391", "+8,849", +743, "+2,586", "+7,044"
   setup repair after global placement (net), +330, "-1,236", +744, +148, +109, +997
   clock tree buffers, +261, +474, "+2,040", +131, +471, "+1,257"
   "hold buffers (clock tree, global route, routed)", "+917 (558, 193, 166)", "+1,271 (590, 681, 0)", "+6,773", "+670 (537, 133, 0)", "+394 (285, 79, 30)", "+4,414"
   port buffers, +312, +214, "+2,086", +312, +231, "+2,103"
   "slew, load and fanout repair", +2, "+7,074", "+7,086", +2, +28, +40
   wire length cut at 100 um, +10, +141, +201, +10, 0, +60
   tie cells, +175, +28, "+1,078", +175, +28, "+1,078"
   spare cells, +78, +273, +741, +78, +273, +741
   synthesis buffers removed by the scan stitch, -2, -16, -28, -2, -16, -28
   placed cells, "25,713", "47,596", "201,874", "25,154", "39,194", "190,118"
   growth after synthesis, "2,826", "12,614", "29,570", "2,267", "4,104", "17,706"

The largest item was the top's slew repair at global route, which inserted 6,978
buffers in 6,556 nets there (and 102 at placement). Its log says why: 7,038 nets
into or over the lanes needed sharper edges. These are the layout tool's cures
against crosstalk on nets into the lanes and over them (the log lines are in the
tool layer's excerpts, ``tools/logs/placement_excerpt.txt``). Sign-off times
without crosstalk, and no limit asks for sharper edges. With them off (tool
layer, ``tools/layout_settings.tcl``) the worst slew at global route is 241 ps
against the 320 ps limit, and the worst load 5.5 fF against 23 fF.

The hold buffers mostly mend real misses. In r08's lane, 609 of the 917 are on
paths from input ports, whose minimum input delay is 0 at the lane's edge
(snapshot writes 282, calibration writes 113, parameters 88, amplitudes 68,
commands 46). The memories' inputs need about 50 ps of hold at the fast corner.
At the top, 449 of its 798 chains of hold buffers end at scan inputs, and 222
buffers sit behind the ingress data, whose minimum input delay of 0 is the
specification's. The 10 ps hold margin on top of the 8 ps uncertainty cost 193
cells a lane, 166 of them in the routed repair. On top of the margin, the layout
tool pads ends that meet it narrowly, against coupling and variation. After the
changes below, at global route in the lane and with no hold miss left, it padded
543 endpoints with 133 buffers.

The lane's clock tree had 238 leaves of 14 registers on average for 3,305 sinks,
with a clock slew of 24.5 ps at TT at sign-off against 60 ps. The placement
stage's wire cut at 100 um took 166 buffers at the top, where the layout tool
also warns that a cut under 174 um slows the wires.

Of the rest, the port buffers are a sign-off check (every port has a buffer),
the spare cells are the specification's, and the tie cells are one to each load:
128 on the steering store's write mask, 32 on the snapshot store's upper write
data and 17 on flip-flops with a constant input, in each lane. The layout tool's
tie sharing, tried on the placed lane, merged none of them.

Changes
-------

Each change is a commit of its own. The figures are the stage reports'
(``*_slack.txt``), core_clk at SS for setup and the worse clock at FF for hold,
and the global router's last overflow. Steps 1 to 4 were run with r08's lane
views at the top. Step 5 rebuilt both levels from synthesis, and the top's
synthesis then read the new lane's timing views (108 cells more).

#. **Crosstalk cures off** (1e24486, ef35a84). This changes nothing in the
   lane, which holds no hardened block.
#. **Hold margin 5 ps** (af943b8): the flow's hold read within 1 ps of sign-off's
   in r08 (10.2 against 9.3 ps at the top, 12.3 against 12.2 ps in the lane).
#. **Lane leaves of 30 registers** (7f8c8ba). At the top the same setting saved
   203 cells but took setup at global route from 28.9 to 23.1 ps and overflow
   from 12 to 17 tracks, so the top keeps 20.
#. **No wire length cut at the top** (67a6d81). In the lane it saved nothing and
   took setup at global route to 8.6 ps, so the lane keeps it.
#. **Frozen pins** (52d0185). The pin placer places pins from the netlist, and
   the top's new synthesis moved 217 of its 235 pins. Both levels now place
   their pins from tables of r08's pin stage (``flow/freeze_pins.py``). With
   r08's netlist, the top's pin stage writes the same DEF as r08's. The scan
   stitch still moves the scan pins within their windows, as the specification
   says: 20 of the top's moved in this run.
#. **No hold padding at the top** (1773138). Hold at global route is 5.5 ps.
   Extraction after routing read -4.0 ps, and the routed repair mended that with
   30 buffers to 5.2 ps. In the lane the same setting saved 197 cells but took
   setup at global route to 8.3 ps, so the lane keeps the padding.

.. csv-table:: Each step, judged at placement, clock tree and global route (cells at global route)
   :header: step, commit, level, cells, "setup, placement", "setup, tree", "setup, global route", "hold, global route", overflow

   before, 3166147, lane, "25,547", 42.7 ps, 21.8 ps, 12.8 ps, 10.5 ps, 2
   before, 3166147, top, "47,596", 24.6 ps, 15.5 ps, 29.1 ps, 10.2 ps, 7
   1, ef35a84, lane, "25,547", 42.7 ps, 21.8 ps, 12.8 ps, 10.5 ps, 2
   1, ef35a84, top, "40,386", 20.8 ps, 17.1 ps, 28.8 ps, 10.9 ps, 8
   2, af943b8, lane, "25,520", 42.7 ps, 21.8 ps, 13.0 ps, 8.4 ps, 3
   2, af943b8, top, "40,341", 20.8 ps, 17.1 ps, 28.9 ps, 7.6 ps, 12
   3, 7f8c8ba, lane, "25,154", 42.7 ps, 21.7 ps, 16.9 ps, 7.2 ps, 1
   4, 67a6d81, top, "40,011", 22.8 ps, 15.2 ps, 20.9 ps, 8.0 ps, 2
   5, 52d0185, lane, "25,154", 42.7 ps, 21.7 ps, 16.9 ps, 7.2 ps, 1
   5, 52d0185, top, "40,035", 26.1 ps, 28.0 ps, 51.7 ps, 9.5 ps, 4
   6, 1773138, top, "39,164", 26.1 ps, 28.0 ps, 55.2 ps, 5.5 ps, 5

After the routed repair of commit 1773138 the lane has 23.7 ps of setup and 8.6
ps of hold, and the top 59.0 ps and 5.2 ps. Both levels route with no router
violation, and the route, target and floorplan checks pass. The target check
counts 190,076 placed cells against r08's 201,832, 5.8% fewer. The lane's clock
slew at its registers at TT, by the flow's own extraction, is 30.8 ps (25.8 ps
with leaves of 20). The early sign-off run passes its four checks on each
level's placed DEF.

What was tried and left out
---------------------------

- Discarding the repairs of timing-driven global placement: 677 more cells in
  the lane, and at the top 436 fewer with 110 tracks of overflow and 14.4 ps of
  setup at global route. Keeping only the later pass cost the lane 688 cells,
  and saved the top 98 with 19 tracks of overflow.
- Letting repairs give slack for area: 287 fewer cells in the lane with 11.5 ps
  of setup at global route, and 67 fewer at the top with 13.4 ps.
- The kit's delay cells (HB) for hold: 320 fewer cells in a lane, but mostly by
  turning port buffers into delay cells, and setup at global route fell to
  11.9 ps. With the port buffers left alone the gain was 77 cells.
- A setup margin of 15 ps in the global route stage's repair (lane, without
  hold padding): 433 more cells.
- A minimum input delay of 25 ps on the lane's spine and snapshot inputs, as a
  measure of what the lane's edge budget costs: 303 fewer hold buffers but
  120 fewer cells in all, because the setup repair then kept more. That is a
  change of the timing plan, with flat timing to prove it, and was not made.

Not run, and open
-----------------

Sign-off was not run on these layouts, nor flat timing, the hand-off views, the
equivalence proofs, the scan shift run or the top's drop analysis. The late
changes (``make eco``) were not rebuilt on the new base; their change stages
work on the base's routed databases, so the 400-cell bound, their equivalence
and their sign-off need a new run. Hold after the routed repair is 5.2 ps at the
top, and sign-off read the top's hold 0.9 ps lower than the flow in r08. The
lane's setup at global route was 12.8 ps before these changes and is 16.9 ps
now, and it moved by up to 8 ps with settings that only changed which cells the
repairs chose. 190,076 cells leave 18,519 to take out before the 15% goal of
171,557.

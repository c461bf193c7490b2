=================
Integration notes
=================

The estimator (``aoa_estimator``) is one hard block that contains six hardened
lanes and 36 SRAM macros. Its die is 330.642 × 255.420 µm (84,452.6 µm²), a
1.3:1 rectangle frozen at RTL freeze. It connects to the range-Doppler
detector on its west edge, to the point-cloud tracker on its east edge, and to
clocks, resets and test on its south edge. Ports, packets and registers are in
the interface specification. Two revisions are delivered, the base and the
revision with late changes. They differ in function only, and the last section
says how.

Pins
====

The block has 235 signal pins and none on its north edge. Positions below are
from the die's lower left corner. Each pin is a rectangle of 0.084 × 0.024 µm on
M4 on the west and east edges and 0.024 × 0.084 µm on M5 on the south edge.
Within a window the bits do not follow their index, because the pin placer put
each pin where its wire is shortest, so the place of each pin must be taken from
the abstract.

=====  =======================================  ====  =====  =========================  =========================
edge   ports                                    pins  layer  window                     pins as placed
=====  =======================================  ====  =====  =========================  =========================
west   s_axis_tdata[127:0], s_axis_tvalid,      131   M4     y = 109.71 to 145.71 µm,   y = 122.32 to 135.08 µm,
       s_axis_tlast, s_axis_tready                           beside the spine           pitch 0.096 µm
east   m_axis_tdata[63:0], m_axis_tvalid,       67    M4     y = 109.71 to 145.71 µm,   y = 114.06 to 129.90 µm,
       m_axis_tlast, m_axis_tready                           beside the spine           pitch 0.096 µm or more
south  core_clk, core_rst_n                     2     M5     x = 155.32 to 175.32 µm    x = 160.14 and 175.31 µm
south  in_clk, in_rst_n                         2     M5     x = 22.16 to 42.16 µm      x = 42.16 and 42.06 µm
south  scan_en, scan_in[15:0], scan_out[15:0]   33    M5     whole edge, 5 µm clear     x = 5.05 to 312.68 µm
                                                             of the corners
=====  =======================================  ====  =====  =========================  =========================

The stream windows are the 36 µm of the spine's height, so the detector's and the
tracker's wires go straight into the ingress at the west end of the spine and the
formatter at its east end. The pitch of 0.096 µm is every second M4 track. All
but three gaps on the west edge have that pitch, and the east pins stand looser,
up to 0.96 µm apart. core_clk enters under the middle of the core and in_clk
under the ingress end of the spine. Each scan_in pin stands near the first flip-flop of its chain and each
scan_out pin near the last one, where the scan stitch moved it.

Clocks and resets
=================

=========  =========  ======  =================  ================  ===========================================
clock      frequency  period  setup uncertainty  hold uncertainty  use
=========  =========  ======  =================  ================  ===========================================
core_clk   1.2 GHz    833 ps  25 ps              8 ps              lanes, solver, sequencer, result stream
in_clk     1.0 GHz    1.0 ns  30 ps              8 ps              ingress stream and snapshot writes
=========  =========  ======  =================  ================  ===========================================

Setup is met at SS (0.63 V, 100 °C) and hold at FF, both with 5% OCV. The two
clocks are asynchronous, and every crossing between them is inside the block. In
scan shift both clocks run at 100 MHz with scan_en high. scan_en is 0 in
functional use.

core_rst_n and in_rst_n are active low and synchronized inside, each into its
own domain and into the other. The block resets synchronously, so the clock of a
domain must run while its reset is low, and the reset must last at least 16
cycles of that clock. Both reset inputs enter synchronizers and are timed only
to arrive within one core period (833 ps). Reset the detector with in_rst_n and
the tracker with core_rst_n.

At power-up the SoC takes these steps.

1. Start core_clk and in_clk, with scan_en low.
2. Pull core_rst_n and in_rst_n low for at least 16 cycles of their own clocks.
3. Release both, in either order, and wait for s_axis_tready. It rises once the
   core's slot status has crossed to in_clk after the resets.
4. Upload the calibration table and the registers (see Calibration upload
   below), then send detections.

Each reset may also be applied alone, at any time.

====================  ============================================  ============================================
                      in_rst_n alone                                core_rst_n alone
====================  ============================================  ============================================
dropped               the ingress packet being received, and the    every detection in flight or waiting, the
                      detections and writes not yet taken by the    result packet being sent, and all writes not
                      core                                          yet applied
kept                  detections already in the core, which         the ingress state and the calibration table
                      finish and are reported, the result stream,
                      the registers and the calibration table
registers             kept                                          back to their reset values
s_axis_tready         low until the slot status has crossed again   low while the core is in reset
m_axis_tvalid         unchanged, a stalled beat stays valid         low until a new result is ready
first beat after it   a header, since the detector was reset too    the rest of a cut-off packet is taken and
                                                                    dropped
====================  ============================================  ============================================

After a reset of either domain, configuration that was in the stream around the
reset must be sent again. The interface specification (Resets) gives the cycles.

Port timing
===========

==================================  ==========  ================  ===================
ports                               clock       external delay    left inside the
                                                                  block
==================================  ==========  ================  ===================
s_axis_tdata, tvalid, tlast (in)    in_clk      400 ps            570 ps
s_axis_tready (out)                 in_clk      400 ps            570 ps
m_axis_tdata, tvalid, tlast (out)   core_clk    420 ps            388 ps
m_axis_tready (in)                  core_clk    420 ps            388 ps
==================================  ==========  ================  ===================

The figures inside the block include 30 ps of setup uncertainty on in_clk and
25 ps on core_clk. The 400 ps assume the detector is adjacent to the west edge,
and the 420 ps cover the route to the tracker's buffer across the die. All
stream ports are registered at the edge, and no output depends combinationally on
an input. The result outputs are timed into a 10 fF load and the other outputs
into 4 fF, with inputs driven by a BUFx4 cell. In shift mode all ports have
2.5 ns in and out of the 10 ns period.

Scan chains
===========

All functional flip-flops and the spare flip-flops are scanned, in 16 chains
between scan_in[c] and scan_out[c]. No chain mixes clocks. Top chain 2l + 1 + k
(l = 0 to 5, k = 0 or 1) enters chain k of lane l straight from its scan_in pin
and runs on through spine flip-flops to its scan_out pin.

=======  ========  ==================================================  ==========
chains   clock     flip-flops                                          per chain
=======  ========  ==================================================  ==========
0        in_clk    ingress and the in_clk side of the crossing         1,326
1 to 12  core_clk  one lane chain of 1,649, then 93 in the spine       1,742
13, 14   core_clk  spine                                               1,742
15       core_clk  spine                                               1,745
=======  ========  ==================================================  ==========

That is 27,459 scan flip-flops, 19,788 of them in the lanes. The lengths are
counted from the stitch records of the two levels. The top's record lists each
chain's spine flip-flops in shift order, and for chains 1 to 12 the lane output
that the chain leaves the lane through. The lane's record lists 1,649 flip-flops
in each of its two chains, so a chain through a lane is 1,649 + 93. The scan
shift run builds its chain table from both records, shifts a pattern through
every chain of the routed netlists and passes only when each pattern comes out
after exactly that many shifts. It passed on all 16 chains (run r08).

Power grid
==========

The block's supply pins are its vertical M7 straps, 0.544 µm wide, 108 of VDD
and 109 of VSS, alternating 1.5 µm apart, so each rail repeats every 3 µm. They
run the core's full height (y = 2.15 to 253.27 µm), with the first VSS strap
centred at x = 4.16 µm and the first VDD strap at x = 5.66 µm. They run over the
six lanes too and feed each lane's own grid from above. The abstract's VDD pin
also holds a strap only 32 nm wide at x = 327.70 µm, by the east edge of the
core. The block uses M1 to M7 for signals and leaves M8 and M9 to the SoC grid.

The SoC must run one horizontal M8 strap of each rail across the block every
20 µm, VDD at y = 5 + 20n µm (n = 0 to 12) and VSS at y = 15 + 20n µm (n = 0 to
11), with vias down to the block's M7 straps of the same rail wherever they
cross. The block's static IR analysis feeds each rail at exactly these crossings
(1,416 points on VDD, 12 of them on the narrow strap, and 1,308 on VSS), so a
sparser M8 pitch or other offsets invalidate it.

The block keeps its drop within 3% per rail from those points. The drops of its
two levels add, so the limit is shared out between them.

======================================  =========  =====  =====
level                                   share      VDD    VSS
======================================  =========  =====  =====
top, from its pins to the lanes' pins   2%         1.24%  1.39%
lane, from its pins to its cells        1%         0.66%  0.72%
both levels                             3%         1.90%  2.11%
======================================  =========  =====  =====

The figures are sign-off's on the workload at TT (run r08). The analysis runs at
the workload's full-load power, in which each memory counts with the power of its
typical-only model plus the full-rate figure of the specification (1.5 mW for
each of the 24 calibration memories and 1.0 mW for each of the 12 two-clock
memories, 48 mW in all), so the drops are estimates. The drop of the SoC grid
above M8 adds to the block's, so the SoC's share must be budgeted separately.

Power
=====

Power is sign-off's on the testbench's sustained workload at TT (0.70 V, 25 °C),
with both clocks at their functional periods. Idle is the end of the same run,
with the clocks running and no detections. The idle limit of 15% covers the
standard cells only.

==========================  ==================  ==================  ===================  ==================  ==================  ===============
revision                    workload            six lanes           memories in it       cells at full load  cells idle          idle share
==========================  ==================  ==================  ===================  ==================  ==================  ===============
base (run r08)              331.0 mW            313.7 mW            204.6 mW             126.4 mW            11.57 mW            9.16%
with late changes (r10)     329.6 mW            313.0 mW            204.6 mW             124.9 mW            11.59 mW            9.28%
==========================  ==================  ==================  ===================  ==================  ==================  ===============

Each lane draws 52.28 mW on the workload, 34.11 mW of it its memories. Their
figures rest on typical-only models, so the workload power is an estimate. Of
the cells' power, the top's own take 17.32 mW at full load and 10.64 mW idle,
and each lane 18.18 mW and 0.155 mW. The lanes sit behind their own clock gates,
while the spine's angle update, order test, sequencer, formatter and crossing
have none, which is why the spine's cells keep 61% of their power when idle.

Result ordering
===============

Every detection packet, malformed or not, gives one result packet of five beats,
in the order of the detection packets. Each result also carries the range and
Doppler bins of its detection. Two detections are fitted at a time, so on a
steady stream results arrive in pairs about 128 core cycles apart. The tracker
may stall the result stream for as long as it needs. A stalled beat stays valid
until it is taken or core_rst_n is asserted, and a long stall backs up into the
ingress.

Calibration upload
==================

The calibration table has no reset value and must be written before the first
detection. It is written through configuration packets on the ingress stream.

1. Send a configuration packet (header type 8'hC5) with 6,144 write beats, one
   per entry, at address ``channel · 32 + interval``. Several packets may share
   the writes.
2. Write STEP_TOL, ITER_CAP and ORDER_RATIO if the reset values (16, 4 and 0.5)
   do not suit. In the revision with late changes, write EXCLUDED_CHANNEL here
   too if a receive channel has failed.
3. Send detections. They may follow the last write at once.

A later update may be sent at any time. The block finishes the detections in
flight, applies the writes, and then takes the detections that follow them, so
each detection sees one consistent table. The lanes are idle while the writes
are applied, so a full table of 6,144 writes (about 6 µs at one beat per in_clk
cycle) costs close to one detection time, on top of the solve gaps of the last
detections before it. The table keeps its contents through a reset of
either domain, but a core reset returns the other registers to their reset
values.

Throughput and latency
======================

The block sustains one worst-case detection (three coarse bins, an iteration cap
of 4, a step tolerance of 0) per 8,192 core cycles or better, which is 146,000
detections per second at 1.2 GHz. The plan gives 6,688 cycles of lane time per
detection, and with two detections in flight the lanes are idle for only a few
cycles more. The sustained workload measured 6,718 cycles per detection on the
base (run r08). The sustained figure needs a second detection waiting, because a
detection alone takes up to about 8,400 cycles.

Latency from the last ingress beat to the first result beat is about one
detection's lane time alone (up to about 8,400 cycles, 7 µs) and about two with
the block loaded (about 13,400 cycles, 11 µs), plus a few cycles for the
crossing and the output stage. Detections with fewer bins, a smaller cap or a
tolerance that converges early are faster, but still leave in input order. These
latencies are estimates from the pass schedule.

Hand-off views
==============

``make handoff`` writes the views that chip integration needs into
``build/handoff/base``, from the final databases and the sign-off results of
both levels, and then checks them. The views are built and never committed. The
GDS is a copy of the top's final stream, which already holds the lanes. The SPEF
of each level is sign-off's own extraction of it. Each corner's timing model and
each mode's constraints come from a layout session of their own, on the routed
top with the lanes' own Liberty of the same corner and sign-off's extraction of
the top loaded.

=================================  ===========================================  ====================================
view                               file                                         corner or mode
=================================  ===========================================  ====================================
layout, lanes merged               ``aoa_estimator.gds``                        none
abstract                           ``aoa_estimator.lef``                        none
netlist, lane module first         ``aoa_estimator.v``                          none
timing model                       ``aoa_estimator_slow.lib``                   SS, 0.63 V, 100 °C
timing model                       ``aoa_estimator_typical.lib``                TT, 0.70 V, 25 °C
timing model                       ``aoa_estimator_fast.lib``                   FF, 0.77 V, 0 °C
parasitics of the top              ``aoa_estimator_{slow,typical,fast}.spef``   sign-off's, one RC corner
parasitics of one lane             ``lane_{slow,typical,fast}.spef``            sign-off's, one RC corner
constraints                        ``aoa_estimator_func.sdc``                   functional, scan_en held at 0
constraints                        ``aoa_estimator_shift.sdc``                  scan shift, scan_en held at 1
=================================  ===========================================  ====================================

The abstract has the block's 235 signal pins where the routed DEF has them (131
on the west edge, 67 on the east and 37 on the south) and its VDD and VSS pins
on the M7 straps. It obstructs M1 to M7 over the whole block and leaves M8 and
M9 free for the SoC grid.

What the timing models rest on
------------------------------

The timing models are written from ``constraints/views.sdc``. That is the
functional mode with scan_en left free and without the BUFx4 driver on the
inputs, so that no driver's delay can enter the arcs, the clocks' included. The
SoC times its own cells into each pin. Only one corner is loaded in each
session. With two loaded, the fast model was seen to take the slow corner's
minimum period (799.5 ps instead of 434.1 ps for core_clk). Each lane is a cell
of its own Liberty inside the model, so a port whose path ends at a lane is
timed to that lane's own setup and hold. This holds for scan_in[1] to
scan_in[12], which feed the lanes' chains directly, and for scan_en. Paths
inside a lane are not in the model. They are covered by the lane's own
sign-off and by the flat timing run. No output is driven from a lane.

The models count every arc from the clock pins, including the block's own
clock tree. At the slow corner, the tree is about 340 ps on core_clk and 217 ps
on in_clk (``max_clock_tree_path`` at a sharp clock edge), so the clock-to-output
of m_axis_tvalid is 591 ps slow, 429 ps typical and 335 ps fast (20 ps clock
slew, 4 fF). The SoC's tree must be balanced against these latencies, and the
SoC must time the block with propagated clocks. With an ideal clock the timer
takes the model's latest latency off every arc: in run r12 the slow model's
m_axis_tvalid, at a sharp clock edge and no outside load, arrived at 246 ps
instead of 586 ps.

The layout tool leaves out of a model every exception that is given with -to or
-through. The bounds of one core period on the paths between core_clk and in_clk
are such exceptions, so the models have none of them. Those paths lie inside the
block and are closed by its own sign-off. Because scan_en is left free and keeps
its setup check in ``constraints/views.sdc``, the models give it the setup that
its whole fanout needs (2.1 ns before core_clk at the slow corner). scan_en must
therefore be timed in the shift mode and held constant in functional use.

The SPEF of each level is a copy of sign-off's own extraction of that level's
final layout, the same parasitics that the block signed off with, and it
includes the coupling capacitance that sign-off extracts. The kit's extraction
rules have one RC corner, so the three SPEF of a level are the same file. The
lane's SPEF is read once for each instance, u_lane0 to u_lane5.

==================  ====================  ====================  =====================
level               sign-off extraction   layout extraction     ratio
==================  ====================  ====================  =====================
top, base           65.33 pF              71.61 pF              1.096
lane, base          20.06 pF              22.14 pF              1.104
top, revision       69.00 pF              75.60 pF              1.096
lane, revision      20.34 pF              22.45 pF              1.104
==================  ====================  ====================  =====================

The figures are the total capacitance over each level's nets (run r12). Until
run r12 the views carried the layout tool's own extraction of the last column,
which is grounded only and about 10% heavier. Its timing model of the slow
corner missed the top's own timing by up to 8.4 ps on the result outputs and
7.2 ps on the least period, and the flat timing of the handed-off views read a
setup slack of 18.3 ps where sign-off's parasitics give 23.4 ps. The hand-off
now carries sign-off's extraction, so the SoC times the block with the
parasitics that signed off. ``make handoff`` also times the handed-off netlist,
SPEF and SDC flat, in both modes at the slow and fast corners, and fails on
negative slack or on a loaded net without parasitics.

=========  ============  =============  ============  =============
mode       setup, SS     hold, SS       setup, FF     hold, FF
=========  ============  =============  ============  =============
func       +23.4 ps      +29.6 ps       +195.2 ps     +9.3 ps
shift      +276.1 ps     +29.6 ps       +544.7 ps     +9.3 ps
=========  ============  =============  ============  =============

These are the base's slacks over the whole block, lanes included (run r12). The
revision's are +24.5 and +29.6 ps at SS and +192.7 and +9.5 ps at FF in
functional mode.

The two SDC files are written by the timer from the sign-off modes on the routed
top at the slow corner, with sign-off's extraction of the top. Each port budget
keeps its reference pin, the register clock pin nearest the mean arrival of its
clock, so the files must be read with the netlist given here. They also carry the BUFx4 driver and the 4 fF and 10 fF
loads of the sign-off modes.

The memories have a typical Liberty model only. Every corner's model therefore
times them with their typical delays, derated by 10% either way, and the
figures of the slow and fast models that rest on them are estimates.

``flow/check_handoff.py``, run by the target, compares the abstract's pins
(name, layer, edge and position) and size with the routed DEF. It checks that
each Liberty has every port and the expected arcs for each one, that each
output's clock-to-output and each clock's minimum period fall from slow to
typical to fast, that the netlist, SPEF and SDC files are complete, and that
each SPEF holds exactly the capacitance of sign-off's extraction. It was seen to
fail on a fast model written with two corners loaded, a moved and a missing
pin in the abstract, a missing hold arc and a swapped mode.

Checking the timing models
--------------------------

Each model is compared arc by arc with the top timed as sign-off times it, at
the same corner: sign-off's netlist and extraction of the top, the lanes and the
memories by their Liberty, and ``constraints/views.sdc``, from which the model
is written (``flow/liberty_reference.tcl``). Every input is driven with a 40 ps
slew, every output loaded with 10 fF, and each input is set to zero delay
against each clock. The script then records, for each port and clock, the setup
and hold that an input needs, the latest and earliest clock-to-output of each
output, the clock tree's earliest and latest latency, each clock's least period
and its least pulse widths. ``flow/compare_liberty.py`` reads each model table
at the same slew and load and fails on any arc beyond its tolerance, on an arc
that only one side has, on a model of another supply voltage and on any line
it cannot read.

The tolerances follow from how the layout tool's ``write_timing_model`` builds
the model, which we read off the models and checked against the timed top.

- Each table is a function of the slew at the port (0, 5, 10, 20, 40, 80 and
  160 ps and the port's limit for checks and pulse widths, 0, 40, 80 and 160 ps
  and the limit for delays and latency). 40 ps is a point of every slew axis,
  so the comparison reads the tables without interpolating in slew. The values
  are printed to 0.01 ps, and an arc read on a table point is held to 0.1 ps.
- Setup and hold carry the constraints' 5% derates but no clock uncertainty,
  which the SoC adds for its own clocks. Hold matches the timed top to 0.01 ps
  at every pair of clock and data slew we tried. Each two-dimensional table is
  the sum of a clock slew term and a data slew term, and the data slew term of
  setup is that of hold, scaled by 1.05/0.95. Where the late delay of a port's
  first stage grows faster with its slew than that, the model asks for too
  little setup. We saw 3.6 ps at 40 ps on scan_in[1] to scan_in[12], which
  enter the lanes, 2.8 ps on core_rst_n against in_clk, 1.9 ps on m_axis_tready
  and 0.1 ps on the ingress inputs, the same at all three corners, and 4.8 ps on
  scan_in[5] at 160 ps. The tolerance on setup is 10% of the slew (4.1 ps at
  40 ps), and the SoC should keep that much setup margin on these inputs beyond
  what the model asks for.
- Clock-to-output carries no derate, so the SoC's own derates apply to the
  whole arc. The load axis starts at the output pin's own capacitance, which the
  timer adds to the load that it reads the table at, and the writer drops load
  points where a straight line through their neighbours serves. Already at the
  table's own points the model lies up to 0.17% of the delay from the timed top
  (592.79 ps against 591.87 ps for m_axis_tvalid with no outside load at SS),
  at every corner. The tolerance is 0.3% of the delay plus 0.1 ps.
- The clock tree latency (``min_clock_tree_path`` and ``max_clock_tree_path``)
  is the earliest and latest arrival over the clock pins of the registers, the
  memories and the lanes, where each lane adds the tree inside it from its own
  view. It carries no derate and matches the timed top to 0.01 ps.
- The least period carries the derates and uncertainty and matches to 0.02 ps.
- The least pulse width at a clock port is each pin's required width plus its
  late opening edge less its early closing edge, derated, and matches to
  0.01 ps. It leaves out the credit for the tree's common path that sign-off
  gives, so the model asks for 8.5 to 20.7 ps more than sign-off's own
  figures, and the check also fails a model width below sign-off's.
- The model leaves out every exception given with -to or -through, so the
  bounds on the crossings and on the two resets are dropped on both sides, and
  the reference times the two clocks as asynchronous groups instead.

The worst differences of run r12 lie within these tolerances for all three
corners of both revisions, and a model of the wrong corner or constraints of
the shift mode fail by tens to hundreds of picoseconds.

========================  ==========  ====================  ====================  ==================
ports                     clock       worst difference SS   worst difference FF   tolerance
========================  ==========  ====================  ====================  ==================
ingress (``s_axis_``)     in_clk      +0.40 ps, tready      +0.26 ps, tready      1.31 and 0.75 ps
results (``m_axis_``)     core_clk    -2.21 ps, tready      -2.34 ps, tready      4.10 ps
config/sideband           in_clk      -2.75 ps, core_rst_n  -2.78 ps, core_rst_n  4.10 ps
config/sideband           core_clk    -3.64 ps, scan_in     -3.65 ps, scan_in     4.10 ps
clocks                    both        +0.02 ps              -0.01 ps              0.10 ps
========================  ==========  ====================  ====================  ==================

Each row gives the arc of the group that used the largest share of its
tolerance, over both revisions. The config/sideband group holds the resets and
the scan ports. The typical corner lies between the two.

Revision with late changes
==========================

The revision with late changes holds ECO 1 and ECO 2. Pins, outline, clocks,
supplies, port timing and the form of the hand-off views are identical in both
revisions, so the SoC's floorplan, grid and clock tree serve both. Only the
function behind the ports and one register differ.

=================  ==========================================================  =======================================
change             seen by the SoC                                             made in
=================  ==========================================================  =======================================
ECO 1, step        No port, pin or register change. When an angle update       solver, order test, angle update,
halving            raises the residual, the next update goes back by half of   sequencer
                   that step, and the retry counts against the iteration cap.
                   Each iteration adds K + 1 residual passes, so results and
                   iteration counts can differ from the base's, and the
                   sustained workload takes 7,866 cycles per detection
                   against 8,192.
ECO 2, excluded    One register, EXCLUDED_CHANNEL, at the reserved address     lane control, sequencer
channel            0x2003. While set, the chosen channel drops out of every    configuration
                   product in every lane, the residual included.
=================  ==========================================================  =======================================

=======  ================  ============================================  ============  ===========================================
address  name              data                                          reset value   a write takes effect
=======  ================  ============================================  ============  ===========================================
0x2003   EXCLUDED_CHANNEL  [8] enable, [7:0] channel (0 to 191, while    enable 0      between detections in stream order, as
                           192 to 255 exclude nothing)                                 for STEP_TOL
=======  ================  ============================================  ============  ===========================================

A core reset returns EXCLUDED_CHANNEL to its reset value, and an in_clk reset
keeps it. In the base a write to 0x2003 is accepted and has no effect. The
interface specification (Revision with late changes) gives the exact rules.

The new flip-flops of both changes take spare flip-flops that already sit in
the chains (18 for ECO 1, 9 a lane and 1 at the top for ECO 2), so every chain
keeps the length given above, and the revision's scan shift run passes through
all 16 chains (run r10). The revision's top also holds 274 SLVT cells, swapped
in place on its setup-critical paths; the lanes hold none. Its power is in the
table above, and ``make handoff-eco`` builds its views into
``build/handoff/eco`` with the same names and checks as the base's, from the
signed-off layouts of run r10 and the sign-off results of the revision's two
levels.

Open items
==========

Sign-off results, and what is not signed off yet, are in the README.

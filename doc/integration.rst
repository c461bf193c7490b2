=================
Integration notes
=================

The estimator (``aoa_estimator``) is one hard block that contains six hardened
lanes and 36 SRAM macros. Its die is 330.642 × 255.420 µm (84,452.6 µm²), a
1.3:1 rectangle frozen at RTL freeze. It connects to the range-Doppler
detector on its west edge, to the point-cloud tracker on its east edge, and to
clocks, resets and test on its south edge. Ports, packets and registers are in
the interface specification.

Clocks and resets
=================

=========  =========  =====================================================
clock      frequency  use
=========  =========  =====================================================
core_clk   1.2 GHz    lanes, solver, sequencer, result stream
in_clk     1.0 GHz    ingress stream and snapshot writes
=========  =========  =====================================================

The two clocks are asynchronous, and every crossing between them is inside the
block. In scan shift both clocks run at 100 MHz with scan_en high. scan_en is 0
in functional use. There are 16 scan chains. Chain 0 (scan_in[0] to
scan_out[0]) runs on in_clk and chains 1 to 15 on core_clk.

core_rst_n and in_rst_n are active low and synchronized inside. The block resets
synchronously, so the clock of a domain must run while its reset is low, and the
reset must last at least 16 cycles of that clock. Both reset inputs enter
synchronizers and are timed only to arrive within one core period (833 ps).
Reset the detector with in_rst_n and the tracker with core_rst_n. The first beat
after an in_clk reset must be a packet header. Each reset may be applied alone,
and the interface specification gives what each one drops and what continues.
After a reset of either domain, configuration that was in the stream around the
reset must be sent again.

Port timing
===========

The ingress pins sit in the middle 36 µm of the west edge and the result pins in
the middle 36 µm of the east edge, on M4. Clocks, resets and test pins are on the
south edge on M5, with core_clk near the middle and in_clk under the ingress end.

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

Power grid
==========

The block's supply pins are its vertical M7 straps, 0.544 µm wide, VDD and VSS
alternating 1.5 µm apart. They run over the whole core, the six lanes included, and feed each
lane's own grid from above. The block uses M1 to M7 for signals and leaves M8
and M9 to the SoC grid. The SoC must run one horizontal M8 strap of each rail
across the block every 20 µm, VDD and VSS half a pitch apart, with vias down to
the block's M7 straps of the same rail where they cross. The block's static IR
analysis assumes these feed points, so a sparser M8 pitch invalidates it.

The block keeps its drop within 3% per rail from those points. The drops of its
two levels add, so 2% is allowed from the block's pins to the lanes' pins and 1%
inside a lane. The drop of the SoC grid above M8 adds to the block's, so the
SoC's share must be budgeted separately. The macros draw 1.5 mW for each of the
24 calibration memories and 1.0 mW for each of the 12 two-clock memories at full
rate, 48 mW in all.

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
   do not suit.
3. Send detections. They may follow the last write at once.

A later update may be sent at any time. The block finishes the detections in
flight, applies the writes, and then takes the detections that follow them, so
each detection sees one consistent table. The lanes are idle while the writes
are applied, so a full table of 6,144 writes (about 6 µs at one beat per in_clk
cycle) costs close to one detection time, on top of the solve gaps of the last
detections before it. The table keeps its contents through a reset of
either domain, but a core reset returns the three other registers to their reset
values.

Throughput and latency
======================

The block sustains one worst-case detection (three coarse bins, an iteration cap
of 4, a step tolerance of 0) per 8,192 core cycles or better, which is 146,000
detections per second at 1.2 GHz. The plan gives 6,688 cycles of lane time per
detection, and with two detections in flight the lanes are idle for only a few
cycles more. The sustained figure
needs a second detection waiting, because a detection alone takes up to about
8,400 cycles. The measured figure is in the README.

Latency from the last ingress beat to the first result beat is about one
detection's lane time alone (up to about 8,400 cycles, 7 µs) and about two with
the block loaded (about 13,400 cycles, 11 µs), plus a few cycles for the
crossing and the output stage. Detections with fewer bins, a smaller cap or a
tolerance that converges early are faster, but still leave in input order. These
latencies are estimates from the pass schedule.

Hand-off views
==============

The build (``make top``) writes these views of the block.

=======================================  ==================================================
view                                     file
=======================================  ==================================================
layout, with the lanes' own GDS merged   ``build/top/final.gds``
routed DEF                               ``build/top/final.def``
netlist of the top                       ``build/top/final.v``
netlist of the lane                      ``build/lane/final.v``
abstract of the lane (LEF)               ``build/lane/lane.lef``
timing of the lane, slow corner          ``build/lane/lane_slow.lib``
timing of the lane, typical corner       ``build/lane/lane_typical.lib``
timing of the lane, fast corner          ``build/lane/lane_fast.lib``
constraints by mode                      ``constraints/`` (func and shift for each level)
=======================================  ==================================================

Open items
==========

A LEF and a Liberty view of the whole estimator for the SoC are not written yet,
and neither are its parasitics (SPEF). Sign-off results, and what is not signed
off yet, are in the README.

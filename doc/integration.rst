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

``make handoff`` writes the views that chip integration needs into
``build/handoff/base``, from the final databases of both levels, and then checks
them. The views are built and never committed. The GDS is a copy of the top's
final stream, which already holds the lanes. Each corner's timing model and each
mode's constraints come from a layout session of their own, on the routed top
with the lanes' own Liberty of the same corner loaded.

=================================  ===========================================  ====================================
view                               file                                         corner or mode
=================================  ===========================================  ====================================
layout, lanes merged               ``aoa_estimator.gds``                        none
abstract                           ``aoa_estimator.lef``                        none
netlist, lane module first         ``aoa_estimator.v``                          none
timing model                       ``aoa_estimator_slow.lib``                   SS, 0.63 V, 100 °C
timing model                       ``aoa_estimator_typical.lib``                TT, 0.70 V, 25 °C
timing model                       ``aoa_estimator_fast.lib``                   FF, 0.77 V, 0 °C
parasitics of the top              ``aoa_estimator_{slow,typical,fast}.spef``   one RC corner, see below
parasitics of one lane             ``lane_{slow,typical,fast}.spef``            one RC corner, see below
constraints                        ``aoa_estimator_func.sdc``                   functional, scan_en held at 0
constraints                        ``aoa_estimator_shift.sdc``                  scan shift, scan_en held at 1
=================================  ===========================================  ====================================

The abstract has the block's 235 signal pins where the routed DEF has them (131
on the west edge, 67 on the east and 37 on the south) and its VDD and VSS pins
on the M7 straps. It obstructs M1 to M7 over the whole block and leaves M8 and
M9 free for the SoC grid.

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
clock tree. At the slow corner, the tree is about 344 ps on core_clk and 222 ps
on in_clk (``max_clock_tree_path``), so the clock-to-output of m_axis_tvalid is
595 ps slow, 431 ps typical and 336 ps fast. The SoC's tree must be balanced
against these latencies. The model gives scan_en the setup that its fanout
needs (2.1 ns before core_clk at the slow corner), so scan_en must be timed in
the shift mode and held constant in functional use.

The kit's extraction rules have one RC corner, so the three SPEF of a level
come from the same extraction and differ only in rounding. They carry grounded
capacitance only, without coupling. Their total is about 10% above that of the
sign-off extraction (71.6 pF against 65.3 pF over the top's nets, and 22.1 pF
against 20.1 pF in a lane). The lane's SPEF is read once for each instance,
u_lane0 to u_lane5.

The two SDC files are written by the timer from the sign-off modes on the routed
top at the slow corner. Each port budget keeps its reference pin, the register
clock pin nearest the mean arrival of its clock, so the files must be read with
the netlist given here. They also carry the BUFx4 driver and the 4 fF and 10 fF
loads of the sign-off modes.

The memories have a typical Liberty model only. Every corner's model therefore
times them with their typical delays, derated by 10% either way, and the
figures of the slow and fast models that rest on them are estimates.

``flow/check_handoff.py``, run by the target, compares the abstract's pins
(name, layer, edge and position) and size with the routed DEF. It checks that
each Liberty has every port and the expected arcs for each one, that each
output's clock-to-output and each clock's minimum period fall from slow to
typical to fast, and that the netlist, SPEF and SDC files are complete. It was seen to
fail on a fast model written with two corners loaded, a moved and a missing
pin in the abstract, a missing hold arc and a swapped mode.

Open items
==========

Sign-off results, and what is not signed off yet, are in the README.

ECO 2 sizing: the excluded channel against the frozen netlists
===============================================================

This run measures the cost of the second late change before the base layout is
closed, so that the spare cells and the margins can still be set. No layout was
run.

Inputs: the frozen RTL of commit 51d3a48 (the RTL is the same at 7952010) with
``eco/eco2.patch`` applied in a copy of the tree. The patch adds the
EXCLUDED_CHANNEL register at 0x2003 as the design review's HR-3 and HR-4 plan
it. The sequencer divides the channel into lane and local channel and sends the
write to all lanes as a calibration write with lane code 7 and data {enable,
lane, local channel}. Each lane keeps {enable and lane match, local channel} in
six flops, compares the local channel with the channel of each command at the
multiply-accumulate input, and zeroes the B operand there. The lane's clock gate
also opens on a code-7 write. The lane's pins do not change.

Commands, in the copy, 4 threads:
``make -f flow/flow.mk LEVEL=lane BUILD_DIR=build/lane THREADS=4 synth`` and
``make -f flow/flow.mk LEVEL=top BUILD_DIR=build/top LANE_BUILD_DIR=<frozen
build>/lane THREADS=4 synth``, then ``flow/count_cells.py``. The frozen netlists
are the base's own ``build/lane/synth.v`` and ``build/top/synth.v``. A synthesis
of the unpatched tree in the same way gave the same bytes, so the comparison
holds.

Function: the model's tests pass (59), and so does ``signoff run
signoff/aoa_estimator.toml --only lock,design,bench`` (11 runs). The directed
excluded-channel detections are appended to the calibration case rather than
given a run of their own, because sign-off takes at most twelve runs and ECO 1
adds one. The calibration run now checks 28 detections in 54,854 core cycles.
The sustained workload still reads 6,718 cycles per detection against 8,192.
On top of ``eco/eco1.patch`` the patch leaves one rejected hunk, the import
line of ``model/gen_cases.py``. With that line merged and the vectors made again
by ``model/gen_cases.py``, the model's 64 tests and all 12 runs pass, at 7,866 cycles per
detection.

A first run with coverage and mutants passed both, with one survivor in the new
logic: ``exclude_write`` stuck at 1 as the load condition of a lane's
``exclude_channel``. No table write followed an excluded-channel write in the
case, so the lanes' calibration inputs still held the same data. Each exclusion
of the case is now followed by a table word written again with its own value,
and with that mutant in every lane the run fails at the first detection after
such a write. The two survivors that remain (in ``lane_formation`` and in the
lane's ``busy`` term) are the same as in the frozen design's own sign-off.

Whole synthesis
---------------

.. csv-table::
   :header: level, unit, "cells before", "cells after", change, "flops before", "flops after"

   lane, lane logic (top), "4,037", "4,010", −27, "1,067", "1,073"
   lane, u_clock_gate, 12, 15, +3, 0, 0
   lane, u_cordic, "2,491", "2,497", +6, 314, 314
   lane, u_formation, "9,062", "9,264", +202, 612, 612
   lane, u_mac, "5,324", "5,454", +130, 653, 653
   lane, u_params, "1,790", "1,793", +3, 640, 640
   lane, u_steering, 93, 97, +4, 0, 0
   lane, total, "22,856", "23,177", +321, "3,286", "3,292"
   top, spine logic (top), 840, 870, +30, 0, 0
   top, u_angle_update, "5,129", "5,090", −39, 914, 914
   top, u_order_test, "3,360", "3,257", −103, "1,063", "1,063"
   top, u_reduction, "4,444", "4,468", +24, "1,019", "1,019"
   top, u_sequencer, "2,208", "2,289", +81, 559, 560
   top, u_solver, "13,182", "13,217", +35, "2,265", "2,265"
   top, "u_crossing, u_formatter, u_ingress", "5,913", "5,912", −1, "1,803", "1,803"
   top, total, "35,090", "35,117", +27, "7,629", "7,630"

The new flops are exactly the ones the change names: ``exclude_enable`` and
``exclude_channel[4:0]`` in each lane, and ``u_sequencer.u_config.decode_excluded``
at the top. The cell counts, however, say little about the change. u_formation
gains 202 cells and u_order_test loses 103, and neither is touched by the patch.
Synthesis builds the whole level again, and a change of the text reshuffles the
timing-driven choices everywhere. Matched by instance name and cell type, about
10,000 cells of each lane differ from the frozen netlist, even when synthesis is
told to follow the frozen netlist's operator choices (then 22,915 cells, +59).
Counted this way the change would be 6 × 321 + 27 = 1,953 cells, far over 400.

So the change cannot go in as a new synthesis, and it cannot go in as a copy of
the fan-in cones of the changed registers either. In the lane, the inputs of the
64 B-operand registers of the multiply-accumulate unit (``u_mac.b_re``,
``u_mac.b_im``) and of the clock gate's enable change. Their cones and those of
the six new flops hold 295 cells a lane, and at the top the cones of the changed
register bits hold 181. It has to be a targeted edit of the routed lane and top.

The change's own cells
----------------------

We synthesized the change's logic alone, with the flow's libraries, cell
exclusions and the core clock. In the lane that is the register, the write
decode, the compare and the four operand gates. At the top it is
``sequencer_config`` with and without the patch (654 and 692 cells).

.. csv-table::
   :header: level, unit, cells added, of them flops, kinds

   lane, lane logic (top), 33, 6, "6 DFFHQN, 8 INV, 5 XNOR2, 5 AO32, 2 XOR2, 2 AND4, AO221, AOI21, OA21, OR5, OR2"
   lane, u_mac, 4, 0, 4 OR2 on the operand selects
   lane, u_clock_gate, 0, 0, "the gate's enable gains one OR input, counted in the lane logic"
   lane, one lane, 37, 6,
   top, u_sequencer, 38, 1, "second division of the channel, new multiplexers on 14 decode and 9 calibration data bits and the lane code"
   both, "six lanes and the top", 260, 37, "against the limit of 400"

The edit points exist in the frozen lane as single nets. The routed netlist has
one net for each of the four B-operand selects (sample, element, derivative,
stored), each in its inverted form and driving the 32 operand bits of both
halves (two of them through a buffer the layout added), so each select needs one
gate at its driver. The clock gate's enable is one net as well. No cell is
removed.

Timing of the edit points in the last sign-off runs (func, SS): the B-operand
registers have +163 ps, the clock gate's enable +81.5 ps. At the top the change
sits beside the block's critical path. The frozen table-write division to
``u_sequencer.u_config.decode_macro[1]`` and ``decode_lane[2]`` has +47.1 ps,
level with the top's worst path (+47.1 ps in the angle update's CORDIC). The
patch therefore leaves that division alone, and divides the excluded channel
with its own logic over two stages, the local channel in the decode stage and
the lane in the calibration stage. A first version that shared the division put
a multiplexer at its input and was dropped for this reason. In the top's
synthesis the new decode-stage path (``write_data[0]`` to ``decode_data[13]``)
has +9.2 ps. The frozen division read −26.2 ps in the frozen synthesis and
+47.1 ps after layout, so the new path is about as long, and its new cells must
be placed by ``u_sequencer.u_config`` and sized for speed.

Spare cells
-----------

Built from spare cells alone, one lane's part needs the cells below. With the
group of commit 7952010 (scan flop, NAND2, NOR2, inverter, AO22) each XNOR is an
AO22 with two inverters. If each group also holds two XNOR2, the XNORs take
those and most inverters go. Each hold multiplexer is an AO22 with an inverter
on the flop's QN, and each operand gate an inverter and a NAND2 at the select's
driver.

.. csv-table::
   :header: kind, "needed, present group", "needed, group with XNOR2", "placed a lane now (2 groups)", uses

   SDFH flop, 6, 6, 4, "exclude_channel[4:0], exclude_enable"
   NAND2, 12, 12, 4, "write decode, clock gate enable, operand gates, AND trees"
   NOR2, 5, 5, 4, "write decode, reset of the enable, AND trees"
   inverter, 26, 15, 4, "flop outputs, XNOR inputs, select polarity"
   AO22, 14, 6, 4, "hold multiplexers, XNORs of the lane and channel compares"
   XNOR2, 0, 8, 0, "lane and channel compares"
   total, 63, 52, 20,

With the two groups that each lane has now, 20 of these cells can come from
spares, and the lane still needs 2 new flops and about 40 other new cells, more
than the 31 combinational cells of the synthesized form. Six groups a lane with
two XNOR2 each (72 cells) would cover the whole part but 3 inverters, and a free
NOR2 with its inputs joined serves as one, so the lane's part could then be made
of spares alone. The four operand gates drive 32 loads each from an x1 cell and
may need a buffer each.

The top's part cannot use the top's present spares. Its four groups sit at the
middle of u_solver, about 190 µm east of ``u_sequencer.u_config`` (x = 266 µm
against 73 µm in the routed top), and their flops hang on the solver's gated
clock, which runs only while the solver has products to work on. Register
writes are applied only when no detection is in flight. Spare groups at the
middle of ``u_sequencer.u_config`` would take the new flop and some of the
multiplexers, but the second division has no form in spare cells, so most of
the top's 38 cells stay new cells, placed by ``u_sequencer.u_config``. Its flop
goes on a clock leaf of u_sequencer.

Count against 400
-----------------

If every cell of the change is a new cell, the change adds 6 × 37 + 38 = 260
cells, which leaves 140 for resized and moved cells and any buffers the edit
points need. Every spare cell used lowers that count. With two groups a lane,
about 25 new cells a lane remain when the spares take what they fit, about 190
in all. With six groups a lane as above, only the top's cells and the operand
buffers remain, about 60. The new flops join existing clock leaves, and every
flop goes into a scan chain: a lane's two chains grow by three flops each unless
spare flops are used, and the top's flop joins a chain in the spine.

Not done
--------

No layout, ECO script, equivalence proof or timing of an edited layout was run,
so the figures above are synthesized cells, and the spare-cell mapping is by
hand. Sign-off's gate-level runs were not part of this run. The specification's
list of cases and its Late changes section still describe the change as
planned.

On top of ECO 1
---------------

The delivered revision holds both changes, so ``eco/eco2.patch`` is now defined
against the base with ``eco/eco1.patch`` applied, and it no longer applies to
the base alone. Its first lines say so. The two patches go on a copy of the
tree in that order, each with ``patch -p1``, and each change keeps its own patch.

Only one hunk had clashed, the import line of ``model/gen_cases.py``, to which
ECO 1 adds ``worst_case_passes``. The RTL, testbench, interface and model hunks
are otherwise the ones written against the base. The vectors were made again by
``model/gen_cases.py`` on the combined tree. The calibration case's stimulus and
expected results did not change. Only the pass counts in its description grew,
by ECO 1's residual passes (144 to 166 for the three-bin fit, 19 to 25 for the
one-bin fits).

Function on the combined tree, with 3 threads:

.. csv-table::
   :header: check, command, result

   model, ``python3 -m pytest -q model/tests``, 66 passed
   "lock, design, bench", "``signoff run signoff/aoa_estimator.toml --only lock,design,bench -j 3``", "PASS, 12 runs (at most 12)"
   calibration run, the same, "28 of 28 detections checked, 61,638 core cycles"
   sustained workload, the same, "7,866 cycles per detection, against 8,192"

Review of the change's cases
----------------------------

The cases were then read against the interface (EXCLUDED_CHANNEL, register
writes and resets) and the specification's Late changes section, without the
RTL. All of them stay in the calibration run.

.. csv-table::
   :header: required case, as written, added

   "interferer on one channel, that channel excluded, equal to the fit with the channel removed", "channel 77 on a three-bin and a one-bin detection, each fit checked against the model with that channel's sample and calibration zeroed", none
   reset value, "two detections before any write, each shown to differ with channel 77 excluded, and a write before the core reset of the reset run", "the one-bin detection must differ with any of the 192 channels excluded, so a register that comes out of reset with any channel excluded fails"
   "a write while detections are in flight", "the testbench fails if either detection ahead of the write has left before the write was taken, and the model shows both would differ with the write applied", none
   "channels 0, 31, 32 and 191", "each excluded in turn (with 100 and 129), each fit equal to the fit with that channel removed", "each fit must also differ from the fit with the previous channel still removed, because every write replaces the one before it"
   enable off, "index 192, and channel 77 with the enable clear, each shown to differ from an exclusion", none

The testbench compares every result with the model, so the two added checks live
on the model's side: ``model/gen_cases.py`` refuses to write the vectors if a
detection cannot tell the difference. Each was seen to fail once on bad input.
Marking the detection that already has channel 77 excluded for the first check
stops the generator with "result does not show channel 77 excluded", and naming
the channel itself as the previous one stops it with "result does not show the
earlier exclusion gone". On two broken copies of the lane RTL the bench fails
where the checks say it must:

.. csv-table::
   :header: broken copy, failing detections of the calibration run (of 28)

   "lane 0 leaves reset with its local channel 0 excluded (channel 0)", "all 18 fitted before the first write, the two reset-value detections of the change included"
   "a lane takes an excluded-channel write only when it owns the channel, so an earlier exclusion stays in its own lane", "from the channel 0 detection on, where channel 77 was still out (stopped after 5 errors)"

The core reset of the reset run holds as well: each of its six detections
would differ with the write it receives before the reset (channel 100) still in
force. Coverage and mutants were not run on the combined tree, and neither was
the late-change stage. That stage applies one patch to the committed tree, so
for this change it must apply ``eco/eco1.patch`` first.

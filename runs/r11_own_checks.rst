r11: the project's own checks on bad inputs
===========================================

Sign-off judges its own checks by their verdict line, but ``make signoff`` also
runs eight scripts of the project: the four-state reset run, the scan shift
run, the equivalence check, the target, route and floorplan checks, the idle
power check and flat timing. We read each for a way to end with exit status 0
without having checked, closed those ways, and then ran each once on a
deliberately bad input and once on good input. The scripts are those of commit
e2f6daf, on the base layouts (r08) and the revision (r10) as ``make eco``
rebuilds them. The bad inputs were made in a scratch folder outside the tree,
written ``$SCRATCH`` below, mostly as copies of build files with one thing
changed.

What could pass unchecked
-------------------------

**Four-state reset.** The second run holds the clock gate cell in two states by
naming its module. The simulator ignores a name that matches no module, so with
another cell named, that run repeated the first one and passed. The script now
wants the cell defined and instantiated in the design files, and errors always
change the simulator's exit status. On the synthesized netlists the two runs
take 104 s together, and the old limit of 60 s ended the second as a time-out,
so a run now gets five minutes.

**Scan shift.** The bench shifts the chains that the stitch record lists. A flop
that the stitch had missed, and that the record missed with it, was never
shifted and the run passed. The chain table now checks that every flip-flop of
both routed netlists stands in exactly one chain, and the script compares the
bench's count of shifted chains with the table's.

**Equivalence.** It already failed on every bad input we tried, since only exit
status 0 passes and 2 (no answer) fails. It now checks all its inputs before it
writes the reference, stops a job that outlives its budget by ten minutes, and
ends a pass with a line of its own.

**Target check.** It had no dont-use check, although the change stage had once
placed a NOR4xp25. It now reads ``DONT_USE_CELLS`` from ``flow/config.mk``, as
synthesis and every layout stage do, and fails on any cell of either level's
final DEF or synthesized netlist that matches it. Three kinds of listed cell
are placed on purpose and pass: cells without logic (the ``xp5`` fillers), the
SDFH of each flop size that synthesis may use, in any flavour (the scan swap,
and the change stage's last swaps of flavour, which free SDFH), and cells that
the RTL instantiates (``ICGx1`` in the clock gate wrapper). SLVT is not on the
list. ``make check-targets-eco`` now also checks the ECO 1 top with the base
lanes it places.

**DEF and netlist reading.** The floorplan and target checks share a DEF reader
that took a file cut short as a smaller layout. A lane DEF cut inside its nets
passed the floorplan check, and one cut inside the nets of the final layout
passed the target check. The reader now wants ``END DESIGN`` and as many items
in each section as the section declares. A synthesized netlist must end with
``endmodule``, a final DEF must have every instance placed, and the pin check
fails when a supply pin or a group of the top's ports is missing instead of
passing over an empty list.

**Route check.** A clock missing from the final slack table, a clock with no
timed path (``WNS none``) and a router report in an unknown format all passed.
Each clock that the level's constraints create now needs a setup and a hold
figure, ``none`` fails, and a report with text but no violation entry fails.

**Idle power.** A lane idle run that read no activity gave a lower idle share
and passed, as did a lane report given in place of the top's. Each report must
now be a run of its level with positive cell power, and an idle run must cover
less time than its full load.

**Flat timing.** A SPEF of another netlist is read with warnings alone, so the
top was timed without wires and passed. The script now fails when a driver of a
net with a load has no parasitics (open outputs of spares, unused sums and
memory words have no wire and are not counted). The recipe's test for the
result lines counted for the last session only, and now each session needs its
setup and hold lines.

Before and after
----------------

.. csv-table::
   :header: check, bad input, before, after

   four-state, "FOUR_STATE_GATE_CELL=ICGx2_ASAP7_75t_R, a cell the design lacks", "PASS, exit 0", "exit 2"
   four-state, "``m_axis_tvalid`` left out of the formatter's reset", "exit 1", "exit 1"
   scan shift, "one flop added to the top's netlist, in no chain", "PASS, exit 0", "exit 2"
   scan shift, "one flop's scan input tied low in chain 13", "exit 1", "exit 1"
   equivalence, "top netlist with one AND2 made an OR2", "exit 2", "exit 2"
   equivalence, "no netlist", "exit 1 after the reference", "exit 2 at once"
   target check, "lane DEF with one NOR2x1 made a NOR4xp25", "0 failures, exit 0", "exit 1"
   target check, "lane DEF cut inside its nets", "0 failures, exit 0", "exit 1"
   floorplan, "placed lane DEF cut inside its nets", "0 failures, exit 0", "exit 1"
   floorplan, "placed lane DEF with ``u_cal1`` flipped to FN", "exit 1", "exit 1"
   route check, "lane slack table without ``in_clk``", "exit 0", "exit 1"
   route check, "``in_clk`` setup WNS none", "exit 0", "exit 1"
   route check, "router report in another format", "exit 0", "exit 1"
   idle power, "lane idle report with no cell power", "4.17%, exit 0", "exit 1"
   idle power, "lane idle report given as the top's", "2.92%, exit 0", "exit 1"
   flat timing, "lane SPEF given as the top's", "+18.3 ps, exit 0", "exit 1"
   flat timing, "lane SPEF with its capacitance unit made nF", not run, "exit 1"
   flat timing, "no sign-off folders", not run, "exit 1"

In the table, exit 1 of flat timing is the script's own status, and make then
stops with 2. The idle power reports were written by hand for the test, with
the structure and windows of sign-off's reports (55,963 ns at full load,
1,999 ns idle).

Runs on bad inputs
------------------

Four-state reset, a gate cell that the design lacks, and the formatter with
``m_axis_tvalid`` not reset (the RTL list of ``make four-state`` with that one
file replaced)::

   FOUR_STATE_GATE_CELL=ICGx2_ASAP7_75t_R tools/four_state.sh RTL...
   four_state: the clock gate cell ICGx2_ASAP7_75t_R is not defined and instantiated in the design files
   exit 2

   tools/four_state.sh ... $SCRATCH/formatter.sv ...
   four_state plain: FAIL (exit 1), log $SCRATCH/unreset/plain.log
     24.186 ns: m_axis_tvalid is x
     ERROR: tb/reset_x_tb.sv:179: 1088 samples of an unknown control output
   four_state gates_closed: FAIL (exit 1), log $SCRATCH/unreset/gates_closed.log
   exit 1

Scan shift, a flop in no chain and a chain with one scan input tied low::

   tools/scan_shift.sh $SCRATCH/extra_flop build/lane
   scan_chains: $SCRATCH/extra_flop/scan_chains.txt does not match $SCRATCH/extra_flop/final.v:
     1 flops in no chain ['unchained_flop'], 0 chain members not in the netlist [], 0 recorded twice
   exit 2

   tools/scan_shift.sh $SCRATCH/si_tied build/lane
   chain 13 on core_clk length  1742: FAIL (993 of 1998 bits wrong, first at cycle 1742, random bits not seen)
   scan shift: 15 passed, 1 failed
   scan_shift: FAIL (exit 1) in 2 s, log $SCRATCH/si_tied/out/scan_shift.log
   exit 1

Equivalence of the base top, with one gate changed and with no netlist, run
with the flow's settings of the top and its work folder in ``$SCRATCH``. The
changed gate ends as no answer, which fails::

   tools/equiv.sh $SCRATCH/final_one_gate.v
   equiv synthesis: exit 0, Verdict: EQUIVALENT (exit 0): ...
   equiv layout: exit 2, Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...
   equiv: FAIL at layout, log $SCRATCH/one_gate/equiv/layout.out
   exit 2

   tools/equiv.sh $SCRATCH/no_such_netlist.v
   equiv: missing file $SCRATCH/no_such_netlist.v
   exit 2

Target check, a NOR4xp25 in the lane and a lane DEF cut short::

   python3 flow/check_targets.py build/top/final.def $SCRATCH/lane_nor4xp25.def
   dont-use cells       1        1 NOR4xp25_ASAP7_75t_R
   FAIL 1 dont-use cells NOR4xp25_ASAP7_75t_R in $SCRATCH/lane_nor4xp25.def, such as _5726_
   target check: 1 failures
   exit 1

   python3 flow/check_targets.py build/top/final.def $SCRATCH/lane_truncated.def
   FAIL cannot read the inputs: $SCRATCH/lane_truncated.def stops before END DESIGN, inside NETS
   exit 1

Floorplan check (the command of ``make -f flow/flow.mk LEVEL=lane
check-floorplan``)::

   python3 flow/check_floorplan.py --level lane $SCRATCH/lane_truncated.def
   FAIL cannot read the inputs: $SCRATCH/lane_truncated.def stops before END DESIGN, inside NETS
   exit 1

   python3 flow/check_floorplan.py --level lane $SCRATCH/lane_table_flipped.def
   FAIL calibration tables are FN FN FN N from west to east, wanted two facing pairs FN N FN N
   FAIL 1 facing pairs of calibration tables, expected 2
   exit 1

Route check::

   python3 flow/check_route.py $SCRATCH/no_in_clk lane
   FAIL lane: no setup figure for in_clk in $SCRATCH/no_in_clk/final_slack.txt
   FAIL lane: no hold figure for in_clk in $SCRATCH/no_in_clk/final_slack.txt
   route check: 2 failures
   exit 1

Idle power::

   python3 flow/check_idle_power.py ... --lane-idle $SCRATCH/lane_idle_no_cells.json
   FAIL cannot read the power runs: $SCRATCH/lane_idle_no_cells.json gives 0.000 mW of cells over 1999.0 ns
   exit 1

Flat timing, through the recipe of ``flow/flow.mk``::

   make -f flow/flow.mk LEVEL=top flat-timing FLAT_TOP_SIGNOFF=$SCRATCH/wrong_spef/top ...
   flat func SS: 43910 drivers without parasitics, 42960 of them with loads
   Error: flat_timing.tcl, 74 42960 loaded drivers without parasitics in func at SS, see ...
   flat timing: FAIL in func at SS, log $SCRATCH/wrong_spef/out/func_SS.log

   make -f flow/flow.mk LEVEL=top flat-timing FLAT_LANE_SIGNOFF=$SCRATCH/heavy_spef/lane ...
   flat func SS setup: worst slack -2410912.8 ps, u_lane5/cal_write_address[1]$_DFF_P_/QN to u_lane5/u_cal0.u_macro/addr_in[1]
   Error: flat_timing.tcl, 96 flat timing fails in func at SS
   flat timing: FAIL in func at SS, log $SCRATCH/heavy_spef/out/func_SS.log

   make -f flow/flow.mk LEVEL=top flat-timing    (no build/signoff/aoa_estimator yet)
   Error: flat_timing.tcl, 18 missing build/signoff/aoa_estimator/layout/final.v
   flat timing: FAIL in func at SS, log $SCRATCH/missing/out/func_SS.log

Runs on good input
------------------

.. csv-table::
   :header: check, input, result

   four-state, "RTL (``make four-state``)", "both runs PASS, 8,760 core cycles known after reset"
   four-state, synthesized netlists, "both runs PASS in 104 s (run with a 900 s limit)"
   scan shift, base top and lane, "16 chains PASS, every flop in a chain"
   scan shift, "revision (ECO 2 top and lane)", "16 chains PASS, every flop in a chain"
   equivalence, base top, "both steps EQUIVALENT, 15 s"
   target check, base, "0 failures, no dont-use cell"
   target check, "ECO 1 top, base lanes", "4 failures, all dont-use cells"
   target check, "ECO 2 top and lane", "6 failures, all dont-use cells"
   floorplan, placed lane and top, 0 failures each
   route check, routed lane and top, "0 failures (setup +18.3 ps lane, +33.5 ps top)"
   idle power, reports written for the test, "6.67%, PASS"
   flat timing, "final netlists with the hand-off views' SPEFs", "PASS in both modes at SS and FF, func setup +18.3 ps"

The target check now fails on the revision. The change stage placed these
dont-use cells, which the base does not hold:

.. csv-table::
   :header: level, cells, where they came from

   ECO 1 top, "2 NOR2xp33, 2 NOR3xp33, 2 SDFHx4", "the netlist change (4 signals mended by a few gates), which runs before the stage sets the dont-use list, and the slew sizing, which replaces a driver with the next size up whatever the list says"
   ECO 2 top, "the same six", carried over from the ECO 1 top
   ECO 2 lane, "2 HB1xp67, 1 SDFHx4", "repair (the buffers carry SOURCE TIMING) and the slew sizing"

The revision's row in ``signoff/pending`` lists them until the change stage is
mended and rebuilt.

What was not checked
--------------------

Sign-off's own parasitics and power runs did not exist when these ran. Flat
timing passed on the final netlists with the SPEFs of the hand-off views, which
the layout tool extracts from the same layouts, so the good-input run on
sign-off's parasitics (``make flat-timing`` and ``make flat-timing-eco``) is
still to be made. The idle power check ran on reports written for the test, and
its run on sign-off's power reports is also still to be made. The equivalence
check ran once on good input, for the base top; the lane and the revision's
levels were not rerun. The route check reads the detailed router's report of
stage ``13_route``. The repair of stage ``14_eco`` reroutes nets and writes no
report, so violations that it might add are left to sign-off's routing and DRC
checks.

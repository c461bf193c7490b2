=============
Design review
=============

The plan was reviewed before design work, with only the requirements and the plan
to go on. Each finding is a concrete case worked through the plan to a failure
and checked against the ASAP7 views, and the plan and the specification now
carry the fix. The last column names the bench run or the flow step that shows
the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The sizing rule fell back to four lanes whenever six lanes synthesized
       above about 91,000 cells. With four lanes a pass takes 48 cycles, so 209
       passes take 10,032 cycles against 8,192, and four lanes need 40 macros
       instead of 36.
     - high
     - LANES stays at 6, the only legal value that meets both the rate and the
       memory list. A cell count far from 80,000 corrects the planned size.
       Fewer lanes only above the one-level sign-off capacity of about 110,000
       cells, with the rate then listed as a miss.
     - cell count of the first synthesis in runs/, workload
   * - DR-02
     - The residual passes subtract s·a in the lanes, but the amplitude existed
       only as a float in the solver. A weak amplitude (near 2^-10) and a strong
       one (near 2) do not fit one 16-bit fixed format, and a gain of
       I = Q = 32,767 rotated by 45° overflows a 16-bit element.
     - medium
     - Amplitudes go to the lanes with the angles, as a 14-bit significand and a
       shift per target, and the lane shifts its product back. Gains are Q1.14
       with a magnitude below 2.
     - edges (a strong and a weak target, gains at the bound)
   * - DR-03
     - Two detections started together finish together, so intervals between
       results alternate between 128 and about 13,300 cycles. A figure taken from
       one interval says nothing about the 8,192-cycle goal.
     - medium
     - The throughput figure is the mean over at least eight intervals after the
       first pair, on worst-case detections. The interface specification states
       that results leave in pairs.
     - workload
   * - DR-04
     - Coarse bins are uniform in sin θ, but u is uniform in θ. A linear map
       puts bin 64 of a 256-point FFT (30°, u = 24.00) at u = 25.24, which a
       one-unit step clamp with a cap of 1 cannot recover.
     - medium
     - The header carries signed 8-bit bins of a 256-point FFT, and the
       sequencer looks the start angle up in a table that clamps beyond ±60°.
     - edges (bins 0, ±64, ±110 and ±127)
   * - DR-05
     - D1 fills slot 0 and D2's header follows D1's last beat with no idle
       cycle. For about six in_clk cycles the release path shows slot 0 as free,
       a lowest-free choice writes D2 over D1, and D1 is fitted on D2's samples.
     - high
     - The ingress claims a slot when it starts writing it and keeps it busy
       until the core's release has crossed back.
     - workload, back_to_back (packets with no idle cycle, checked against the
       model)
   * - DR-06
     - A reset of in_clk alone pulled m_axis_tvalid low while the tracker was
       stalling a result beat. AXI4-Stream forbids withdrawing a valid beat, and
       nothing behind the result port was in reset.
     - high
     - Only core_rst_n pulls m_axis_tvalid low.
     - in_reset (in_rst_n during a stalled result beat, with the stream
       protocol assertions)
   * - DR-07
     - Holding the slot status in reset during an in_clk reset made both slots
       read free. The first header after the reset then wrote a new snapshot over
       a detection that was still iterating.
     - high
     - Slot ownership lives in the core, and only core_rst_n clears it. The
       ingress copy comes out of reset as busy, and s_axis_tready stays low until
       a fresh status has crossed.
     - in_reset (in_rst_n in mid-detection, a header in the first cycle after)
   * - DR-08
     - With synchronous resets only, a unit whose clock gate closes at the first
       reset edge (the idle solver) never sees the reset. Its counters stay
       unknown in a four-state run and keep stale values after a reset in
       mid-traffic.
     - high
     - Every unit gate is held open while its domain is in reset, and a reset
       lasts at least 16 cycles. Inferred gates get the reset into their enable
       from the RTL.
     - four-state reset simulation, core_reset (core reset while the solver gate
       is closed, then a detection against the model)
   * - DR-09
     - Dropping the rest of a cut-off packet after the ingress's own reset needs
       a flag that survives that reset. Such a flag powers up unknown and can
       swallow the first detection.
     - medium
     - The detector is reset with in_rst_n, so the first beat after an in_clk
       reset is a header. The drop rule applies only after a core reset, when the
       ingress keeps its state.
     - in_reset, core_reset (each reset in mid-packet, a detection in the first
       cycle after)
   * - DR-10
     - The calibration rows leave pin channels of 8 to 10 µm, and rows under
       14 µm beside a macro get no taps. Any cell placed in a channel fails the
       tap rule.
     - medium
     - The channels are routing-only under a full-height hard blockage, with the
       registers, write drivers and hold buffers at the channel mouths. The rows
       need at least 249 µm of core width, and a narrower frozen outline
       rearranges them.
     - floorplan check of each level in CI, sign-off placement check (taps)
       at both levels (runs r04 and r05)
   * - DR-11
     - With scan_en held at 1 the timer passes no clock edge through the clock
       gates, so the flow does not repair shift hold behind the unit gates, which
       sign-off does time.
     - high
     - The flow's constraints leave scan_en free, so shift paths get hold repair.
       The sign-off modes hold it by case analysis.
     - sign-off shift hold at the fast corner after the clock tree, at both
       levels (run r05)

Second review
=============

A second review of the plan gave five more cases. SR-1, SR-2, SR-3 and SR-5 are
fixed in the plan and the design. SR-4 concerns the first late change and is
planned for it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 12 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SR-1
     - D1 has three coarse bins and D2 has one, and both are in flight. D2
       finishes thousands of cycles before D1. The plan did not say whether its
       result waits, and results carried no range or Doppler bin, so a tracker
       that matches results by order places D2's angles at D1's range and
       Doppler. Identical detections finish in order and do not show it.
     - high
     - Results leave in input order, and a finished result waits in its context
       until the earlier one has left. Each result returns the range and
       Doppler bins.
     - order
     - fixed
   * - SR-2
     - The step used a curvature built from whole derivatives, while the
       gradient, with amplitudes solved again each iteration, sees only the part
       outside the span of the steering vectors. For two equal targets one bin
       apart and 90° apart in phase, these energies are 0.083 and 0.033, so each
       step removes 40% of the angle error and 13% remains after four. A model
       written from the same formula agrees, so tests pass.
     - high
     - The curvature is projected,
       H_jk = Re(s_j* s_k [D^H D − D^H A (A^H A)^-1 A^H D]_jk), from products
       that the lanes already deliver. The correction is formed before the last
       derivative product arrives.
     - order (two equal targets one bin apart and 90° apart in phase, against
       the model), model tests
     - fixed
   * - SR-3
     - D1 is in flight, then a short calibration packet C arrives, then D2. With
       separate FIFOs for descriptors and writes, D2 starts in the second context
       with the old calibration. Under steady traffic a detection is always in
       flight and C is never applied. When tolerance, cap and ratio writes take
       effect was open.
     - high
     - One FIFO carries descriptors and writes across the crossing in stream
       order. A write at its head waits until no detection is in flight, and the
       descriptors behind it wait for the write. This holds for every register.
     - calibration
     - fixed
   * - SR-4
     - The first late change was to detect a rising residual from the fitted
       energy. At high SNR, with the residual at 10^-5 of the signal energy and
       raised fivefold by an update, the energy changes by 4·10^-5 of its value,
       below one float step (1.2·10^-4 to 2.4·10^-4). Real rises are missed and
       rounding causes false retries.
     - high
     - The change will compare measured residuals, with K + 1 residual passes in
       each iteration (245 passes against 256 in the worst case). The base
       keeps each phase as a pass list to which those passes can be added.
     - bench run to be added with the change
     - planned for ECO 1, not built
   * - SR-5
     - Three equal, well separated targets of power P with ρ = 0.4 give
       R1 ≈ 2P, R2 ≈ P and R3 at the noise. Order 2 is rejected. Stopping at the
       first rejection reports one target and loses two strong ones, and a
       flagged order 2 raises the same question.
     - medium
     - Each valid order is compared with the order kept so far (here R3 against
       ρ·R1), and testing goes on after a rejected or flagged order. An order
       after a flagged one starts from the angles that the flagged order started
       with.
     - order (three equal targets with ρ = 0.4, and bins 20, 19 and 22, where
       order 2 is flagged after one update and order 3 is kept), model tests
     - fixed

Review of the two-level split
=============================

The lane became a level of its own after the first synthesis (see the
specification's Hierarchy section). That change was reviewed in the same way, by
reading the specification, the constraints, the flow's scripts and the first
runs' reports. All eight are now fixed or covered. HR-2 turned out to be a fault
of the limits rather than of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 12 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - HR-1
     - The top's M7 straps had been widened to 2 µm to meet its share of the IR
       limit. The kit allows no M7 wider than 640 nm (rule M7.W.2), which is not
       a class that stock blocks break, and the first windows of the deck
       already showed 15 markers.
     - high
     - Straps of 0.544 µm, each rail every 3 µm. The top's own drop run reads
       1.32% and 1.36% against its 2%.
     - sign-off DRC of the top, run r05
     - fixed
   * - HR-2
     - The locked limits give a power for each memory, and the memories now
       stand inside the lane, so sign-off's power and drop checks do not start at
       the top, and the idle-power check, which needs them, cannot run.
     - high
     - This was first listed as a fault of the command, wrongly. The limits
       misstated the hierarchy: a lane counts at the top with the power of its
       own run, memories included. The corrected limits give the memories' power
       to the lane alone, and the top's power and drop checks run and pass (run
       r06: 330.9 mW, 1.24% and 1.39% against 2%). The idle share of the whole
       block's cell power is 9.3% against 15%.
     - sign-off power and ir of the top, ``make check-idle-power``
     - fixed
   * - HR-3
     - The second late change needs a register that a configuration write sets
       and that every lane reads. No lane pin is free. A write through an unused
       calibration lane code (6 or 7) arrives while the lane's clock gate is
       closed and is lost, and each lane has only four spare flip-flops against
       the six or seven that the change needs.
     - high
     - The change broadcasts the write with code 7 after the sequencer's
       division into lane and local channel, keeps {enable and lane match, local
       channel} in each lane and adds the code-7 term to the lane's clock-gate
       enable itself, so the base's RTL stays frozen (``eco/eco2.patch``). Each
       lane now has six spare groups (twelve flip-flops) in its scan chains.
     - the change's calibration run cases, its frozen check
     - fixed in the base, built with ECO 2
   * - HR-4
     - The change's bound of 400 cells covers the whole block. Made as planned
       in every lane (8-bit index, enable and a 6m + index compare) it costs
       about 70 cells a lane, about 440 in all.
     - medium
     - The precomputed encoding of HR-3, synthesized on its own, costs 37
       cells a lane and 38 at the top, 260 in all (``runs/eco2_sizing.rst``),
       and the lane's part fits its spare cells.
     - the frozen check's added cells at both levels, the lane's six times
     - sized; judged with ECO 2
   * - HR-5
     - The lane has no in_clk register, so its 500 ps budget on the snapshot
       inputs counts from its pin at zero latency. In the flow's timing of one
       top layout, u_ingress.write_addr reached lane 5 568.5 ps after the lane's
       in_clk edge, 68.5 ps over the budget. The top met timing only because the
       lane's own paths there had 148.6 ps to spare.
     - medium
     - The lane's snapshot inputs are budgeted at 600 ps, what the top
       delivers with 31.5 ps to spare, in the lane's constraints and its sign-off
       configuration. The flat timing run times these paths across both levels.
     - lane sign-off, flat timing (``make flat-timing``)
     - fixed
   * - HR-6
     - Sign-off times the top through the lane's timing view and does not judge
       whether the two levels' budgets agree, and no flat timing run existed.
     - medium
     - ``flow/flat_timing.tcl`` times the top with its six lanes from both
       levels' final netlists and parasitics, in each mode at SS and FF.
     - ``make flat-timing``
     - fixed
   * - HR-7
     - The scan stitch moves each scan pin to its chain's end, which put the
       lane's scan_in[0] 0.98 µm from the steering store, against the 2 µm the
       pin window keeps.
     - low
     - The stitch keeps every scan pin that it moves inside the level's
       window, and the floorplan check fails a pin outside it (it fails the r05
       lane and two of the r05 top's scan inputs).
     - ``make check-floorplan`` (in CI)
     - fixed
   * - HR-8
     - The scan shift record predated the last top layout (chain 15 at 1,736
       flops against 1,729 now).
     - low
     - The scan shift run repeated on the current netlists: 16 chains pass.
     - ``make scan-shift``
     - covered

Review of the first full pass
=============================

The landed base of run r05 was read again before closure: its scripts, its run
records, the README's pictures and the test plan. Each finding has a fix at its
cause or a reason for none.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 12 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - FR-1
     - Two layout stages called commands of the layout tool's own (the routed
       repair and the wiring check), and three called its own extraction
       option, none of which OpenROAD has.
     - medium
     - Those commands now stand in scripts of the tool layer that
       ``tools/tools.mk`` names, and ``tools/README.rst`` says which tool runs
       which step. The stages depend on those scripts.
     - CI's layout run
     - fixed
   * - FR-2
     - The top's global route ended with 2,266 tracks of overflow in the spine.
       The cause was the solver's microprogram, about 2,600 gates of decode whose
       wires need far more room than their cells, placed where the buses of
       lanes 2 and 5 cross the spine, and bands along both lane edges where the
       lanes' buses run. The M7 straps were not the cause (M7 is vertical and 3%
       used).
     - high
     - The microprogram has a region at the east end of the spine, the lane
       edges are kept sparse during global placement, which now sees the
       router's adjustments, the spine's M6 straps are every 10.8 µm (M5 wider
       to hold the drop), and the top's adjustments are the platform's on M2 and
       M4 (run r07).
     - the global route log, CI's layout run
     - fixed
   * - FR-3
     - There was no directed case of a flagged order 2 followed by a valid
       order 3, and two start-angle mutants of the angle update passed all runs.
     - medium
     - A detection in the order run (bins 20, 19 and 22) flags order 2 after one
       update and keeps order 3; the bench checks the flag pattern itself.
     - order run, model tests
     - fixed
   * - FR-4
     - The README's picture showed blank lanes and a spine whose units could
       not be told apart.
     - low
     - The pictures are drawn from the routed DEF with the lanes' memories,
       the spine's units in colour, the spare groups and the pin edges.
     - ``make pictures``
     - fixed
   * - FR-5
     - The spare cells stood outside the scan chains, and the top had spares
       only at the solver, so a late change would have added flip-flops to chains
       and cells far from its spares.
     - medium
     - Spares go in before the stitch and join the chains. The units that the
       two changes touch each have groups, sized from the changes' own cells
       (specification, Late changes).
     - the floorplan check's chain items, ``make scan-shift``
     - fixed
   * - FR-6
     - A trial of the change stage on the r05 top put ECO 1 in with 487 new
       cells, over the bound of 400, because the layout tool added 91 inverters
       and 77 tie cells of its own, and missed setup in the order test.
     - high
     - None in the base beyond its spares. The change stage maps new gates
       onto spare and freed cells, shares tie cells and repairs by sizing alone,
       and ECO 1 now decodes the solver's own register at fetch and leaves the
       order test's enable as it was. In run r09 ECO 1 added or moved 371 cells
       and missed setup at SS by 83.7 ps. The stage now ends with swaps to
       SLVT in place, which add and move nothing, and ECO 2's lane loads its
       register from the registered calibration bus. In run r10 every changed
       level signs off: ECO 1 adds or moves 369 cells (setup +39.1 ps), ECO 2
       6 x 44 + 90 = 354 (setup +25.0 ps in the lane, +35.9 ps at the top).
     - sign-off of each changed level (``signoff/eco1.toml``, ``eco2_lane.toml``,
       ``eco2.toml``)
     - fixed
   * - FR-7
     - Two mutants survived every run of the bench: a partial-product bit of
       the lane's formation multiplier (``rtl/lane_formation.sv``, line 95) and
       stages 1 to 6 dropped from the lane's busy term (``rtl/lane.sv``, line
       146), which holds its clock gate open.
     - medium
     - The first now fails a detection added to the edges run, whose calibration
       word puts one channel's derivative just below a rounding point, so the
       bit moves the result. The second cannot be seen at any port: the pass
       walker issues commands in unbroken runs of at least 32, so whenever
       stages 1 to 6 hold a command with no new one arriving, the later stages
       hold the gate open too. A proof on the real pass walker says so, and it
       fails when the arriving command is left free.
     - edges run, ``model/tests/test_derivative_edge.py``, ``make proofs``
     - fixed; the second is equivalent
   * - FR-8
     - The project's own scripts could pass on a missing or bad input. A lane
       DEF cut short passed the floorplan and target checks, a SPEF of another
       netlist passed flat timing, a flop in no scan chain passed the scan
       shift run, and the target check had no dont-use check.
     - high
     - Each script fails on a missing, truncated or unread input, a time-out or
       an undecided result, and each was seen to fail on a bad input. The
       target check reads the flow's dont-use list, and it finds dont-use
       cells in the revision, which stay pending.
     - run r11 (``runs/r11_own_checks.rst``)
     - fixed; the revision's cells pending
   * - FR-9
     - The bench never checked clock gating itself. A lane whose busy term was
       inverted, or had a stage held valid, kept its gate open through every
       idle cycle and passed every run (lane mutants 2 and 107, the excluded-
       channel lane's mutant 2).
     - medium
     - The memory models count their clock edges and accesses, and every run
       checks each lane's clock against the specification (Test and clock
       gating): open through all 22 edges of each command, every channel of a
       pass taken in turn, at most six edges in a row outside a command, and
       stopped after the last result and through the workload's idle window.
       A gate that closes a cycle early, or seven late, fails. One that closes
       up to six cycles late passes, because the parameter and amplitude writes
       that also open the gate reach no memory that the bench can see.
     - every bench run, run r13 (``runs/r13_bench_holes.rst``)
     - fixed
   * - FR-10
     - With the PASS_DA compare of ``pair_read`` held at 1, AX and DX commands
       of later targets also read the steering store (lane mutant 102, the
       excluded-channel lane's mutant 110). The data is never used, so no port
       shows it.
     - low
     - The bench checks that a command reads at most one of the snapshot and
       the steering store.
     - every bench run, run r13
     - fixed
   * - FR-11
     - With the PASS_AX compare of ``vector_write`` held at 1, every pass
       rewrote its target's vectors, and an RR pass wrote a word built from an
       unread table (lane mutant 104). Each phase writes the words it reads
       before reading them, so no result changed.
     - low
     - The bench checks that only AX commands write target vectors, two edges
       after they read the snapshot.
     - every bench run, run r13
     - fixed
   * - FR-12
     - A busy term without its first stages (1 to 6 at the top and in both
       late changes, 1 to 9 in the lane) survived every run (top mutant 101,
       lane mutant 99, the excluded-channel lane's mutant 106).
     - low
     - None needed: the pass walker issues commands in runs of at least 32, so
       wherever busy decides the gate, stage 21 alone holds it open, and the
       gate opens in the same cycles. The proof now states this for any
       dropped prefix and has a variant with free commands that must fail.
     - ``make proofs``, run r13
     - equivalent
   * - FR-13
     - A bit of the slope's low partial products in the formation multiplier
       (``rtl/lane_formation.sv``, line 94, row 1) moved a derivative by an
       eighth of an LSB, which no detection brought across a rounding point
       (the excluded-channel lane's mutant 24).
     - medium
     - A second rounding-edge detection in the edges run puts channel 10's
       in-phase derivative just under a rounding point, with the digit and
       sign that the bit needs, and the bit then moves the result.
     - edges run, ``model/tests/test_derivative_edge.py``, run r13
     - fixed
   * - FR-14
     - The hand-off Liberty and SPEF were never compared with the signed-off
       block. The SPEF was the layout tool's own grounded extraction, 9.6%
       heavier than sign-off's at the top and 10.4% in a lane, and each
       corner's timing model was written with it. Against the top timed with
       sign-off's parasitics, the slow model's least period was 7.2 ps long and
       its result outputs up to 8.4 ps late (617 arcs beyond tolerance).
     - high
     - Each level's SPEF is sign-off's extraction, and the models and mode
       constraints are written with the top's. ``make handoff`` and
       ``make handoff-eco`` compare every model arc at each corner with the top
       as sign-off times it, within tolerances derived in the integration notes
       (Checking the timing models), and time the handed-off netlist, SPEF and
       SDC flat in both modes at SS and FF. The model's setup into the lanes'
       scan inputs is 3.6 ps low at 40 ps of input slew, which the integration
       notes give the SoC as margin.
     - run r12 (``runs/r12_handoff_views.rst``), ``make handoff``,
       ``make handoff-eco``
     - fixed
   * - FR-15
     - Each lane's parameter banks held entries for target 3 (160 flip-flops
       a lane, 960 in the block) that no write reaches, since the angle update
       never sends target 3. Synthesis kept them because it keeps every
       register by name, and the lookups could read them.
     - low
     - The banks hold targets 0 to 2 only, and a lookup of target 3, which no
       pass makes, reads target 2.
     - lane bench, ``make proofs`` (params), run r17
     - fixed
   * - FR-16
     - The specification said that synthesis infers clock gates on register
       enables below the unit gates. The synthesis script asks for no such
       inference, and the netlists of release 1.0.1 held only the four unit
       gates, so the spine's banks ran on the free clock (61% of the spine's
       load power when idle).
     - medium
     - Every bank that holds its value between loads has a gate of its own in
       the RTL, and the specification lists them (Power and area recovery).
     - ``make proofs`` (spine gates), run r17
     - fixed


Review of the recovery plan
===========================

The plan for the release after 1.0.1 (specification, Power and area recovery)
was reviewed against the requirements and the plan alone, before its RTL was
checked. Each case below was then worked through the RTL and the late
changes' patches. Figures of placed cells, full-load power and timing after the
clock tree come only from a layout, and rows that rest on one say so.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 12 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - RR-1
     - With ECO 1, an order 2 holds the half step of its first update in the
       low candidate bits, and the second iteration's amplitude solve sends
       its amplitudes on amp_out_valid, which would open the low gates and
       turn the half step into amplitude bits before a retry reads it.
     - high
     - None needed. The order test takes the solver's amp_out_valid alone,
       which is set only at the end of an evaluation program
       (``amp_out_valid <= issue_end & (phase == PHASE_EVAL)``). The iteration
       amplitudes travel on amp_iteration_valid, which the patch ORs into the
       angle update's input only. An evaluation overwrites the half steps
       after the order's last update, and the next order starts with a step.
       With the iteration strobe wired to the order test in a copy of the
       patched tree, 8 of the 16 runs fail, the retry run among them.
     - ECO 1 bench (16 of 16, retry run), ``make proofs`` (order_eco1)
     - no fault
   * - RR-2
     - Synthesis gives 153,826 cells, so 15% fewer placed cells than 201,832
       (at most 171,557) leaves 17,731 cells of growth, where release 1.0.1
       grew by 29,528. The plan gave no placed estimate.
     - high
     - The plan now gives one: run r16's flow growth gives 171,532, with 25
       cells to spare. The first layout of this release with that flow placed
       175,611 cells (13.0% fewer). Run r19 removed the rest: the lane's hold
       repaired to 8 ps without padding, shared tie cells, spare groups spread
       over their units and clock gates at their registers' middle, for
       170,341 placed cells (15.6% fewer).
     - run r19, sign-off's placed count and the target check
     - met
   * - RR-3
     - The gate proof asserted only that a gate is open when its bank loads. A
       gate that is too wide where the hold multiplexer went, such as the low
       candidate gates opening on the other context's amplitudes, passed. It
       was also run only against release 1.0.1, not the revision with the
       late changes.
     - medium
     - For every bank without a hold path the proof asserts that the gate,
       with the unit gate in front of it, is open exactly on the bank's load
       condition of release 1.0.1. A copy of the order test whose low gates
       ignore the context must fail. The angle update, order test, solver and
       sequencer are proved again with ECO 1's patch, and the sequencer with
       both patches. The high candidate gate loads each target from its own
       amplitudes, as release 1.0.1 did.
     - ``make proofs`` (spine gates, 17 tasks)
     - fixed
   * - RR-4
     - The angle update's unit gate ORs some 20 terms, and nothing showed that
       each of them clears between detections. One that stays high would keep
       the top above 5.32 mW in idle.
     - medium
     - The specification lists each term as a pulse or as a flag with what
       clears it. The proof shows that every gate of the order test, the
       sequencer and the reduction closes a few cycles after the unit's last
       arrival, and the formatter's, the ingress's and the FIFO's once they
       hold nothing. The angle update's drain (128 cycles after its last
       arrival, nine angles through the CORDIC) was not decided by the prover
       in 45 minutes, so it rests on the RTL.
     - ``make proofs`` (spine gates), the idle window of a later layout's
       power run
     - open for the angle update
   * - RR-5
     - With channel 186 or 191 excluded, local channel 31 becomes a bubble. A
       sums gate decoded from channel 31's command would never load, and the
       lane would send the previous pass's sum.
     - medium
     - None needed. The sums gate's enable is the MAC's last-accumulate
       strobe, and ECO 2 marks channel 30 as the last channel at the MAC's
       input, so the gate loads on channel 30 and the sum holds until the
       delayed valid.
     - ECO 2 benches (16 of 16 and 15 of 15), whose calibration run excludes
       channels 186 and 191
     - no fault
   * - RR-6
     - ECO 2 writes its field into ``cal_data``, now held inverted, and bubbles
       a command from a pipeline stage that may be held inverted. A write of
       0x04D could reach the lanes as a set enable with a complemented index.
     - medium
     - None needed. The patch writes ``cal_data_n[8:0]`` with the complement
       of its field and reads the command from the stage's true value
       (``channel[16]``). Both patches apply with no offset on the new RTL.
       The cell counts of both changes were taken on release 1.0.1, and the
       change's own layout counts them again against 400.
     - ECO 1 and ECO 2 benches, the changes' own layout and equivalence runs
     - no fault
   * - RR-7
     - A spare flip-flop hangs on the clock net that most of its unit's
       flip-flops use, which is now a gated net. ECO 2's valid flip-flop in
       the configuration's decode stage needs the ungated clock, but the
       configuration's spares hang on a calibration stage gate (77 flip-flops
       each, against 42 on core_clk), where the flip-flop either misses the
       write or stays set.
     - medium
     - ECO 2 now carries the write on the decode stage's own valid bit and
       marks it with lane code 7, so it adds no flip-flop at the top. Every
       other new flip-flop of both changes needs the net that its unit's
       spares take (the lane's gated clock, the solver's and the angle
       update's unit clocks), counted on the synthesized netlists.
     - ECO 2 benches, ``make proofs`` (sequencer_eco2), the changes' own
       layout runs
     - fixed
   * - RR-8
     - The target of 10% less full-load cell power (12.64 mW of 126.4 mW) was
       not shown. The top's touched units draw 10.61 mW in all, and the
       lanes must give the rest.
     - medium
     - The plan estimated 6.6 mW from the lanes and 6.5 to 7.3 mW from the
       top, 13.1 to 13.9 mW in all. Sign-off's power on the run r19 layouts
       gives 105.3 mW of cells at full load (16.7% less: the top's own cells
       6.35 mW against 17.32, each lane's 16.49 mW against 18.18), and 2.15%
       of it when idle (the top's cells 1.96 mW).
     - run r19, sign-off's power runs and the idle-power check
     - met
   * - RR-9
     - The timing targets (+15 ps of setup at SS, +5 ps of hold at FF) were
       not shown. The gate enables lose a subtree's latency once the tree is
       built, and the lane met the synthesis estimate by 1 ps.
     - medium
     - The plan names the longest enables and the register stage that any of
       them can take. Sign-off on the run r19 layouts: +31.6 / +6.8 ps in the
       lane, +38.7 / +6.4 ps at the top, and +31.2 / +6.4 ps in flat timing.
       On the run's first top the worst flat setup path was an enable,
       m_axis_tready to the formatter's output gate, at +25.9 ps.
     - run r19 sign-off and flat timing
     - met
   * - RR-10
     - The plan's figures disagreed: 626 − 288 = 338 control flip-flops against
       the 332 of the estimate, the gates on the root clocks, the chains and
       the Sizes table of release 1.0.1, a lane area of 6,420 µm² against the
       floorplan's 3,400 µm², and no bank for the per-order residuals.
     - low
     - The 6 flip-flops between 338 and 332 are the reset synchronizers, and
       the plan now tabulates the root-clock flip-flops by unit. The top has
       38 gates on the root clocks (29 on core_clk, 9 on in_clk). The chains
       are those of this release (1,569 a lane chain, 1,678 and 1,679 at the
       top). The lane's area includes its six macros and counts flip-flops
       before the scan swap. The residuals stay on core_clk.
     - synthesized netlists, run r17
     - fixed

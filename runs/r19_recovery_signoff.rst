r19: the recovered base signed off; the late changes over their bound
======================================================================

This run takes the recovered RTL of run r17 and the flow of runs r16 and r18 to
sign-off at both levels, on the frozen outline, pins and macros, and then
re-applies both late changes on the new base. Both levels end SIGNOFF PASS. The
late changes do not fit their bound of 400 cells on the new base, so release
1.1 is not made: the base levels are signed off and the late changes are open
(``signoff/pending``). Figures are sign-off's unless a row says the flow's.

Commits: bb060a1 (RTL), 40a3597 (proofs), 60703d9 (flow), 05c6b9c (except
lists), e18c1d2 (scan pins and LEF check), 3f6d28c (change stage), 5da3115
(proofs in CI), 3ae2c31 (the top's clock tree rule). The layouts signed off are
those of commit 3ae2c31. A first sign-off of the top on the layouts of e18c1d2
also ended SIGNOFF PASS (+24.3 ps of setup, +6.4 ps of hold, 25 tracks of
overflow); the tables give the last one.

RTL: banks in packed arrays
---------------------------

Sign-off's rtl check failed in r18 because its reading of the RTL left every
array whose entries are written under gates of their own as a memory with a
write port a gate (``$mem_v2``), which it cannot map. The same reading, run
alone, named 6 such arrays in the lane (the parameter banks) and 17 at the top
(the solver's registers, the angle update's angles, first angles, coarse bins
and held steps and amplitudes, the order test's candidates, kept targets,
limits and detection records, and the FIFO's entries). Each is now a packed
array; every entry keeps its gate and its readers index it as before. The
reading then leaves no memory at either level, the locked bench passes at both
levels, and ECO 1's patch applies again without fuzz.

Sign-off's mutant prover could then try survivors again. The lane's draw
caught 48 of 50, and two survived in the control logic: the lane's activity
gate with one stage of the busy term stuck at 0 (survivor 105), and the
amplitude gate of context 1, target 2 with its enable inverted (survivor 104).
The bench is locked, so the better tests are proofs in ``make proofs``: a new
task proves in every state that the lane's activity gate is open while any
stage of its channel pipeline holds a command, and two variants that must fail
apply each survivor to a copy of the source. Both fail on the intended
assertion (``spine_gates.sv`` lines 739 and 592); the unchanged lane and banks
pass. The top's draw caught 50 and proved 4 equivalent, with no survivor.

Layout changes
--------------

Each change names the cause it removes. Cells are sign-off's placed count of
the block (six lanes and the top, the target check's count).

.. csv-table::
   :header: step, cause, "lane cells", "top cells", "block cells", "top overflow (tracks)"

   r18 layout, "", "23,867", "30,760", "173,962", 10
   packed banks and input hold allowance, "the flow read ingress inputs as met that sign-off read at -1.0 ps", "23,508", "30,859", "171,907", 33
   spare groups spread and spare flops off bank gates, microprogram region at 0.55, "104 spare cells stood in the solver's register bank; spare flops behind bank gates left equivalence undecided", "23,465", "30,764", "171,554", 27
   lane hold to 8 ps without padding, shared tie cells, "padding beyond the margin; one tie cell a load (175 a lane)", "23,280", "30,764 (not rebuilt)", "170,444 (lane rebuilt alone)", 27
   padding of the register file's read multiplexers (taken back), "(tried for the overflow at x 260 to 280 um)", "23,280", "31,016", "170,696", 42
   clock gates moved to their registers' middle, "the solver's 64 register gates stood 24 um east of their registers, and their clock nets crossed the register file", "23,280", "30,656", "170,336", 21
   top's scan pins at release 1.0.1's places, "the stitch had moved 20 of the 32 scan pins, and the LEF is frozen", "23,280", "30,590", "170,270", 25
   top's clock tree rule on the roots alone, "the gates' small trees took double width and spacing in the spine, and the 64 register trees crossed the solver's register file", "23,280", "30,661", "170,341", 4

The lane's hold settings were judged on copies of the lane, each rebuilt from
its clock tree stage: padding to 5 ps gave 23,508 cells and +8.4 ps of hold,
no padding with 5 ps gave 23,328 cells and +6.0 ps, and no padding with 8 ps
gave 23,355 cells and +8.6 ps, which the lane now uses. Shared tie cells (8
loads within 20 um at most, kept from the repair by dont_touch, as the spare
groups' ties with 24 loads were in release 1.0.2) took the lane's tie cells
from 183 to 26, 179 cells fewer. The tool's own tie repair, tried first on
the placed lane, split them again to one a load.

The top's hold allowance: the flow now takes every budgeted input's earliest
data 10 ps before its budget. Sign-off takes each port budget from the
register nearest the clock's mean arrival on its own extraction, and the
ingress inputs' capture flops sit 31 ps later than that register, so the flow's
view of these paths was 6 ps more generous than sign-off's. scan_en has no
allowance, because both sign-off modes hold it constant.

The clock gates: after global placement each of the top's 121 gates goes to the
middle of what it clocks. Before, the solver's register gates stood at x 285 to
296 um and their registers' middles at x 259 to 281 um. Setup at the flow's
last report fell from +47.3 to +23.5 ps with it (a CORDIC path whose launch
branch is now 56 ps later than its capture), and sign-off read +24.3 ps.

The clock tree's non-default rule (double width and spacing): the congestion
report still named the gated trees' root nets in most overflowed gcells over
the register file. On copies of the top rebuilt from the clock tree stage, the
rule on the roots alone took the global route from 25 to 4 tracks, and no rule
at all to 2; the top keeps it on the roots, and the lane keeps the tool's
default (its layout is rebuilt byte for byte). The four tracks left lie one
each in four gcells: two at the microprogram's region, one at a lane edge and
one by the ingress.

Figures before and after
------------------------

Release 1.0.2's figures are run r08's and r15's sign-off (the base of release
1.0.2 is release 1.0.1's, byte for byte). Flip-flops, inverters and buffers
are counted in each ``final.v`` by ``flow/cell_census.py``, which gives r08's
counts exactly; inverters right behind a flip-flop are in parentheses.

Lane:

=========================  ===================  ===================
figure                     release 1.0.2        r19
=========================  ===================  ===================
synthesized cells          22,881               20,968
placed cells               25,707               23,280
flip-flops                 3,298                3,138
inverters                  5,134 (2,244)        4,311 (1,366)
buffers                    2,281                1,929
power at TT, workload      52.28 mW             50.60 mW
cells at full load         18.18 mW             16.49 mW
cells idle                 0.155 mW             0.051 mW
setup at SS                +23.9 ps             +31.6 ps
hold at FF                 +12.2 ps             +6.8 ps
global route overflow      0                    1 track (flow)
IR drop, VDD / VSS         0.66% / 0.66%        0.66% / 0.66%
=========================  ===================  ===================

Top (its own cells; the lanes are blocks there):

=========================  ===================  ===================
figure                     release 1.0.2        r19
=========================  ===================  ===================
synthesized cells          34,976               26,292
placed cells               47,590               30,661
flip-flops                 7,671                7,671
inverters                  7,697 (4,655)        4,214 (1,734)
buffers                    12,286               3,706
cells at full load         17.32 mW             6.35 mW
cells idle                 10.64 mW             1.963 mW
setup at SS                +41.6 ps             +38.7 ps
hold at FF                 +9.3 ps              +6.4 ps
global route overflow      7 tracks             4 tracks (flow)
IR drop, VDD / VSS         1.24% / 1.39%        1.20% / 1.34%
=========================  ===================  ===================

Block:

==========================  ===================  ========================  ==========================
figure                      release 1.0.2        r19                       target
==========================  ===================  ========================  ==========================
placed cells                201,832              170,341 (-15.6%)          at most 171,557 (-15%)
power at TT, workload       331.0 mW             310.0 mW                  none
cells at full load          126.4 mW             105.3 mW (-16.7%)         at most 113.8 mW (-10%)
cells idle, share           9.16%                2.15% (2.269 mW)          at most 5%
top's cells idle            10.64 mW             1.963 mW                  at most 5.32 mW
flat timing, setup / hold   +23.4 / +9.3 ps      +31.2 / +6.4 ps           at least +15 / +5 ps
top overflow                7 tracks             4 tracks                  0
LEF pins and outline        release 1.0.1's      equal (237 pins)          equal
==========================  ===================  ========================  ==========================

Sign-off
--------

``signoff run signoff/lane.toml --record`` ended SIGNOFF PASS, 27 checks
passed, in 11 minutes at -j 6; ``signoff run signoff/aoa_estimator.toml
--record`` ended SIGNOFF PASS, 30 checks passed, in 22 minutes at -j 8
(+38.7 ps of setup at SS, +6.4 ps of hold at FF, 309.95 mW at TT). The
record check had nothing to judge under ``--record``, which wrote the new
figures into ``runs/signoff.csv``. The rtl check now reads both levels, with
the note that 387 of the lane's 10,080 compare points rest on 20,000 random
cycles rather than a proof (the lane's kappa registers among them); the check
passes with that note. The top's equivalence decides every register.

Project scripts on these layouts: the target check (0 failures, 170,341
cells, SLVT 0%), the four-state reset run (PASS), the scan shift run through
all 16 chains (PASS), the idle-power check (PASS: 2.15% against the locked 15%,
on sign-off's power runs over the workload's idle window) and flat timing
(PASS in both modes at SS and FF: +31.2 ps of setup at SS, inside a lane's
formation stage, and +6.4 ps of hold at FF, from a spare flop's scan output to
the next flop's scan input). On the layouts of e18c1d2 they had given 2.14%
and +25.9 / +6.4 ps.

The base's hand-off views (the recipe of ``make handoff``, run on these
sign-off results) pass their own checks: 0 faults in the views, and each of the
slow, typical and fast timing models within its tolerances on all 950 arcs.

The block's LEF (``make check-pins``) against release 1.0.1's LEF, built from
commit 7acec4f in a worktree of its own (``make top``, then the LEF target of
``flow/flow.mk``; byte-identical to the LEF of that release's clean-checkout
run): before the scan pins were frozen it failed with 20 differences, all of
them scan pins that the stitch had moved; after, all 237 pins and the outline
are equal. A copy of the new LEF with one pin moved by one track fails with
that pin named (exit 1), and a missing LEF fails too.

Late changes on the new base
----------------------------

``make eco`` re-applied both patches on the last layouts of both levels with the
change stage of commit 3f6d28c. The frozen except lists are now written from
the two layouts by ``flow/eco_except.py`` (``make eco-except``), which gives
release 1.0.2's ECO 1 list exactly (107 names) from that release's layouts.

===========  =========  ===============  ===============  ===============
level        bound      cells            setup at SS      hold at FF
===========  =========  ===============  ===============  ===============
ECO 2 lane   (block)    85 a lane        +30.0 ps         +7.5 ps
ECO 1 top    400        683              +30.1 ps         +4.8 ps
ECO 2 top    (block)    304              -82.3 ps         +5.0 ps
ECO 2 block  400        6 x 85 + 304     ..               ..
===========  =========  ===============  ===============  ===============

(The slacks are the change stage's own report, not sign-off's; the sign-off
runs of the three changed levels were not made, because the bound fails.) On
the top of commit e18c1d2 the same stage had given 648 cells for ECO 1 and 267
for the ECO 2 top (-9.2 ps).

ECO 1 adds 607 cells and moves 58 at the top, with 18 spare flops renamed, 683
against 400; release 1.0.2 took 370. The netlist change brings 526 gates of the
new netlist, about as many as in release 1.0.2 (494), but only 60 base cells
fall out of use (250 then), so only 39 removed cells could take new gates in
their place (185 then). 333 of the added cells are the solver's, and they feed
its fetch register: the change rewrites the microprogram, and its new decode
shares less with the recovered base's decode than it did with release 1.0.1's.
Two tries at the netlist change alone, on the top of e18c1d2, did not move it:
the layout tool at high effort (655 against 654 on an earlier layout), and the
shared tie cells freed of dont_touch (647 against 648).

ECO 2 adds 69 cells in each lane, against 30 in release 1.0.2. 13 are hold
buffers that the change stage's repair on estimated wires adds on base paths,
and about 25 copy a CORDIC adder stage (u_cordic.y4) that the netlist change
could not prove equal to the base's and so rebuilt, although the patch does not
touch the CORDIC; its prover gave up on that one net at normal and at top
effort. Without the estimated-wire repair the lane's count was 67, and the last
flavour swaps then added a hold buffer after routing, which left two nets
unrouted (a fault of that variant, not of the stage as committed). ECO 2 also
needs SLVT cells in the lane now: it rewrites the lane's clock gate enable,
which with two flavours ended 4 ps short at SS. At the ECO 2 top the change
adds 287 cells, 140 of them the solver's, which ECO 2 does not change, and ends
82.3 ps short at SS in the stage's own report.

CI
--

A first CI run on a clean clone of commit 3f6d28c with an empty home stopped in
``make proofs``: under the job server of the parallel run, one prover task
waited 25 minutes with nothing running, and a run of the prover with a pool of
four of its own left five tasks waiting for 34 minutes. The prover now runs its
tasks one after another outside the job server, 27 tasks in under a minute
(``make proofs`` and ``make -j4 proofs``). CI on clean clones with an empty home
then passed on commit 8231532 in 22.5 minutes and on commit 6499c63 in 22.4
minutes, while other runs shared the machine.

Not done
--------

The sign-off runs of the changed levels, ``make equiv-eco``, the hand-off of
the revision, and the release run from a clean checkout: the late changes
break their bound, so release 1.1 is not made. The top's global route still
overflows by 4 tracks, after four changes aimed at it.

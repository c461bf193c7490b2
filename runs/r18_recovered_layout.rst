r18: first layout of the recovered RTL
======================================

The recovered RTL (run r17: clock gates on the spine's and the lane's register
banks, complements held where the flip-flops' inverted output serves the
readers) was laid out with the flow of run r16, both levels from synthesis to
the final stage with four threads. The figures are the flow's own, from its
stage reports and netlists, and not sign-off's.

The first pass left most of the hold buffers on scan inputs. With 14 gates in
a lane and 121 at the top, chains stitched by place alone stepped from one
gate's branch of the clock tree to another's on many links, across the skew
between the branches. We traced each flip-flop's scan input back through the
hold buffers to the chain's previous flip-flop, and each clock pin back to its
gate:

==========  ====================  ==================  ======================
level       chain links           links across gates  hold buffers on them
==========  ====================  ==================  ======================
lane        2,828                 546                 248 of 1,221
top         7,479                 3,419               621 of 826
==========  ====================  ==================  ======================

The stitch now takes one gate's flip-flops in serpentine order, then the next
gate's in the order of their first flip-flop's place. Links across gates fell
to 12 in a lane and 147 at the top, and the hold buffers to 716 and 324. The
lane's setup repair then added 291 buffers more than before (1,429 against
1,138), which it does from run to run as its choices shift.

Cells by level, synthesized and placed (the target check's counts; flip-flops,
inverters and buffers from ``final.v``, buffers with the clock tree's and the
hold buffers, inverters right behind a flip-flop in parentheses):

=====================  ===================  =====================  =========================
figure                 release 1.0.2 (r08)  recovered, first pass  recovered, stitch by gate
=====================  ===================  =====================  =========================
lane, synthesized      22,881               21,262                 21,262
lane, placed           25,707               24,066                 23,867
lane flip-flops        3,298                3,138                  3,138
lane inverters         5,134 (2,244)        4,342 (1,360)          4,381 (1,344)
lane buffers           2,281                2,462                  2,224
top, synthesized       34,976               26,314                 26,454
top, placed            47,590               31,215                 30,760
top flip-flops         7,671                7,671                  7,671
top inverters          7,697 (4,655)        4,239 (1,637)          4,345 (1,739)
top buffers            12,286               4,069                  3,466
block, placed          201,832              175,611                173,962
setup SS, lane / top   +23.9 / +41.6 ps     +19.8 / +20.5 ps       +23.5 / +29.1 ps
hold FF, lane / top    +12.2 / +9.3 ps      +9.5 / +5.1 ps         +7.2 / +5.5 ps
global route overflow  0 / 7 tracks         4 / 2 tracks           1 / 10 tracks
=====================  ===================  =====================  =========================

Release 1.0.2's slack figures are sign-off's; the others are the flow's last
report after its routed repair. The block's placed cells are 13.8% below
release 1.0.2, against the target of 15% (171,557). The top's global route ends
10 tracks over the capacity it holds back, against the target of zero, and the
top's hold margin of +5.5 ps is close to the +5 ps that the release asks for.

A CI run on a clean clone of commit 34d2460 with an empty home passed in 23
minutes and built both levels to the same figures.

Sign-off
--------

``signoff run signoff/lane.toml`` on the lane of the last column ended SIGNOFF
FAIL, with 25 checks passed and two failed::

    rtl     read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    record  power_mw 50.756, recorded as 52.283 (within 1.05)

Sign-off reads the RTL into gates for its rtl check, and the lane's parameter
banks are now arrays whose entries are written under clock gates of their own,
which that reading leaves as a memory it cannot map. Splitting each bank into
one variable a gate is the next change to the RTL. The record check compares
with release 1.0.2's figures, which this layout is meant to change (synthesized
cells 21,262 against 22,881, power 50.8 mW against 52.3 mW at TT). Every other
check passed, the bench, coverage, mutants (survivors 23, 104 and 105, listed in
run r17), equivalence, DRC, LVS and drop among them, with +28.7 ps of setup at
SS and +7.2 ps of hold at FF.

``signoff run signoff/aoa_estimator.toml`` on the top ended SIGNOFF FAIL, with
25 checks passed::

    equiv   6 of 7641 registers' next states are undecided: spare_u_order_test_0_1,
            spare_u_order_test_3_1, spare_u_order_test_5_1, spare_u_sequencer.u_config_0_1, ...
    rtl     read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    slack   hold/func/FF -0.001024 ns (at least 0), s_axis_tdata[20] to
            u_ingress.skid_data[20]$_DFFE_PP_/D; 23 of 16685 endpoints miss
    levels  lane build/signoff/lane/report.json says FAIL
    record  power_mw 311.27, recorded as 331.01 (within 6.62)

The rtl failure has the lane's cause, in the solver's, the angle update's and
the order test's banks. The hold misses are on ingress data inputs, whose paths
the flow read at +5.5 ps. Run r16 took the hold padding away at the top, and
on these port paths the flow's margin was 6.5 ps more than sign-off's, so the
padding comes back for paths from input ports in the next layout. The six
spare flops whose next states stay undecided sit in units whose spares now
hang on gated clock leaves; we have not yet looked at why the check cannot
decide them. The block's power at TT on the workload is 311.3 mW against
331.0 mW in release 1.0.2 (six lanes at 50.8 mW against 52.3 mW), +33.6 ps of
setup at SS.

Not run: the late changes on the new base, flat timing, the scan shift run,
idle power and the hand-off views.

r12: hand-off views checked against the signed-off block
========================================================

The hand-off views had only been checked for form: pins against the DEF,
arcs present, corners in order. Nothing compared the timing models or the SPEF
with the timing that signed off. We found two faults. The SPEF was the layout
tool's own grounded extraction, about 10% heavier than sign-off's, and each
corner's timing model was written with it, so the models carried wire delays
that sign-off never saw.

Since this run, each level's SPEF is a copy of sign-off's extraction, and the
models and mode constraints are written with the top's. ``make handoff`` and
``make handoff-eco`` then compare every arc of each model with the top timed
from sign-off's netlist and extraction, at the same corner, slew (40 ps) and
load (10 fF), and time the handed-off netlist, SPEF and SDC flat in both modes
at SS and FF. The tolerances and their reasons are in the integration notes
(Checking the timing models). The flow is that of commit 3b89406, on the base
layouts (r08) and the revision (r10). Sign-off's extraction and layout netlist
of the four levels came from ``signoff run CONFIG --only parasitics -j 3``, the
smallest group that writes both, into the folders that the Makefile names.

Parasitics
----------

==================  ====================  ====================  =======
level               layout extraction     sign-off extraction   ratio
==================  ====================  ====================  =======
top, base           71.61 pF              65.33 pF              1.096
lane, base          22.14 pF              20.06 pF              1.104
top, revision       75.60 pF              69.00 pF              1.096
lane, revision      22.45 pF              20.34 pF              1.104
==================  ====================  ====================  =======

Both extractions cover the same nets (48,951 at the base's top, 28,383 in the
base's lane). The check now reads every handed-off SPEF and passes only on a
ratio of 1.000 to sign-off's::

   SPEF aoa_estimator slow: 65.33 pF, sign-off 65.33 pF, ratio 1.000
   SPEF lane slow: 20.06 pF, sign-off 20.06 pF, ratio 1.000
   hand-off views: PASS (0 faults)

Flat timing of the base's handed-off netlist and SDC, with the old and with the
new SPEF of both levels (worst slack over the whole block, lanes included):

=========  ===============  ===============  ==============  ==============
session    setup, old SPEF  setup, new SPEF  hold, old SPEF  hold, new SPEF
=========  ===============  ===============  ==============  ==============
func, SS   +18.3 ps         +23.4 ps         +30.7 ps        +29.6 ps
func, FF   +194.7 ps        +195.2 ps        +10.2 ps        +9.3 ps
shift, SS  +268.0 ps        +276.1 ps        +30.7 ps        +29.6 ps
shift, FF  +540.7 ps        +544.7 ps        +10.2 ps        +9.3 ps
=========  ===============  ===============  ==============  ==============

With sign-off's SPEF the hand-off reads the slack that signed off (lane setup
+23.9 ps and top hold +9.3 ps in r08). The old SPEF gave 5.1 ps less setup at
SS and 0.9 ps more hold at FF, which was optimistic. Both columns use the SDC
files of the new views. Every loaded driver had parasitics
in every session (1,098 drivers without them drive nothing). The revision's
sessions read +24.5 and +29.6 ps at SS and +192.7 and +9.5 ps at FF in func.

Timing models
-------------

The old slow model, written with the layout extraction, against the top timed
with sign-off's. Each row is the arc of a group that used the largest share of
its tolerance. Beyond these, its result outputs were up to 8.4 ps late and the
setup of scan_en up to 32.6 ps long::

   group            clock     corner   worst difference  tolerance  arc
   clocks           core_clk  slow             +7.15 ps    0.10 ps  period core_clk -
   clocks           in_clk    slow             +7.59 ps    0.10 ps  period in_clk -
   config/sideband  core_clk  slow             +5.52 ps    0.10 ps  hold scan_in[13] fall
   config/sideband  in_clk    slow             -6.92 ps    0.10 ps  hold scan_en rise
   ingress          in_clk    slow             +1.82 ps    0.10 ps  hold s_axis_tdata[4] fall
   results          core_clk  slow             +0.97 ps    0.10 ps  hold m_axis_tready rise
   timing model slow: FAIL (617 faults)

The new models of both revisions pass at all three corners. The table gives,
for each port group and clock, the arc that used the largest share of its
tolerance (``config/sideband`` holds the resets and the scan ports).

========  ========  ===============  ========  =========================  ==========  =========
revision  corner    group            clock     arc                        difference  tolerance
========  ========  ===============  ========  =========================  ==========  =========
base      SS        ingress          in_clk    s_axis_tready, latest      +0.40 ps    1.31 ps
base      SS        results          core_clk  m_axis_tdata[21], latest   +0.93 ps    1.88 ps
base      SS        config/sideband  in_clk    core_rst_n, setup          -2.75 ps    4.10 ps
base      SS        config/sideband  core_clk  scan_in[5], setup          -3.64 ps    4.10 ps
base      SS        clocks           both      in_clk, least period       +0.02 ps    0.10 ps
base      TT        ingress          in_clk    s_axis_tready, latest      +0.35 ps    0.94 ps
base      TT        results          core_clk  m_axis_tdata[30], latest   +0.73 ps    1.42 ps
base      TT        config/sideband  in_clk    core_rst_n, setup          -2.76 ps    4.10 ps
base      TT        config/sideband  core_clk  scan_in[12], setup         -3.64 ps    4.10 ps
base      TT        clocks           both      latency, pulse width       +0.00 ps    0.10 ps
base      FF        ingress          in_clk    s_axis_tready, latest      +0.25 ps    0.75 ps
base      FF        results          core_clk  m_axis_tdata[40], latest   +0.59 ps    1.15 ps
base      FF        config/sideband  in_clk    core_rst_n, setup          -2.77 ps    4.10 ps
base      FF        config/sideband  core_clk  scan_in[5], setup          -3.64 ps    4.10 ps
base      FF        clocks           both      in_clk, pulse width        -0.01 ps    0.10 ps
revision  SS        ingress          in_clk    s_axis_tready, latest      +0.40 ps    1.31 ps
revision  SS        results          core_clk  m_axis_tready, setup       -2.21 ps    4.10 ps
revision  SS        config/sideband  in_clk    core_rst_n, setup          -2.75 ps    4.10 ps
revision  SS        config/sideband  core_clk  scan_in[5], setup          -3.64 ps    4.10 ps
revision  SS        clocks           both      in_clk, least period       +0.02 ps    0.10 ps
revision  TT        ingress          in_clk    s_axis_tready, latest      +0.35 ps    0.94 ps
revision  TT        results          core_clk  m_axis_tready, setup       -2.26 ps    4.10 ps
revision  TT        config/sideband  in_clk    core_rst_n, setup          -2.76 ps    4.10 ps
revision  TT        config/sideband  core_clk  scan_in[12], setup         -3.64 ps    4.10 ps
revision  TT        clocks           both      in_clk, pulse width        +0.01 ps    0.10 ps
revision  FF        ingress          in_clk    s_axis_tready, latest      +0.26 ps    0.75 ps
revision  FF        results          core_clk  m_axis_tready, setup       -2.34 ps    4.10 ps
revision  FF        config/sideband  in_clk    core_rst_n, setup          -2.78 ps    4.10 ps
revision  FF        config/sideband  core_clk  scan_in[5], setup          -3.65 ps    4.10 ps
revision  FF        clocks           both      in_clk, pulse width        -0.01 ps    0.10 ps
========  ========  ===============  ========  =========================  ==========  =========

Hold, clock latency, least periods and pulse widths agree to 0.02 ps or better
everywhere. The model's pulse widths are 8.5 to 20.7 ps above sign-off's own,
which credits the tree's common path, for example at SS on the base::

   pulse width of core_clk (high): model +13.72 ps over sign-off's
   pulse width of core_clk (low): model +20.61 ps over sign-off's
   pulse width of in_clk (high): model +18.59 ps over sign-off's
   pulse width of in_clk (low): model +19.95 ps over sign-off's

The setup of scan_in[1] to scan_in[12] is 3.6 ps low in the model at every
corner. To see where it comes from, we timed scan_in[5] and m_axis_tready at SS
with clock and data slews of 0, 40 and 160 ps each (values in ps, model against
timed top):

=============  ===========  ==========  ===============  ===============
port           clock slew   data slew   setup            hold
=============  ===========  ==========  ===============  ===============
scan_in[5]     0            0           -58.90, -58.90   153.23, 153.23
scan_in[5]     0            40          -51.77, -48.14   146.75, 146.75
scan_in[5]     0            160         -39.59, -34.83   135.69, 135.69
scan_in[5]     40           40          -58.14, -54.50   153.65, 153.65
m_axis_tready  0            40          -32.87, -31.06   224.85, 224.85
m_axis_tready  0            160         -19.56, -17.73   212.87, 212.87
=============  ===========  ==========  ===============  ===============

Hold agrees at every pair, and setup agrees at zero data slew. The model's
setup grows with the data slew by its hold term times 1.05/0.95 (7.13 against
6.48 ps on scan_in[5] at 40 ps), while the timed top's setup grows by 10.76 ps:
the late delay of the input buffer that scan_in[5] drives rose by 10.51 ps
between 0 and 40 ps, its early delay by 6.26 ps. The integration notes ask the
SoC for that margin.

The slow model was also read the way the SoC's timer will read it, as one cell
in a netlist of its own. The output pin's capacitance (3.244 fF) was counted
into the load, as the comparison assumes, and with an ideal clock the timer
took the latest latency (340.35 ps) off the clock-to-output, so m_axis_tvalid
arrived at 245.87 ps instead of 586.22 ps.

A clean ``make -f flow/flow.mk LEVEL=top handoff`` with ``-j3`` and two threads
a session took 35 s for the base and 34 s for the revision, once sign-off's
results were there.

Runs on bad inputs
------------------

The slow model against the fast corner's reference::

   python3 flow/compare_liberty.py build/handoff/base/aoa_estimator_slow.lib build/handoff/base/checks/reference_fast.tsv
   group            clock     corner   worst difference  tolerance  arc
   clocks           core_clk  fast           +361.66 ps    0.10 ps  period core_clk -
   clocks           in_clk    fast           +436.67 ps    0.10 ps  period in_clk -
   config/sideband  core_clk  fast            +90.37 ps    0.10 ps  hold scan_in[15] rise
   config/sideband  in_clk    fast            +47.22 ps    0.10 ps  hold scan_in[0] fall
   ingress          in_clk    fast            +35.30 ps    0.10 ps  hold s_axis_tdata[120] fall
   results          core_clk  fast            +90.10 ps    0.10 ps  hold m_axis_tready fall
   FAIL model at 0.63 V, reference at the fast corner
   FAIL hold m_axis_tready against core_clk (fall): model 226.82, timed top 136.72 ps (+90.10, tolerance 0.10), at u_formatter.skid_valid$_DFFE_PP_/D
   FAIL and 919 more
   timing model fast: FAIL (949 faults)
   exit 1

The whole target with the shift mode's constraints in place of the views'::

   make -f flow/flow.mk LEVEL=top THREADS=2 -j3 handoff HANDOFF_DIR=build/handoff/wrong_mode REFERENCE_SDC=constraints/shift.sdc
   hand-off views: PASS (0 faults)
   group            clock     corner   worst difference  tolerance  arc
   clocks           core_clk  slow            -21.01 ps    0.10 ps  latency_max core_clk rise
   clocks           in_clk    slow            -18.52 ps    0.10 ps  latency_max in_clk rise
   config/sideband  core_clk  slow            -14.90 ps    0.10 ps  hold scan_in[14] fall
   config/sideband  in_clk    slow            -11.60 ps    0.10 ps  hold scan_in[0] fall
   ingress          in_clk    slow            -28.52 ps    0.10 ps  hold s_axis_tdata[94] rise
   results          core_clk  slow            -13.70 ps    0.10 ps  hold m_axis_tready fall
   timing model slow: FAIL (941 faults)
   timing model typical: FAIL (938 faults)
   timing model fast: FAIL (930 faults)
   make: *** [flow/flow.mk:175: handoff] Error 1
   exit 2

In shift mode scan_en holds the clock gates open, so the tree's latency moves by
21 ps and every arc with it.

Unread and missing inputs::

   python3 flow/compare_liberty.py build/handoff/base/aoa_estimator_slow.lib build/handoff/bad/reference_cut.tsv
   FAIL cannot compare: build/handoff/bad/reference_cut.tsv: the last line is cut short
   exit 1

   python3 flow/compare_liberty.py build/handoff/bad/model_cut.lib build/handoff/base/checks/reference_slow.tsv
   FAIL cannot compare: build/handoff/bad/model_cut.lib: the file ends inside a statement
   exit 1

   python3 flow/compare_liberty.py build/handoff/bad/none.lib build/handoff/base/checks/reference_slow.tsv
   FAIL cannot compare: [Errno 2] No such file or directory: 'build/handoff/bad/none.lib'
   exit 1

Flat timing of the handed-off views with the lane's SPEF given as the top's. The
first try stopped on the report line of an input port, which the script did not
read as a driver. It now lists every loaded driver without parasitics::

   handoff func slow: 43910 drivers without parasitics, 42812 of them with loads, 311 in part
   drivers with loads and no parasitics: core_clk core_rst_n in_rst_n m_axis_tready {s_axis_tdata[0]} ...
   Error: handoff_timing.tcl, 94 hand-off timing fails in func at slow
   exit 2

What was not checked
--------------------

The comparison times the lanes by their own Liberty, as sign-off does at the
top, so a fault in the lane's views would be in the model and in the reference
alike. The lane's views are covered by the lane's own sign-off and by the flat
timing of the handed-off views, which times the lanes from their netlist and
SPEF. The flat timing runs at SS and FF only, not at TT. The sign-off results
that this run used are those of the parasitics group alone, and the release run
writes them with every check. The models were read at one slew and one load,
and the other points of the tables only at the few pairs named above.

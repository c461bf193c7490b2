r06: the top's power and drop, once the limits gave the memories to the lane
=============================================================================

Inputs: the r05 layouts of both levels (commit bdf81b0), unchanged, with the
corrected locked limits of commit 3abcf0a. In r05 the top's power check stopped
with "power.macro_mw: fakeram_256x64 must be a macro of the layout", and its drop
check and drop goal with it. That was listed as a fault of the command, but the
fault was in the limits: they gave a power for each memory, and the memories
stand inside the hardened lane, which counts at the top with the power of its own
run. The new limits drop ``power.macro_mw`` at the top, so both checks run.

Commands: ``signoff run signoff/aoa_estimator.toml --only power,ir -j 8`` (the
workload's load window, 14 min), the same with ``--only power -D
power_from=idle_start_ns -D power_to=idle_end_ns`` (its idle window, 6 min), and
``python3 flow/check_idle_power.py`` on those two reports and the lane's r05 load
and idle runs.

From the reports::

    PASS  power        4 of 4 items passed, 304 s
            note: each lane counts with the 52.24 mW of its own run
    PASS  ir           2 of 2 items passed, 525 s
            drop/VDD  1.2397 % (at most 2), 8.68 mV at u_lane2 (273.24, 200.148)
            drop/VSS  1.3856 % (at most 2), 9.7 mV at u_lane1 (164.808, 199.26)

    full load   126.255 mW of cells (top 17.485, lanes 6 x 18.128), 55963 ns window
    idle         11.792 mW of cells (top 10.845, lanes 6 x 0.158), 1999 ns window
    idle share     9.34 %  (limit 15 %)

.. csv-table::
   :header: figure, r05, r06

   top's power on the workload (TT), not measured, "330.9 mW (313.4 mW of it the six lanes)"
   top's own cells at full load, not measured, 17.49 mW
   top's own cells when idle, not measured, 10.85 mW
   IR drop to the lanes' pins VDD / VSS, "1.32% / 1.36% (flow's own run)", "1.24% / 1.39% (sign-off)"
   idle share of the block's cell power, "not measured (lanes alone 0.87%)", 9.34% against 15%

The flow's own drop run and sign-off's agree within 0.1 point, so the stand-in
was sound. The spine's cells draw 62% of their full-load power when idle. Only
the ingress, the reduction and the solver have clock gates at the top, so the
clock tree and the registers of the other units keep switching (clock power 2.63
mW idle against 4.33 mW at load, sequential 6.00 against 9.57 mW). Each lane sits
behind its own gate and draws under 1%. The whole block passes because the lanes
hold most of the cell power. The memories' power rests on their typical-only models and is an estimate.
The lane's power at the top is the figure of the lane's own run on the same
workload, which sign-off takes as given.

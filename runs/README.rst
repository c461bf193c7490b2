Runs
====

One line for each run that decided something; its record is beside this file.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the locked
uncertainty, ideal clocks, after the placement stage's repair. Hold, overflow and
DRC need the clock tree and routing, which no run has reached yet.

.. csv-table::
   :header: run, commit, stage, WNS core, TNS core, WNS in, hold, overflow, DRC, core um2, cells, decided

   r01, 147fa3d, placement, -61.0 ps, -45.1 ns, +191.8 ps, not run, not run, not run, "78,643", "161,039", which RTL paths to cut
   r02, 0b0b282, placement, +26.9 ps, 0, +200.7 ps, not run, not run, not run, "82,544", "175,807", placed timing met; base for the first full pass

r01: first synthesis and placement at full size
================================================

Inputs: the RTL of commit 147fa3d (six lanes, 36 macros, the first RTL on which
every testbench run passed) with the flow of commit 42ca299, 4 threads.
Command: ``make -f flow/flow.mk place BUILD_DIR=build/flow THREADS=4``.

Cells by unit
-------------

Counted by ``flow/count_cells.py`` on the synthesized netlist (scan flops not yet
swapped; registers are DFFHQN with an inverter behind most of them, because
synthesis keeps each register's polarity and the kit's scan flops have only QN).

.. csv-table::
   :header: unit, cells, flops, planned cells

   each lane (six), "19,317 to 20,107", "2,666", "9,500"
   u_solver, "12,978", "2,126", "9,000"
   u_angle_update, "12,430", "1,548", "2,500"
   u_reduction, "4,875", "1,009", "2,500"
   u_order_test, "3,487", "1,067", "1,500 (with the formatter)"
   u_formatter, "1,660", 458,
   u_ingress, "2,606", 647, "2,500"
   u_sequencer, "2,169", 559, "3,000"
   u_crossing, "1,633", 698, "1,000"
   top and resets, "1,821", 6, "1,000"
   total, "161,039", "24,115", "80,000"

The count is twice the planned 80,000 and above the roughly 110,000 cells that a
whole sign-off run can take in one level on this machine. It stays below the
locked ceiling of 160,000 in the sense of the size check (1.5 times that in the
synthesized netlist). LANES stays at 6 (DR-01). About 24,000 of the cells are the
inverters behind registers, and the lane's arithmetic (18 multipliers, two
CORDICs and the 40-bit accumulators) takes about 13,000 of each lane's cells.
The design is neither padded nor cut to reach the plan; the estimate in the plan
was low.

Placement
---------

The core came out at 319.7 x 246.0 um (1.3:1), with 25,369 um2 of cells and
19,944 um2 of macros, 57.6% utilization after repair. The floorplan check passed
with no failure: 24 calibration macros in facing pairs, pin channels blocked,
pins on their edges, and 16 chains (chain 0 on in_clk with 1,326 flops, chains 1
to 15 on core_clk with 1,519 or 1,520 flops).

Timing at placement, slow corner, ideal clocks, scan flops, 5% derates, after
repair::

    core_clk legalized WNS -187.9 ps, TNS -116663.3 ps, 2753 failing endpoints
    core_clk placement WNS -61.0 ps, TNS -45110.5 ps, 2011 failing endpoints
    in_clk   placement WNS 191.8 ps, TNS 0.0 ps, 0 failing endpoints

The target at this stage is about -42 ps on core_clk and -50 ps on in_clk.
in_clk meets it. core_clk misses by about 20 ps after repair, and by 146 ps
before it. The failing endpoints are, in order of their count: the lane
multiply-accumulate products (16 x 16 in one stage), the interpolation and
rotation stages of the lane formation, the lane and angle CORDIC stages (two or
more iterations a stage), the lanes' phase and kappa registers, the calibration
write data that fans out from the sequencer to all 24 macros, the first stages of
the float multiplier and adder in the solver, and the reduction's adder tree.

Fix that followed: these paths are cut in the RTL (record r02).

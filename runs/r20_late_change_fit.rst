r20: the late changes on the recovered base, fitted closer to their bound
==========================================================================

This run re-applies both late changes to the recovered base of run r19 (the
layouts of commit 3ae2c31, unchanged) and works on their cell counts. Every
figure is the change stage's own report (``build/*/eco*_cells.txt`` and
``*_corners.txt``); no sign-off run of a changed level was made. The base
levels, their sign-off and every figure of run r19 stay as they were.

Where the cells went in run r19
-------------------------------

ECO 1 added 607 cells at the top, 333 of them the solver's. A trace from each
bit of the solver's fetch register back to the registers showed that every
changed bit's cone held about 220 new cells, most of them shared: the netlist
change had rebuilt the microprogram table's decode. The patch rewrites only
two of the table's 1,020 words (1017 and 1018), but synthesis maps the whole
table anew, and the new decode's nets do not match the base's, so the netlist
change copies them. In each lane, ECO 2's 85 cells held 13 hold buffers that
the stage's repair put on base paths: it timed every net on estimates from the
placement, which put base paths up to 107 ps short, and its flavour swaps then
took hold from them.

Changes
-------

*The microprogram as an overlay (eco/eco1.patch).* The patched generator now
writes the table of the release before the residual check into a module of
its own, ``solver_program_base``, which synthesis keeps apart
(``keep_hierarchy``), and the words that the check writes anew override it in
``solver_program``. The function is that of the one table; the model's tests
on the patched tree pass (``test_rom_file_matches_generator`` reads the
generated file, and the program tests run on it), and ``make proofs`` passes
with it (its four must-fail variants fail).

*The lane's repair on the base's extraction (flow/eco.mk, flow/eco_change.tcl).*
``ECO_REPAIR_PARASITICS`` picks the parasitics of the repair on the unrouted
change: ``extracted`` keeps the base's extraction on the nets that the change
left alone, and the timer estimates the nets whose pins changed;
``placement`` estimates every net, as before. The lane takes ``extracted``,
the top ``placement`` (see the tries below).

Results
-------

==================  =============  ==============  =============  ==============
level               r19 cells      r20 cells       setup at SS    hold at FF
==================  =============  ==============  =============  ==============
ECO 1 top           683            476             +30.8 ps       +4.8 ps
ECO 2 lane          85             69              +30.0 ps       +7.6 ps
ECO 2 top           304            265             -51.5 ps       +5.0 ps
ECO 2, all levels   6 x 85 + 304   6 x 69 + 265    ..             ..
==================  =============  ==============  =============  ==============

ECO 1 at 476 is 397 added cells, 18 spare flops renamed and 61 moved (52 of
them grown by the repair). The solver's share fell from 333 to 152, of which
104 are cells of the kept table that the change still copies for four bits of
the fetch register (0, 3, 16 and 18): in the base's netlist those bits' decode
is merged with the fetch register's load, so no base net holds the old word's
bit for the overlay to build on. The rest of the change is its own logic: 79
cells in the order test (the candidate words' half-step multiplexers and
read), 50 in the angle update, 15 in the sequencer, and 101 cells of the
layout tool's own naming, 74 of them single inverters that give base nets the
polarity that the new netlist reads, and 12 ties.

The lane's repair on the base's extraction starts at -95.1 ps (the new clock
gate enable), where the estimates gave -106.9 ps, resizes 10 cells (83 before)
and adds 1 hold buffer (13 before). After routing the lane ends at +0.8 ps and
the last flavour swaps take it to +30.0 ps. The lane's 69 are 57 added cells,
9 spare flops renamed and 3 moved.

At the ECO 2 top the netlist change still copies 92 cells of the kept table
and ends 51.5 ps short at SS on the fetch register's paths from the program
counter. ECO 2 does not change the table, but its synthesis maps the kept
module again, with the times of the whole design around it, and the netlist
change could not prove 4 of its nets equal to ECO 1's.

Tries that did not serve
------------------------

- *The fetch register's load inside the kept module* (the table's word while a
  word issues, else the held word): 436 cells, but the copied cells chained
  with the base's on the program counter's paths, and the stage ended 119.6 ps
  short at SS.
- *The table and the load in two kept modules*: 476 cells (433 before the
  repair), +30.5 ps; the change copied 140 cells of the table.
- *The top's repair on the base's extraction*: the nets that ECO 1 rewired read
  4.78 ns short before the repair and 368 ps after it, so the top keeps the
  estimates.
- *ECO 2's top with ECO 1's times at the kept module's ports*
  (``synthesize -borders``): synthesis ignores them, since a module kept by its
  attribute is built in place (FLOW-113). The script's change was taken back.
- *The lane's synthesis*: 71 of its 79 operators follow the base's choices. By
  taking parts of the patch back one at a time in scratch synthesis runs, the
  8 others follow the base again only when the excluded channel no longer
  reaches the MAC's valid and its first and last channel together, so they are
  the change's own; the CORDIC stage that the netlist change copies (about 25
  cells a lane) rests on them. A synthesis-only false path on the lane's new
  output multiplexer met the clock in synthesis and left the 71.

Left open
---------

ECO 1 (476) and ECO 2 counted over all its levels (679) stay over 400, and the
ECO 2 top misses setup, so the changed levels' sign-off runs and the release
run were not made; the rows stay in ``signoff/pending`` with these figures.

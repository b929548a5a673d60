==========================================
021: the slew of the net that feeds a leaf
==========================================

Run 020's candidate passed the whole sign-off, but the project's clock-tree slew check failed on it: at the slow corner, in both modes, the two pins of the net between a merge entry's clock-gate inverter (``clkbuf_0_u_merge_buf_g_entry_15__u_entry__0010_``) and its leaf read 150.8 ps against the 150 ps limit. This run mends the tree step and lays the block out again. The netlist (r6), outline, pins, pin order, approved cells and goals stay as they were. All runs are of 2026-12-27, in build/flow/main of the main checkout at the flow's 5 threads.

Cause and mend
==============

The tree step's leaf step (``flow/post_cts.tcl``; specification, section Clock tree) resizes the leaves whose registers arrive furthest from the median. It judged each size by the summed miss of the leaves on the same driver and by the slew at the leaves' own loads, within the 0.100 ns slew target of the estimate. Behind a clock gate, the net that feeds a leaf is driven by the gate's size-2 output stage, and the step took the leaves behind entries 13, 14 and 15 from ``sg13g2_inv_2`` to ``sg13g2_inv_16``, each a larger load on that net. The step now also reads the slew at the loads of each net that feeds a leaf of the group: a size is taken only if that net stays within the slew target, or no worse than before where it was already over it. A delay buffer ahead of an early leaf is judged the same way on the net it is put into.

On the same netlist and placement, the three leaves now stop at ``sg13g2_inv_8``. The step resized 12 leaves and put 5 delay buffers ahead of early ones (12 and 3 in run 020), and took the spread of the estimate from 0.307 to 0.231 ns (0.223 ns in run 020).

Before the mend, run 020's candidate (``make check-clock-tree``, run 020's own checks): 150.8 ps at slow, 124.3 ps at typical, 108.8 ps at fast, at ``clkbuf_leaf_0_u_merge_buf_g_entry_15__u_entry__0010_/A``. After, on the new layout (``make check-clock-tree`` before the whole sign-off, and again in the own checks): every session passes, worst 145.2 ps at slow, 119.9 ps at typical and 104.1 ps at fast, all at ``clkbuf_5_0_0_clk/A`` on the tree's upper levels, over 40,947 pins.

The new layout
==============

Only the tree step and what follows it were run again (``make flow``: the inputs of the tree stage changed). Sign-off's slack check (``signoff run signoff/sla.toml --only slack``, build/signoff/slack21) read setup +0.447 ns, hold +0.059 ns, and over the register clock pins of ``clk`` at slow in functional timing a spread of 0.234 ns and a mean arrival of 2.168 ns (run 020's candidate: 0.236 and 2.168 ns). The routed netlist is proved equal to synthesis's netlist (EQUIVALENT), whose netlist is unchanged from run 020.

Candidate
=========

This layout was the candidate until run 022; the flow of commit 40a9d75 makes it at 5 threads (kept in build/flow/main_021 of the main checkout). The whole sign-off with ``--record`` (build/signoff/record21, 2026-12-27 14:58 to 17:02 UTC, DRC with the kit's extra rules 6,050 s) ended:

::

   PASS  drc          3 of 3 items passed, 6050 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS sla: 31 passed; not applicable: levels, faults, record

The own checks (``make own-checks-log CLOCK_TREE_JOBS=1``, build/checks/own_checks.log, beside the sign-off's DRC) exit 2 on one check. The clock-tree slew check passes at every corner and mode (above). The timing model at slow misses its bound on one port: ``bus_req_cmd[33]`` hold reads 2.7025 ns on the model against 2.7142 ns in the flat block, 11.8 ps pessimistic against the 10 ps bound; the typical and fast models are within 6.5 and 4.2 ps, on the same port. The reset-crossing listing, LEF pins, scan shift, four-state runs, audits, flow and floorplan checks pass, and each bad-input run fails as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - candidate, run 021
     - candidate, run 020
   * - setup, hold (sign-off)
     - +0.39 ns, 0
     - +0.447, +0.059 ns
     - +0.457, +0.051 ns
   * - clock insertion, skew, port skew (sign-off)
     - 2.2, 0.25, 0.5 ns
     - 2.168, 0.234, 0.100 ns
     - 2.168, 0.236, 0.106 ns
   * - slew at every tree pin (own check)
     - 150 ps
     - 145.2 ps
     - **150.8** ps
   * - cell area, wire (sign-off)
     - 2.85 mm2, 13.5 m
     - **2.874** mm2, **13.92 m**
     - **2.876** mm2, **13.94 m**
   * - power at the workload, IR drop
     - 238 mW, 3%
     - 222.8 mW, 0.13%
     - 223.9 mW, 0.15%
   * - synthesized cells, logic cells, utilization
     - 220,000; 61%
     - 100,716; 84,181; 63.2%
     - 100,716; 84,181; 63.3%
   * - repair and port cells, tree cells (picture legend)
     - 16,000; 9,185
     - **23,244**; 6,375
     - **22,464**; 6,373
   * - coverage, mutants
     - 90%; 85% and 70%
     - 99.7% / 99.3%; 96.7% / 100%
     - 99.7% / 99.3%; 96.7% / 100%
   * - timing models against the block (own check)
     - 10 ps
     - **11.8** / 6.5 / 4.2 ps
     - 7.5 / 4.4 / 3.5 ps

The timing models of views/1.3 are written from this layout, one corner a session, as before.

The slow model's miss
=====================

The path runs over two long wires. ``bus_req_cmd[33]`` enters ``input3721`` (``sg13g2_buf_4``), which drives 0.59 pF to the repair's rebuilt gates ``remap118975`` to ``remap118978``; the last, an ``sg13g2_inv_4``, drives 0.62 pF of wire to a single load, ``u_ingress.accepted_op[10]``, whose D pin sees a slew of 1.61 ns at slow. The model's hold table for this pin lies 12 ps above the flat block's at its own index points, so the table's reading between points is not the cause. The sign-off's timer and the open timer (``sta``) read the same constraint within 0.3 ps on the same netlist and parasitics. The layout tool, which writes the models, reads 8.2 ps less delay on the last wire alone (0.7160 against 0.7242 ns) and about 10 ps less constraint. The model therefore carries the layout tool's wire delays on this wire, and the check's reference carries the sign-off timer's. In this layout 2,093 data input pins see more than 1 ns of slew at slow, and the worst 2.13 ns (``g_core[0].u_core_port._2426_/A0``); sign-off's electrical check passes them against the library's limits.

The flow's correlation on run 017's candidate had found the same kind of path: two bus command inputs into ``u_ingress.accepted_op`` read 36.5 and 50.3 ps more slack in the flow than at sign-off (make measure-correlation, run 017).

A model written by the open timer from the same netlist and parasitics was tried, outside the flow: it gave each input pin its wire's capacitance, and all 2,236 compared slacks fell outside the bound, by up to 1.36 ns (``bus_req_ready`` hold) and by about 0.25 ns at the bus command inputs' holds, so it was not taken, and the cause was not looked into.

Measurement
===========

``make measure`` on this layout (build/measure/run021, 297 s) counted 14,369 buffers and delay cells outside the clock trees, 6,375 tree cells and 1,161 hold cells, a utilization of 63.24% and 13.92 m of wire, and power at the workload of 223.2 mW against sign-off's 222.8 mW. Of 1,096 hold chains, 23 insert more than 1 ns at slow, all from the register port into ``u_regs``: 3 are needed at sign-off (hold from ``reg_clk`` to ``clk`` in shift, -0.09 and -0.00 ns without their cells), and 20 meet hold without their cells in every mode, by 0.00 to 0.03 ns in shift, under the flow's 0.05 ns hold margin.

``make measure-correlation`` stopped at its own first test: its reading with sign-off's parasitics and constraints in the open timer (V4) gave a worst functional setup slack of 0.4468 ns against sign-off's 0.4465 ns, where the two must agree exactly, the same 0.3 ps that the two timers differ by on the hold path above. With the views' netlist in place of the flow's it read the same. The flow's correlation with sign-off is therefore not measured on this layout.

Not run, or not done
====================

* The slow timing model misses its 10 ps bound by 1.8 ps on one input hold (above), so the candidate does not pass the own checks and does not close the issue. Mending it needs a layout in which such wires are not driven this slowly, or a model writer whose wire delays follow the sign-off timer's, and then a whole sign-off again. Run 022 gives the flow a data-slew limit for it.
* No ``--release`` run and no ``make release-1.3``: the candidate misses the round's cell-area, wire and repair-cell targets (signoff/pending), and the check above.
* The flow's correlation with sign-off is not measured (above).
* The other open points of run 020 stay as they were: the six-period bound of the line reads is argued and simulated, not proved; the one-step equivalence to the RTL was not tried again; the retry-rate run does not check core 3's one 5-clock gap at 10 entries; mutant 17 survives.

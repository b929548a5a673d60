==========================================================
009 Fixed outline, clock slew at every pin, inputs at pins
==========================================================

The floorplan now takes the frozen die and core as coordinates, and the 150 ps clock-path limit moved from the tree hooks into the constraints. Two new own checks then failed on the layout. The clock-tree check (``make check-clock-tree``) reads the slew at every pin of both trees, and it found pins over the limit at the slow corner. The view check (``make check-liberty-views``) found the timing model up to 47 ps away from the flat block at long input wires. Both were mended in the layout, and neither limit nor bound was changed.

All runs below are full flows to GDS from the same synthesized netlist (``make pnr-final``, 8 to 10 threads), each followed by ``make views`` and the checks on its views. Slews are at slow_1p08V_125C in func, which gave the same figures as shift.

Clock slew
==========

The tree builder aims only its leaves at the limit (115.5 ps at the registers for a 150 ps limit). Two kinds of net were left slow at the slow corner.

* The clock pin. The root inverter of the ``clk`` tree (sg13g2_inv_8, about 90 um from the pin) loaded the pin's sg13g2_buf_2 driver to 182 ps.
* The first stage behind a merge-entry clock gate and the wire after it. The gate (sg13g2_slgcp_1) drives one sg13g2_inv_2, which drove up to 270 um of wire to the next stage (162 ps).

A first layout of the frozen outline (run b) still met the limit by 1.5 ps in the run 007 layout (run a), so the margin had been a matter of chance. We added a clock slew repair to the clock-tree stage, ahead of timing repair. Each tree net whose loads exceed a target in the placement estimate gets its driver one size up. A clock gate's output stage is held at size 2, because the gate can't drive more, and gets an sg13g2_buf_8 after it instead. Each clock pin gets an sg13g2_buf_8 beside it, and a largest-size driver whose far loads are still slow gets a buffer halfway to each of them.

The SPEF of the hand-off views had nominal parasitics at every corner. The views now carry the nominal capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, which is how timing sign-off sets maximum and minimum RC. The clock check reads these, so run e and later runs are judged at maximum RC.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst slew, slow (ns)
     - pins over 150 ps
     - clk latency, mean at slow (ns)
     - note
   * - a
     - layout of run 007, nominal RC
     - 0.1485
     - 0
     - 2.576
     - signed off in run 007
   * - b
     - fixed outline, limit in the constraints, nominal RC
     - 0.1822 (``clk`` pin)
     - 79
     -
     - sign-off's slack check: setup +0.267, hold +0.080 ns
   * - c
     - repair to 120 ps, gated stages sized up
     - 0.2096 (gate output)
     - 6
     -
     - the larger stages overloaded the clock gates
   * - d
     - gated stages held small with a buffer after, clock pins buffered, maximum RC
     - 0.1857 (gate clock pin)
     - 31
     -
     - one leaf net from an sg13g2_buf_16 spans three merge entries
   * - e
     - tree built to 110 ps, repair to 100 ps
     - 0.1272
     - 0
     - 3.426
     - the tree got 0.85 ns deeper, and the flow's paths from ``scan_in[7]`` and ``rst_n`` into ``reg_clk`` flops missed by 0.13 ns
   * - f
     - tree built to 130 ps, halfway buffers, inputs at pins
     - 0.1306
     - 0
     - 3.427
     - insertion delay still 0.85 ns over run a
   * - g
     - tree built to 150 ps, repair to 100 ps, halfway buffers, inputs at pins
     - 0.1344
     - 0
     - 2.914
     - sign-off's slack check missed setup by 0.043 ns at one tag-pipeline endpoint
   * - h
     - as g, timing repair with a 0.25 ns setup margin
     - 0.1396
     - 0
     - 3.019
     - sign-off's slack check: setup +0.071, hold +0.048 ns; the first clean-checkout sign-off then failed electrical (below)
   * - i
     - as h, outputs' drivers at pins too, design repair after each move with 20% margin (final)
     - 0.1259
     - 0
     - 3.044
     - sign-off's slack and electrical checks: setup +0.012, hold +0.079 ns, electrical pass

Building the whole tree to a tighter slew (run f) met the limit, but it added 0.85 ns of insertion delay, which the chip would have to supply and which the input paths from ``clk`` ports into ``reg_clk`` flops can't afford. The repair after the tree (runs g and h) adds 0.3 to 0.45 ns. It also spreads the arrivals, since the buffers sit on some branches only (skew over all ``clk`` flops 0.56 ns in run h against 0.22 ns in run a), and the timing repair that follows takes that into account. Setup margin fell from +0.240 ns (run 007) to +0.071 ns in run h and +0.012 ns in run i. The worst paths moved from the tag pipelines to the core ports and ``scan_in[7]``, whose budget counts from the ``clk`` insertion delay while its capture flop is on ``reg_clk`` (run 008). A smaller tree repair, which spends less insertion delay, is the first thing to try for margin.

Inputs at their pins
====================

The flow's port buffers were placed toward their loads, up to 1.2 mm from the pin (``core1_lk_addr[5]``, 0.30 pF and about 800 ohm on the port net). A timing model can carry that net only as a lumped pin load, so the model and the flat block differed by up to 47 ps at the slow corner on 431 of 2,234 slacks. The clock-tree stage now moves each input's single buffer or inverter beside its pin, before timing repair and again after it, and repair then drives the wire from the buffer. The remaining differences come from table interpolation.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - largest difference, slow / typ / fast (ps)
     - over the 10 ps bound
   * - b
     - buffers where placement put them
     - 47.2 / 45.2 / 45.5
     - 431 / 415 / 383
   * - d, inputs moved
     - input buffers moved to their pins
     - 12.4 / 8.8 / 7.6
     - 4 / 0 / 0 (repair had replaced four of them by inverters, which were not moved)
   * - f
     - buffers and inverters moved
     - 9.0 / 3.5 / 2.0
     - 0
   * - g
     - as f
     - 6.5 / 3.1 / 2.0
     - 0
   * - h
     - as f
     - 10.8 / 4.3 / 2.5
     - 1 / 0 / 0, ``scan_out[1]`` setup, model pessimistic
   * - i (final)
     - outputs' own drivers moved to their pins as well
     - 10.0 / 4.0 / 2.3
     - 0

In run h ``scan_out[1]`` was driven by an sg13g2_inv_4 that repair had placed 234 um from its north pin, and the model lumps that wire into its clock-to-output table (0.040 pF at the pin). Run i moves each output's own driver beside its pin too. The largest difference left (10.0 ps on ``scan_out[4]`` at the slow corner) sits on the bound.

Electrical limits after the move
================================

The first clean-checkout ``make signoff``, on the layout of run h, failed sign-off's electrical check at the slow corner, and it was stopped after 27 minutes:

::

   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst input3460/X 694.9 fF (at most 600), input3475/X 663.3 fF (at most 600)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ingress._07944_/A1 2.543 ns (at most 2.507), u_ingress._07945_/A1 2.533 ns (at most 2.507)

Moving the input buffers to their pins left them driving the whole wire to their loads, and the second move, after timing repair, put an inverter that repair had placed halfway back at the pin, 3 mm from the ingress command register that it drives. The flow's design repair after global routing had seen these nets inside the limits, by its estimate. Design repair now runs after each move, and every design repair keeps 20% from the capacitance and slew limits (run i). The other checks of that stopped run that had finished passed: lock, rebuilt, design, size, placement, structure, antenna, grid, gatesim, parasitics, corners, slack, coverage, mutants and power.

What was not checked
====================

* The clock-tree check and the view checks read the views' own extraction, not sign-off's. Sign-off measures the clock slew only at register clock pins at the typical corner.
* Run letters name flows made in work trees while the settings changed; their build folders were not kept. The layout that is signed off is the one that ``make signoff`` builds from the commit named in the README.

=========================================
017 Release 1.3: repair cells at their causes
=========================================

Release 1.2 (commit a55e3ad) carries 28,161 repair and port cells against the target of 16,000: 16,662 buffers and delay cells and 11,499 inverters that repair inserted, on 84,497 logic cells, with 10,993 gates that setup repair rebuilt. Its cell area is 2.902 mm2 and its routed wire 15.37 m. Run 015's attempt i had shown that without rebuilt logic the placed netlist misses the clock by 1.19 ns at global routing. This run first measures where the repair cells come from, on release 1.2's own synthesis and layout, and then acts on the causes in the flow. The function, ports, pins, pin order, outline, the locked testbench and goals stay as they were, and so do the RTL and the synthesis. All runs are of 2026-12-26, in build/flow/NAME of the main checkout at 4 threads unless given; the release layout is built at the flow's 5 threads in build/flow/main.

Measurement on release 1.2
==========================

Two measurements were added as make targets, each with a fault target that sees it fail on bad inputs. ``make measure-gap`` (133 s) times each path class of the worst-path table (run 008) at slow in func in synthesis's own timer (synthesis is repeated and checked equal to build/synth), on the placement before and after design repair, each again on the same pins without wires, and on the final layout with its SPEF. It then books every repair cell to the class of the worst setup path through its output pin. ``make measure-nets`` (36 s) traces each fanout buffer to the net it splits, each slew buffer to where its net runs between the unit regions, and each hold cell to the kind of path it pads, timed at fast in every mode without the padding.

Gap by path class
-----------------

Setup slack in ns. Placement is the stage after design repair and before any setup repair (3_4). The gap is synthesis minus placement, split into wire (the layout's loss to wires less synthesis's) and logic (the rest).

.. list-table::
   :header-rows: 1

   * - class
     - synthesis
     - placement
     - final
     - gap, wire / logic
     - rebuilt gates
     - repair inverters
   * - bank to merge buffer
     - +0.459
     - -4.527
     - +0.915
     - 4.99, 6.19 / -1.20
     - 5,821
     - 4,078
   * - ingress fanout
     - -0.476
     - -4.863
     - +0.683
     - 4.39, 4.51 / -0.12
     - 1,439
     - 1,617
   * - SRAM address, data and enables
     - +1.142
     - -2.366
     - +1.191
     - 3.51, 4.60 / -1.09
     - 104
     - 328
   * - tag update and decision
     - +0.006
     - -2.817
     - +1.097
     - 2.82, 4.43 / -1.61
     - 267
     - 298
   * - merge-buffer entry state to core ports
     - -0.197
     - -1.543
     - +1.168
     - 1.35, 1.56 / -0.22
     - 136
     - 82
   * - tag compare and bypass
     - -0.145
     - -1.162
     - +1.009
     - 1.02, 1.52 / -0.51
     - 41
     - 108
   * - core port beat and check byte
     - -0.245
     - -1.249
     - +1.170
     - 1.00, 1.83 / -0.82
     - 181
     - 317
   * - scheduler to core ports (no class)
     -
     -
     -
     -
     - 1,675
     - 1,281
   * - tag pipeline to core ports (no class)
     -
     -
     -
     -
     - 668
     - 1,045
   * - all classes
     -
     -
     -
     -
     - 10,993
     - 11,499

The gap is wire. In every class whose gap exceeds 1 ns, 90% or more of it is wire, and without wires the placed paths are as fast as synthesis's or faster. No net on these paths has more than 8 loads: the loss is length. The worst paths of the two largest classes run over 4.7 to 15.9 mm of nets, between start and end points 0.5 to 3.1 mm apart, from the tag pipelines' decision registers and the ingress's decide pointers to the 40 merge entries and the core ports on the east edge. Synthesis charges them 2.0 to 2.7 ns of wire, the placement 3.8 to 8.3 ns after design repair. By start register, the tag pipelines' ``dec_msg_valid`` and ``dec_victim_line`` account for 8,233 of the 22,492 rebuilt gates and repair inverters, the scheduler's ``read_select`` 2,952 and the ingress's ``decide_pointer`` 2,946.

The rebuilt gates are counted once by one rule: every cell that is not a buffer, inverter or delay cell and whose name setup repair gave it (rebuffer, split, remap, gain). Release 1.2 has 10,993 of them, all named remap, which the picture's legend gives. Run 015's record quoted 10,832, the count that the wire measurement voted into a unit (10,993 and the chain 7 lockup flop, less 162 left between units).

What synthesis assumes
----------------------

Read from synthesis's own reports of release 1.2's netlist (build/synth/estimate.txt and synth.log): wire by fanout alone, 2.42 fF a sink and 0.17 fF/um with 0.515 ohm/um taken from the technology LEF; no floorplan or placement; a clock tree of 616 ps latency and no skew; the default effort; an aim of the whole period (``period 7.812, of which the aim leaves 0.000 unused``). It relaxed no clock. It misses the period by its own estimate by 0.51 ns (latest path from ``reg_rst_n``) and its report's worst path by 0.48 ns, the direct load from an ingress decide pointer to a core port's check byte.

Repair buffers by net class
---------------------------

Fanout buffers by the net they split; the minimum is what a fanout-8 tree needs, the sum over nets of ceil((n - 8) / 7).

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - sinks
     - fanout buffers
     - all repair cells in the trees
     - minimum
   * - ``scan_en``
     - 1
     - 25,646
     - 1,155
     - 5,288
     - 3,663
   * - ingress staging data to both banks and 40 entries
     - 287
     - 11,800
     - 978
     - 3,181
     - 1,551
   * - entry selects and read lines
     - 71
     - 13,502
     - 1,360
     - 2,723
     - 1,852
   * - entry line query
     - 34
     - 1,394
     - 153
     - 305
     - 170
   * - resets
     - 2
     - 1,593
     - 103
     - 400
     - 226
   * - clock-gate enables
     - 15
     - 520
     - 55
     - 101
     - 63
   * - ``test_mode``
     - 1
     - 7
     - 6
     - 15
     - 0
   * - the rest
     - 757
     - 22,740
     - 1,824
     - 5,801
     - 2,581
   * - all
     - 1,168
     - 77,202
     - 5,634
     - 17,814
     - 10,106

Of the 3,730 slew buffers, 2,706 hung straight on the ``scan_en`` port net (25,646 pins, 107 pF), 399 on nets between units (median 3.7 mm, ingress to merge buffer the largest pair), 359 on other port nets and 252 on SRAM pins, all placed far from their macros. Of the 1,645 hold cells, 841 padded scan hops, 591 ports, 149 SRAM inputs and 63 the ``reg_clk`` to ``clk`` paths of shift. Without their padding, 97% of the 1,398 padded chains met hold at sign-off in every mode, and all 693 scan hops did (least +0.064 ns); 634 of the scan-hop cells came from the repair on the routed layout. The fanout limit of 8 alone asks for 10,106 buffers on these nets, so the target of 16,000 leaves about 5,000 for setup, hold, slew and ports.

Synthesis tries
===============

The gap is wire that synthesis does not see, so synthesis's own means of seeing the layout were tried first, each netlist laid out with the flow of attempt a (below) and judged at placement (the stage after design repair, timed at slow with the flow's wire values): the setup endpoints under the target of 0.39 ns, the worst slack and the summed shortfall under the target.

.. list-table::
   :header-rows: 1

   * - synthesis
     - area (mm2, with the SRAMs)
     - endpoints
     - worst (ns)
     - shortfall (ns)
     - kept
   * - release 1.2's (attempt a)
     - 4.0775
     - 6,489
     - -4.36
     - 11,151
     - yes
   * - S1: floorplan DEF read, registers drawn to the unit regions
     - 4.0765
     - 6,049
     - -5.13
     - 13,736
     - no
   * - S2: release 1.2's placed DEF read as placement, registers at their places (10,485 of 25,645 found, since repeated modules are built once)
     - 4.0765
     - 6,227
     - -6.07
     - 14,101
     - no
   * - S3: high effort
     - 4.0708
     - 8,178
     - -5.71
     - 12,543
     - no
   * - S4: wire load per sink and per um doubled
     - 4.0894
     - 6,723
     - -6.11
     - 19,421
     - no
   * - S5: flat, no hierarchy kept, with the floorplan DEF
     - 3.9774
     - global routing failed: 23.4 m of wire, 16% of the die over capacity
     -
     -
     - no

S1 and S3 were also routed (attempts c and d). Synthesis stays as in release 1.2, and its netlist is byte-equal to it.

Layout attempts
===============

Each attempt ran this checkout's flow from release 1.2's netlist unless given, with the changes of the attempt it names. Repair and port cells are ``make measure-buffers``'s buffers and delay cells outside the clock trees plus the repair inverters; area is the standard-cell area without fill from the flow's final report; setup is the flow's final report at slow, and for f and g sign-off's (``signoff run signoff/sla.toml --only parasitics,slack,clocks,electrical,power``).

.. list-table::
   :header-rows: 1
   :widths: 5 45 40 10

   * - attempt
     - change and the cause it acts on
     - result
     - kept
   * - a
     - ``scan_en`` tree built by place after global placement (5,288 repair cells in release 1.2's, 2,706 of them slew buffers on the port net); hold repair margin 0.05 ns, with 0.1 ns kept at the SRAM inputs through the hold uncertainty at their clock pins (97% of release 1.2's padded chains met hold without their cells).
     - 27,023 repair and port cells (15,095 and 11,928), 879 hold cells against 1,954, 2.891 mm2, wire 15.43 m. Setup +0.36 ns: an SRAM read path whose macro kept 0.17 ns of its 0.5 ns lead after routing.
     - yes
   * - b
     - a with three region changes of design review C6: the ingress box ends at the top of the center band, the core ports' line stores join the scheduler's box with the gates that alone feed them, and the core-side registers join the register interface's box, which reaches into core 0's band.
     - 24,116 (14,221 and 9,895), 2.866 mm2, rebuilt gates 6,938 against 10,516 in a, but wire 15.85 m. Setup +0.21 ns, again an SRAM read path (lead 0.17 ns).
     - in f
   * - c
     - a with synthesis S1.
     - 29,915, 2.942 mm2, wire 15.72 m.
     - no
   * - d
     - a with synthesis S3.
     - 26,223, 2.867 mm2, wire 15.53 m, setup +0.38 ns (SRAM read).
     - no
   * - e
     - b with synthesis S3, and the SRAM tap check repeated until no tap moves.
     - 26,333, 2.882 mm2, wire 15.38 m, setup +0.31 ns (SRAM read, lead 0.14 ns after routing where the tree step had left 0.33 ns).
     - no
   * - f
     - b with the SRAM lead aimed at 0.7 ns, the tap check repeated, and inverter pairs of the tree-stage repair made single buffers (599 pairs).
     - 24,100 (13,518 and 10,582), 2.870 mm2, wire 15.96 m. Sign-off: setup +0.504 ns, hold +0.068 ns, power 226.61 mW, clocks and electrical passed.
     - in g
   * - g
     - f without unit regions, since measure-wire booked f's extra wire to the top-level logic that joins both banks to the merge buffer, which the regions had voted into one box.
     - 24,164 (14,921 and 9,243), 2.865 mm2, wire 14.03 m. Sign-off: setup +0.434 ns, hold +0.058 ns, power 220.1 mW, clocks and electrical passed.
     - yes
   * - (stopped)
     - Regions for the edge units only (ingress, core ports, register interface).
     - Stopped at placement: the vote that puts cells of no unit into the box of most of their neighbours put the units without a box into the edge boxes (44,933 cells in core port 3's 0.21 mm2).
     - no

=============================================
017 Release 1.3: repair cells at their causes
=============================================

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
   * - h
     - g with setup repair that removes no buffers (``SKIP_BUFFER_REMOVAL``), since the tree-stage repair removed 13,831 buffers in attempt e and design repair then built 2,069 fanout buffers again at global routing.
     - 20,793 (18,939 and 1,854), but setup -0.03 ns in the flow, 2.913 mm2 and 17.02 m of wire: kept from rebuilding the trees of the long nets, the repair stacked 5,191 setup buffers on them. Not signed off.
     - no
   * - i
     - g with the recovery of area and power after the global-route repair (``RECOVER_POWER``, then ``repair_timing -recover_power 100`` with the setup target as its margin), against the cell-area target.
     - The flow's own step stopped on a power report that needs a named scene with two modes loaded; the command in a hook changed no cell (area +0.0%). Not routed.
     - no
   * - j
     - g with the SRAM lead aimed at 0.6 ns, against the tap wire that the 0.7 ns lead stretched (clock-tree slew 207.8 ps).
     - 24,044 (14,264 and 9,780), 2.869 mm2, wire 13.90 m, flow setup +0.44 ns. ``make check-clock-tree`` on its views: the tap wires within the limit, but two ingress clock gates' clock pins at 180.9 ps at slow (143.1 ps at typical), the second cause of attempt g's miss. Not signed off; it misses the same two release targets.
     - no
   * - (stopped)
     - Regions for the edge units only (ingress, core ports, register interface).
     - Stopped at placement: the vote that puts cells of no unit into the box of most of their neighbours put the units without a box into the edge boxes (44,933 cells in core port 3's 0.21 mm2).
     - no

Release 1.3 candidate: attempt g
================================

Attempt g is the candidate for release 1.3: this checkout's flow (build/flow/main, 5 threads, from the committed files) rebuilt it with a DEF byte-equal to the attempt's own run at 4 threads, and its final netlist is proved equal to the RTL (``make flow``). It passed the whole sign-off with ``--record`` (``SIGNOFF PASS sla: 31 passed; not applicable: levels, faults, record``, build/signoff/record13, 2026-12-26 10:01 to 11:42 UTC, with own checks exit 2 from the clock-tree slew check), but it is not released: it misses two targets of the round that a release must meet, the cell area (2.865 against 2.85 mm2) and the slew at every clock-tree pin (207.8 against 150 ps), so release 1.2 stays current. Against the targets of the round:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - candidate
     - release 1.2
     - met
   * - repair and port cells (``make measure``)
     - at most 16,000
     - 24,164: 14,921 buffers and delay cells, 9,243 repair inverters
     - 28,161
     - no
   * - cell area, sign-off's ``cell_area_um2``
     - at most 2.85 mm2
     - **2.865 mm2**
     - 2.902 mm2
     - no
   * - power at the workload
     - at most 227.0 mW
     - 220.1 mW
     - 227.0 mW
     - yes
   * - routed wire
     - at most 13.5 m
     - 14.03 m
     - 15.37 m
     - no
   * - setup, slow, every mode
     - at least +0.39 ns
     - +0.434 ns
     - +0.442 ns
     - yes
   * - hold, every corner and mode
     - at least 0
     - +0.058 ns
     - +0.117 ns
     - yes
   * - clock insertion, skew, port skew
     - at most 2.2, 0.25, 0.5 ns
     - 2.187, 0.226, 0.091 ns
     - 2.123, 0.152, 0.086 ns
     - yes
   * - tree cells, slew at every tree pin and corner
     - fewer than 9,185, at most 150 ps
     - 6,244; **207.8 ps** at slow, 171.0 ps at typical, 144.0 ps at fast (``make check-clock-tree``: 3 pins over the limit)
     - 6,698, 142.8 ps
     - no
   * - hold chains over 1 ns
     - only those that a requirement asks for
     - 36, each asked for by a hold check at sign-off (below)
     - 8
     - yes, with more chains
   * - flow against sign-off, 100 worst func endpoints
     - within 30 ps
     - 98 within 30 ps, 2 bus command inputs at 36.5 and 50.3 ps
     - 17.9 ps
     - no
   * - timing models against the flat block
     - within 10 ps at every corner
     - 9.0 / 3.5 / 2.4 ps
     - 7.7 / 3.1 / 2.7 ps
     - yes
   * - pins, pin order, outline
     - unchanged
     - ``make check-lef-pins VIEW_CHECK_LEF=views/1.2/sla.lef``: PASS, 1,141 signal pins
     - 
     - yes

Figures: sign-off of the layout (``signoff run signoff/sla.toml --only parasitics,slack,clocks,electrical,power``, build/signoff/r17n, and the whole ``--record`` run below), ``make measure`` (build/measure/release_1_3, 197 s), ``make check-liberty-views`` (13 min 28 s), ``make measure-correlation`` (266 s) and ``make measure-wire``.

Repair and port cells by cause: 8,714 fanout buffers (2,847 of them the ``scan_en`` tree's), 3,355 setup buffers, 1,103 port buffers, 817 slew and 266 capacitance buffers, 658 hold buffers (928 hold cells with the delay cells), 8 unknown, and 9,243 repair inverters; 7,330 rebuilt gates. Against release 1.2 the hold cells went from 1,954 to 928, the slew buffers from 3,730 to 817, the repair inverters from 11,499 to 9,243 and the rebuilt gates from 10,993 to 7,330. The setup buffers fell from 4,583 to 3,355. The target of 16,000 stays missed: the fanout limit alone asks for about 10,100 buffers on the nets that release 1.2 buffered for it, and setup repair still bridges the wire between units that the measurement found (bank to merge buffer and ingress fanout); three well-founded attempts on the layout side (b, f and g) and the four synthesis tries left it above 24,000.

``make measure-nets`` on the candidate (build/measure/nets_13, 40 s) shows that the ``scan_en`` tree by place saved less than planned: the tree holds 5,155 repair cells against release 1.2's 5,288 and a minimum of 3,663. Of the 3,666 buffers built after global placement 2,847 stayed, and the later repairs added 1,044 fanout buffers, 150 other buffers and 1,114 inverters to the tree. The stage netlists put the 819 removals in the tree stage (3,666 buffers named by the tree script after placement, 2,847 after the tree stage and to the end); why its repairs rework a net that sign-off's functional mode holds constant was not analysed. The slew buffers on its port net are gone (817 slew buffers in all against 3,730). Of the 567 padded hold chains, 523 meet hold at sign-off in every mode without their cells (92%, against 97% of 1,398 in release 1.2): the flow still pads ports and scan hops that its own reading puts under its margin, and the 31 ``reg_clk`` chains are all needed.

Hold chains over 1 ns: 31 on the ``reg_clk`` to ``clk`` paths of the register interface (``req_level`` into its synchronizer, ``local_addr``, ``local_wdata`` and ``local_we``), each needed by the shift constraints' hold at fast (-0.07 to -0.18 ns without its cells), and 5 on scan hops between ingress slot flops, needed in func and shift (-0.03 ns). The ``reg_clk`` chains are longer than release 1.2's two because the core-side registers, free of the scheduler's box, now sit beside the register interface, so the crossing paths are short, while ``reg_clk`` still arrives 0.28 ns before ``clk`` at fast: the tree step stops its delay cells at the ``reg_clk`` root once ``reg_clk`` is within 0.3 ns of ``clk``'s mean at estimates, and one more cell would overshoot by 0.3 ns. A finer last delay step is the next fix at the cause; it was not made in this run.

``make measure-gap`` on the candidate (build/measure/gap_13, 109 s) books its repair cells by class as on release 1.2. Bank to merge buffer fell from 5,821 rebuilt gates and 4,078 repair inverters to 2,136 and 2,069, and its gap after design repair from 4.99 to 3.08 ns, because the logic that joins both banks now lies between them. Ingress fanout rose from 1,439 and 1,617 to 2,350 and 2,759 (gap 4.39 to 5.43 ns): the ingress, free of its column, spreads toward the merge entries, and its decide pointers' selects reach further. Scheduler to core ports went from 1,675 and 1,281 to 1,455 and 1,221.

Clock-tree slew: the three pins over 150 ps are the input of the split buffer on the SRAM tap wire of bank 0's macro 2 and the clock pins of two ingress clock gates on one net. With the lead aimed at 0.7 ns, the tap check moved four taps up to nets of the center band, and a tap stands beside its new driver, so bank 0's macro 2 is clocked over a 0.84 mm wire (tap at 2,790, 1,009 um, split buffer at 2,651, 1,712 um). The tree step's slew repair, which judges the wire at the estimates, left it under its 0.140 ns limit, and routed it reads 207.8 ps at slow. Sign-off's clock checks, which hold the register clock pins, passed (61.9 ps at typical); the project's own check holds every pin of both trees. The next fix is to split a tap wire by its length, or to stand the tap at the macro. Attempt j, with a lead of 0.6 ns, kept the tap wires within the limit, but the clock pins of the two ingress clock gates still read 180.9 ps at slow: the net that feeds them needs its own fix in the routed repair, which was not made.

Cell area: 2.865 mm2 against 2.85 mm2 and release 1.2's 2.902 mm2. The recovery of area by downsizing cells where slack allows (``repair_timing -recover_power``) was tried on the candidate's global routing: the flow's own stage stopped on a report that needs a named scene, and the command with the setup target as its margin changed no cell.

Correlation after: the flow reads sign-off's slack within 30 ps on 98 of the 100 worst functional endpoints (mean -5.7 ps). The two others are bus command inputs into the ingress's ``accepted_op`` register (+36.5 and +50.3 ps, the flow optimistic, +0.5 ns at sign-off), whose first cell lies away from the pin, and where the flow, with both corners loaded, takes another reference for the port budget (16.7 ps) and books the long port wire's delay to the cell. In shift the 20 worst are within 55.2 ps.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 015, attempt g)
     - candidate (attempt g)
   * - repair and port cells
     - 28,161
     - 24,164
   * - rebuilt gates
     - 10,993
     - 7,330
   * - hold cells
     - 1,954
     - 928
   * - cell area
     - 2.902 mm2
     - 2.865 mm2
   * - power
     - 227.0 mW
     - 220.1 mW
   * - routed wire
     - 15.37 m
     - 14.03 m
   * - setup, hold
     - +0.442, +0.117 ns
     - +0.434, +0.058 ns
   * - clock insertion, skew, port skew
     - 2.123, 0.152, 0.086 ns
     - 2.187, 0.226, 0.091 ns
   * - SRAM lead, mean at slow (``make measure``)
     - 0.46 ns
     - 0.63 ns
   * - tree cells
     - 6,698
     - 6,244
   * - hold chains over 1 ns
     - 8
     - 36

Not run, or not done
====================

* The region changes were judged on one layout each (attempts b, f and g). The line-store rule of attempt b is not in the flow, which places without regions.
* No RTL was changed: the measurement found no class whose gap is logic, so the design review of a pipeline change did not arise.
* The reset tree (1,557 pins, 400 repair cells against a minimum of 226) was not built by place like ``scan_en``'s.
* Inverter pairs whose first inverter drives several loads, and the pairs of the repairs after the tree step, stay as repair made them.
* The finer ``reg_clk`` delay step and the correlation of the two bus command inputs are open (above).
* Only setup in func at the slow corner was split by class; hold, shift and the fast corner were measured by class of hold cell only.

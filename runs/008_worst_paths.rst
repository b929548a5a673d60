==========================
008 Worst paths by class
==========================

We timed the final layout (the commit named in the README, built by ``make signoff``) path by path in OpenSTA, to see which paths set the margins and how much each class of path keeps. ``make worst-paths`` (scripts/worst_paths.mk, scripts/worst_paths.tcl) runs four sta sessions side by side, each with one corner loaded: setup at slow_1p08V_125C and hold at fast_1p32V_m40C, in func and in shift. Each reads the hand-off netlist, the SPEF extracted with it, the flow's cell Liberty, the kit's SRAM Liberty (fast_1p32V_m55C beside the cells' m40C) and the mode's SDC with the tree marked built. The views' SPEF now carries maximum RC at the slow corner and minimum RC at the fast one (capacitance x1.12 and x0.88), as sign-off extracts. The views of that build were given to the target in place of build/views:

::

   make worst-paths WORST_PATHS_NETLIST=<views>/sla.v WORST_PATHS_SPEF_DIR=<views> \
     WORST_PATHS_DIR=build/worst_paths_final

A func session took about 3 minutes and a shift session about 2, of which loading took a minute. The whole target took 3 min 0 s of wall time.

Before timing, each session checks that every driver with a load has parasitics. The unused Q_N outputs have none and are passed. ``make worst-paths-fault`` with the same variables drops the first net from the slow SPEF and expects the session to stop there, which it did:

::

   without parasitics: g_core\[3\].u_core_port.line_beat\[0\]$_DFFE_PP0P_/Q drives 5 pins
   WORST PATHS FAIL: 1 driver pins with loads have no parasitics in build/worst_paths_final/fault/sla_slow_1p08V_125C.spef

A path's class follows from the names of its start and end (unit prefix of the instance, port, macro or the scan data pin), taking the first class that matches. Clock latency is the launch and capture clock arrival at the registers, with the 5% derate of the SDC, and "capture clock" in the last column is their difference. A port's budget counts from the clock arrival at a reference register near the mean, 3.17 ns at the slow corner with the late derate. The table rows below are pasted from build/worst_paths_final/<mode>_<check>.rst as the script writes them. Each table keeps one path per end instance.

Setup, func, slow corner
========================

.. list-table::
   :header-rows: 1

   * - rank
     - slack (ns)
     - start
     - end
     - class
     - clock latency (ns)
     - what sets the delay
   * - 1
     - +0.143
     - ``core3_upd_ready``
     - ``g_core[3].u_core_port.line_valid``
     - core ready inputs
     - port / 2.76
     - input arrival 7.47, 9 cells 2.19 (buffers 0.23), wire 0.14 (6%), largest nand3_1 0.58
   * - 2
     - +0.184
     - ``g_core[1].u_core_port.line_valid``
     - ``g_core[1].u_core_port.g_lane_out[14].lane_out[5]``
     - core port beat and check byte
     - 3.02 / 2.75
     - clock to Q 0.51, 25 cells 6.30 (buffers 0.69), wire 0.12 (2%), largest nand2_2 0.77, capture clock -0.28
   * - 3
     - +0.191
     - ``scan_in[7]``
     - ``u_reg_if.access_wdata[6]``
     - scan inputs
     - port / 0.67
     - input arrival 7.07, 1 cells 0.14 (buffers 0.14), wire 0.06 (30%), largest buf_2 0.14
   * - 4
     - +0.222
     - ``g_core[0].u_core_port.line_valid``
     - ``g_core[0].u_core_port.g_lane_out[14].lane_out[5]``
     - core port beat and check byte
     - 3.07 / 2.74
     - clock to Q 0.37, 26 cells 6.42 (buffers 0.72), wire 0.09 (1%), largest a21oi_2 0.78, capture clock -0.33
   * - 5
     - +0.271
     - ``g_bank[1].u_tag_pipe.u_tag_ram.g_macro[4].u_sram.u_macro``
     - ``g_bank[1].u_tag_pipe.u_tag_ram.read_row[293]``
     - SRAM read
     - 2.89 / 2.76
     - SRAM clock to output 6.80, 2 cells 0.14, wire 0.01 (0%), largest inv_8 0.08, capture clock -0.13

The five worst setup paths lie at the east ports and in the core ports, no longer in the tag pipelines.

* Path 1 has its 4.3 ns budget counted from 3.17 ns, while ``line_valid`` captures at 2.76 ns with the early derate. The port loses those 0.41 ns before its nine cells (2.19 ns) count.
* Paths 2 and 4 start at ``line_valid``, which selects the beat. An inv_2 and a nand2_2 on its select net take 0.68 and 0.77 ns (sign-off's report has the inv_2 driving 293 fF at a 0.92 ns slew), and the check-byte XOR tree follows into ``lane_out``.
* Path 3 is ``scan_in[7]`` into the first flop of chain 7, on the register side, under the one-period crossing bound. The bound gives the capture side no clock latency, so this margin shrinks one for one with the core clock's insertion delay.
* Path 5 is the SRAM read, where the macro clock now arrives 0.13 ns after the capture flop's clock (0.21 ns ahead in run 007).

The tag pipelines keep more than before. The tag update class, whose worst path sign-off had at +0.240 ns in run 007, keeps +0.723 ns here, and the tag compare, which closes the loop that the specification says cannot be pipelined, keeps +0.365 ns.

Hold, func, fast corner
=======================

.. list-table::
   :header-rows: 1

   * - rank
     - slack (ns)
     - start
     - end
     - class
     - clock latency (ns)
     - what sets the delay
   * - 1
     - +0.064
     - ``g_bank[1].u_tag_pipe.a3_check[47]``
     - ``g_bank[1].u_tag_pipe.u_tag_ram.g_macro[4].u_sram.u_macro``
     - SRAM address, data and enables
     - 1.14 / 1.19
     - clock to Q 0.10, 5 cells 0.33, wire 0.05 (11%), largest inv_2 0.12, capture clock +0.05
   * - 2
     - +0.068
     - ``u_merge_buf.g_entry[13].u_entry.g_lane[26].data[2]``
     - ``u_merge_buf.g_entry[12].u_entry.g_lane[26].data[3]``
     - scan chain hop
     - 1.19 / 1.36
     - clock to Q 0.15, 0 cells 0.00, wire 0.00 (0%), capture clock +0.17
   * - 3
     - +0.069
     - ``g_bank[0].u_tag_pipe.a3_way[92]``
     - ``g_bank[0].u_tag_pipe.u_tag_ram.g_macro[1].u_sram.u_macro``
     - SRAM address, data and enables
     - 1.24 / 1.18
     - clock to Q 0.16, 3 cells 0.19, wire 0.00 (0%), largest mux2_2 0.09, capture clock -0.07
   * - 4
     - +0.069
     - ``u_merge_buf.g_entry[13].u_entry.g_lane[26].data[5]``
     - ``u_merge_buf.g_entry[12].u_entry.g_lane[26].data[6]``
     - scan chain hop
     - 1.19 / 1.36
     - clock to Q 0.15, 0 cells 0.00, wire 0.00 (0%), capture clock +0.17
   * - 5
     - +0.070
     - ``u_merge_buf.g_entry[13].u_entry.g_lane[26].data[0]``
     - ``u_merge_buf.g_entry[12].u_entry.g_lane[26].data[1]``
     - scan chain hop
     - 1.19 / 1.36
     - clock to Q 0.15, 0 cells 0.00, wire 0.00 (0%), capture clock +0.17

The worst hold path is a write into a tag macro. ``a3_check[47]`` reaches ``A_DIN[22]`` in 0.48 ns against the macro's hold time (0.37 ns in sign-off's report). The next macro pin of ``g_macro[4]`` (``A_DIN[20]``, +0.074 ns in sign-off) is left out, because it shares the end instance. The scan hops between merge-entry data flops follow, where Q is wired to SCD with no cell between and the capture clock is 0.17 ns later. Every one of the five is under the 0.1 ns hold margin that repair keeps. The five worst hold paths in shift are scan hops at +0.068 to +0.071 ns, since the check does not depend on the mode.

Shift
=====

Setup at the slow corner:

.. list-table::
   :header-rows: 1

   * - rank
     - slack (ns)
     - start
     - end
     - class
     - clock latency (ns)
     - what sets the delay
   * - 1
     - +16.602
     - ``scan_lockup``
     - ``g_bank[0].u_tag_pipe.u_tag_ram.read_row[55]``
     - chain 7 lockup flop
     - 0.73 / 3.02
     - clock to Q 0.52, 7 cells 4.48 (buffers 4.48), wire 0.09 (2%), largest dlygate4sd3_1 0.93
   * - 2
     - +18.944
     - ``u_reg_if.reg_rdata[26]``
     - ``scan_lockup``
     - chain 7 lockup flop
     - 0.74 / 0.66
     - clock to Q 0.43, 0 cells 0.00, wire 0.00 (0%), capture clock -0.08
   * - 3
     - +22.776
     - ``rst_n``
     - ``u_merge_buf.g_entry[36].u_entry.remaining[3]``
     - reset recovery and removal
     - port / 2.74
     - input arrival 13.17, 33 cells 6.17 (buffers 5.98), wire 0.14 (2%), largest buf_2 0.28
   * - 4
     - +22.777
     - ``rst_n``
     - ``u_merge_buf.g_entry[36].u_entry.remaining[0]``
     - reset recovery and removal
     - port / 2.74
     - input arrival 13.17, 33 cells 6.17 (buffers 5.98), wire 0.14 (2%), largest buf_2 0.28
   * - 5
     - +22.781
     - ``rst_n``
     - ``u_merge_buf.g_entry[33].u_entry.remaining[2]``
     - reset recovery and removal
     - port / 2.74
     - input arrival 13.17, 33 cells 6.17 (buffers 5.98), wire 0.14 (2%), largest buf_2 0.28

The lockup flop (path 1) launches on the falling edge of ``reg_clk`` and the first core flop of chain 7 captures on the next rising edge of ``clk``, so its 20 ns window holds 4.5 ns of buffers and delay cells with 16.6 ns to spare. The worst hold in shift is the +0.068 ns scan hop above. The reset synchronizers are bypassed in shift, so ``rst_n`` reaches the merge entries through 6.0 ns of buffers and delay cells with its 10 ns input delay and keeps +22.8 ns.

Margin by class
===============

Setup at the slow corner and hold at the fast corner, both in func. The worst path of each class, with its start and end, is in the class tables of build/worst_paths_final/func_setup.rst and func_hold.rst. The last column is what we would try first if a class has to give more margin.

.. list-table::
   :header-rows: 1

   * - class
     - setup (ns)
     - hold (ns)
     - what sets the setup delay
     - first to try
   * - core ready inputs
     - +0.143
     - +0.171
     - 4.3 ns budget, 9 cells from ``core3_upd_ready`` to ``line_valid``, capture clock 0.41 ns before the budget's reference
     - size up the nand3_1 and o21ai_1 on the ready path (1.1 ns), then form both outcomes a clock early so that the ready drives only the last gate
   * - core port beat and check byte
     - +0.184
     - +0.152
     - ``line_valid`` into the beat select (1.46 ns in two cells), then the check-byte XOR tree into ``lane_out`` (25 cells)
     - size up the inv_2 that drives 293 fF of the select net, then duplicate ``line_valid`` per group of lanes
   * - scan inputs
     - +0.191
     - +0.288
     - ``scan_in[7]`` into chain 7's first register-side flop under the crossing bound, 3.9 ns budget from the core clock's 3.17 ns
     - keep the core clock's insertion delay from growing, else reorder chain 7 so that ``scan_in[7]`` enters a core-domain flop
   * - SRAM read
     - +0.271
     - +1.849
     - 6.80 ns from ``A_CLK`` to ``A_DOUT``, macro clock 0.13 ns later than the capture flop's
     - give the macro clocks the planned 0.5 ns lead over the ``read_row`` flops
   * - tag compare and bypass
     - +0.365
     - +0.154
     - ``a2_bypass`` selects the written row into the decoders and the 24-bit compare (22 cells, 0.56 ns of buffers)
     - one ``a2_bypass`` flop per way, then the bypass mux behind the decoders (the written row needs no correction)
   * - bank to merge buffer
     - +0.437
     - +0.301
     - line address bit ``a2_op[19]`` (clock to Q 1.09 ns) into the line match of every entry and ``answer_targets`` (16 cells)
     - duplicate the query's line address flops per group of entries
   * - ingress fanout
     - +0.500
     - +0.155
     - ``decide_pointer`` selects the staged line for the direct load into ``lane_out`` (29 cells), ending in the check-byte XOR tree
     - as for the core port beat, then duplicate the staging select flops at the core ports
   * - bus request inputs
     - +0.585
     - +0.230
     - 3.1 ns budget, then two inv_2 (2.16 ns) drive about 3 mm of wire to ``accepted_op``, which is placed at x = 2.8 to 3.1 mm
     - place ``accepted_op`` at the west pins, else size up the two inverters
   * - tag update and decision
     - +0.723
     - +0.147
     - hit-way select, new state and the check-bit XOR tree into ``written_row`` (27 cells, one xor2_1 1.24 ns)
     - compute the tag's share of the check bits in the compare stage (the code is linear)
   * - SRAM address, data and enables
     - +0.758
     - +0.064
     - lock port 2's ``read_pointer`` into ``A_ADDR`` (22 cells), macro clock 0.42 ns ahead of the launch
     - hold: a delay cell on the ``A_DIN`` pins under 0.1 ns, the margin that repair keeps
   * - lock command inputs
     - +0.924
     - +0.162
     - 3.9 ns budget, 9 cells (1.09 ns of buffers) into the lock queue
     - nothing needed
   * - scan outputs
     - +1.030
     - +0.488
     - 3.9 ns budget in func, 8 cells from ``accepted_ecc``
     - nothing needed
   * - core update outputs
     - +1.064
     - +0.143
     - output register clock-to-Q 0.94 ns and two buffers (1.32 ns) to the pin
     - nothing needed
   * - bus ready and snoop response outputs
     - +1.211
     - +0.325
     - 3.5 ns budget, 17 cells from ``decide_pointer`` to ``bus_req_ready``
     - nothing needed
   * - reset recovery and removal
     - +1.278
     - +0.121
     - 5.3 ns of buffers on the core reset into the merge entries
     - nothing needed
   * - lock port outputs
     - +1.521
     - +0.202
     - 3.9 ns budget, 5 cells from ``accept_enable`` to ``core2_lk_ready``
     - nothing needed
   * - merge-buffer entry state to core ports
     - +1.825
     - +0.354 (the line data path)
     - an entry's remaining count into the output register lanes (27 cells)
     - nothing needed
   * - chain 7 lockup flop
     - +2.381
     - +10.180
     - half a ``reg_clk`` period in func under the one-period crossing bound, 4.5 ns of buffers and delay cells
     - nothing needed
   * - scan chain hop
     - +2.381 (the lockup hop)
     - +0.068
     - hold: Q wired to SCD with the capture clock 0.17 ns late
     - a delay cell on hops whose flops sit on different clock leaves
   * - merge-buffer line data to core ports
     - +2.917
     - +0.354
     - the read AND-OR tree, 8 cells
     - nothing needed
   * - register crossing
     - +3.033
     - not timed
     - 3.8 ns of delay cells, placed by hold repair in shift, under the 7.8125 ns bound
     - nothing needed
   * - register port inputs, outputs
     - +9.312, +10.966
     - +0.156, +0.156
     - 8 ns budget on the 20 ns clock
     - nothing needed

Four classes keep less than 0.3 ns: the core ready inputs and the scan inputs, whose budgets count from the reference clock, the core port's beat select, and the SRAM read. The tag pipelines keep +0.365 ns or more. On register paths the capture clock arrives 0.13 to 0.50 ns before the launch clock, mostly the 5% derate on about 3 ns of insertion delay. The bus request's command register (``accepted_op``, 54 flops) sits near the east edge, 3 mm from its pins, while the plan puts the ingress register at the west pins.

Comparison with the sign-off
============================

Sign-off's slack check on the same layout (``signoff run signoff/sla.toml --only slack``) found setup +0.071 ns (func, slow) and hold +0.048 ns (func, fast). Its reports (timing/<mode>/<corner>/setup.rpt and hold.rpt) place them on our setup path 3 and hold path 1:

::

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_reg_if.access_wdata[6]$_DFFE_PP_
                                 7.8125    7.8125   max_delay
                                           0.0711   slack (MET)
   Startpoint: g_bank[1].u_tag_pipe.a3_check[47]$_DFF_P_
   Endpoint: g_bank[1].u_tag_pipe.u_tag_ram.g_macro[4].u_sram.u_macro
                                           0.0483   slack (MET)

Its next setup endpoints, +0.107 and +0.166 ns, are our paths 1 and 2, followed by SRAM reads from the macro of our path 5. In hold it has the same two kinds of path, with the tag macro writes just ahead of the scan hops (+0.074 to +0.077 ns against +0.078 ns). The gap was up to 1.1 ns in the earlier layout. It is now within 0.07 ns on register paths of the core clock and up to 0.17 ns on port paths, at every endpoint where sign-off's worst path has our start:

.. list-table::
   :header-rows: 1

   * - endpoint (class)
     - check
     - sta, views' SPEF (ns)
     - sign-off (ns)
     - difference (ns)
   * - ``u_reg_if.access_wdata[6]`` SCD (scan inputs)
     - setup
     - +0.191
     - +0.071
     - 0.120
   * - ``g_core[3].u_core_port.line_valid`` (core ready inputs)
     - setup
     - +0.143
     - +0.107
     - 0.036
   * - ``g_core[1].u_core_port.g_lane_out[14].lane_out[5]`` (core port beat)
     - setup
     - +0.184
     - +0.166
     - 0.018
   * - ``g_core[0].u_core_port.g_lane_out[14].lane_out[5]`` (core port beat)
     - setup
     - +0.222
     - +0.254
     - -0.032
   * - ``g_bank[1].u_tag_pipe.u_tag_ram.read_row[293]`` (SRAM read)
     - setup
     - +0.271
     - +0.237
     - 0.034
   * - ``g_bank[0].u_tag_pipe.a3_hit[1]`` (tag compare)
     - setup
     - +0.365
     - +0.414
     - -0.049
   * - ``u_merge_buf.answer_targets[0]`` (bank to merge buffer)
     - setup
     - +0.437
     - +0.368
     - 0.069
   * - ``u_ingress.accepted_op[47]`` (bus request inputs)
     - setup
     - +0.585
     - +0.417
     - 0.168
   * - ``scan_out[0]`` (scan outputs)
     - setup
     - +1.030
     - +0.908
     - 0.122
   * - ``g_bank[0].u_tag_pipe.u_tag_ram.read_row[55]`` SCD (lockup flop, shift)
     - setup
     - +16.602
     - +16.723
     - -0.121
   * - ``g_bank[1].u_tag_pipe.u_tag_ram.g_macro[4].u_sram.u_macro/A_DIN[22]`` (SRAM data)
     - hold
     - +0.064
     - +0.048
     - 0.016
   * - ``u_merge_buf.g_entry[12].u_entry.g_lane[26].data[3]`` SCD (scan hop)
     - hold
     - +0.068
     - +0.078
     - -0.010
   * - ``core0_upd_addr[8]`` (core update outputs)
     - hold
     - +0.143
     - +0.117
     - 0.026

Over the func class rows that share their start with sign-off, the setup differences run from -0.05 to +0.17 ns and the hold differences from -0.04 to +0.06 ns. Both SPEFs now carry ``*C_UNIT 1.12 PF`` at the slow corner, and their total capacitance differs by 1.4%. What differs is the wire resistance, which is several times ours in sign-off's extraction (559 ohm against 143 ohm on ``clknet_leaf_299_clk``, a median ratio of 5.4 over all nets). The clock therefore reaches the reference register of the port budgets later. Sign-off's reference (``g_core[2].u_core_port.g_lane_store[20].lane_store[6]``) sees it at 3.291 ns, against 3.18 ns for the same pin in our extraction. Our sessions, with one corner loaded, pick another register near the mean (``g_bank[0].u_tag_pipe.a3_way[115]``, 3.170 ns). ``scan_in[7]`` ends under the crossing bound, which takes no capture clock latency, so it shows the whole 0.12 ns. Paths of one clock lose about as much at the capture flop as at the launch flop. Port paths have one register only, and those with long wires lose most (``bus_req_cmd[6]``, ``scan_out[0]``). The shift lockup path runs the other way, because its capture flop is on the slower tree. So our figures run up to 0.17 ns high on port and crossing paths, and the sign-off figures are the margins that count.

Not checked
===========

* The typical corner, hold at the slow corner and setup at the fast corner did not run here. Sign-off's slack check covered them (hold +0.220 ns at slow, setup +2.005 ns at fast, func).
* The parasitics are the views' extraction, with the lower wire resistance above. We have not found which part of the extraction differs. Crosstalk is not analysed. On-chip variation is only the 5% derates of the SDC.
* Each class reports its single worst path, not how many paths lie near it, and the tables of the worst five keep one path per end instance.
* The comparison uses sign-off's worst path to each endpoint. Where that path has another start (in setup the ingress fanout, tag update, merge-buffer line data, register crossing and SRAM address classes, in hold the bank to merge buffer), the class was left out.
* Class membership rests on instance names. Repair buffers have no unit prefix and are classed by the path's start and end only. Only the parasitics check has a bad-input run, and the classification was checked by reading the paths.
* Hold on the register crossing is not timed in func, by the constraints.

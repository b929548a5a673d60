==========================
008 Worst paths by class
==========================

We timed the final layout (run 009, with every input's first cell and every output's driver at its pin, and design repair after each move) path by path in OpenSTA, to see which paths set the margins and how much each class of path keeps. ``make worst-paths`` (scripts/worst_paths.mk, scripts/worst_paths.tcl) runs four sta sessions side by side, each with one corner loaded: setup at slow_1p08V_125C and hold at fast_1p32V_m40C, in func and in shift. Each reads the hand-off netlist, the SPEF extracted with it, the flow's cell Liberty, the kit's SRAM Liberty (fast_1p32V_m55C beside the cells' m40C) and the mode's SDC with the tree marked built. The views' SPEF now carries maximum RC at the slow corner and minimum RC at the fast one (capacitance x1.12 and x0.88), as sign-off extracts. The views of that build were given to the target in place of build/views:

::

   make -j 2 worst-paths-func_setup worst-paths-func_hold $(VIEWS)
   make -j 2 worst-paths-shift_setup worst-paths-shift_hold $(VIEWS)
   VIEWS = WORST_PATHS_NETLIST=<views>/sla.v WORST_PATHS_SPEF_DIR=<views> WORST_PATHS_DIR=build/worst_paths_final2

We ran the four sessions through their own targets, two at a time, because a sign-off run shared the machine. A func session took about 3 min 15 s and a shift session about 2 min, of which loading took 54 s, so the four took about 5.5 minutes of wall time.

Before timing, each session checks that every driver with a load has parasitics. The unused Q_N outputs have none and are passed. ``make worst-paths-fault`` with the same variables drops the first net from the slow SPEF and expects the session to stop there, which it did:

::

   without parasitics: g_core\[3\].u_core_port.line_beat\[0\]$_DFFE_PP0P_/Q drives 5 pins
   WORST PATHS FAIL: 1 driver pins with loads have no parasitics in build/worst_paths_final2/fault/sla_slow_1p08V_125C.spef

A path's class follows from the names of its start and end (unit prefix of the instance, port, macro or the scan data pin), taking the first class that matches. Clock latency is the launch and capture clock arrival at the registers, with the 5% derate of the SDC, and "capture clock" in the last column is their difference. A port's budget counts from the clock arrival at a reference register near the mean, 3.20 ns at the slow corner with the late derate. The table rows below are pasted from build/worst_paths_final2/<mode>_<check>.rst as the script writes them. Each table keeps one path per end instance.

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
     - +0.164
     - ``scan_in[7]``
     - ``u_reg_if.access_wdata[6]``
     - scan inputs
     - port / 0.66
     - input arrival 7.10, 1 cells 0.14 (buffers 0.14), wire 0.06 (30%), largest buf_2 0.14
   * - 2
     - +0.423
     - ``g_bank[1].u_tag_pipe.a2_op[23]``
     - ``u_merge_buf.answer_targets[3]``
     - bank to merge buffer
     - 3.13 / 2.78
     - clock to Q 0.97, 22 cells 5.55 (buffers 0.69), wire 0.11 (2%), largest nor3_2 1.17, capture clock -0.35
   * - 3
     - +0.428
     - ``g_core[2].u_core_port.line_beat[1]``
     - ``g_core[2].u_core_port.g_lane_out[14].lane_out[5]``
     - core port beat and check byte
     - 3.23 / 2.94
     - clock to Q 0.53, 25 cells 6.16 (buffers 1.35), wire 0.05 (1%), largest a21oi_2 0.41, capture clock -0.29
   * - 4
     - +0.474
     - ``g_bank[1].u_tag_pipe.a3_way[61]``
     - ``g_bank[1].u_tag_pipe.written_row[158]``
     - tag update and decision
     - 3.12 / 2.85
     - clock to Q 0.43, 21 cells 6.09, wire 0.02 (0%), largest o21ai_1 1.07, capture clock -0.27
   * - 5
     - +0.493
     - ``g_bank[1].u_tag_pipe.dec_valid``
     - ``g_core[1].u_core_port.g_lane_out[14].lane_out[5]``
     - u_tag_pipe to u_core_port
     - 3.14 / 2.93
     - clock to Q 0.46, 38 cells 6.04, wire 0.13 (2%), largest or3_2 0.27, capture clock -0.21

``scan_in[7]`` is now alone at the bottom, 0.26 ns below the next path.

* Path 1 is ``scan_in[7]`` into the first flop of chain 7, on the register side, under the one-period crossing bound. Its 3.9 ns budget counts from the core clock's 3.20 ns, and the bound gives the capture side no clock latency, so this margin shrinks one for one with the core clock's insertion delay. It lost 0.03 ns to the 0.03 ns deeper tree.
* Path 2 is the merge buffer's answer to a bank's query. The line address bit ``a2_op[23]`` (clock to Q 0.97 ns) reaches the line match of every entry, where one nor3_2 takes 1.17 ns.
* Path 3 is the beat select of core port 2 into the check-byte XOR tree. The select net of ``line_valid``, whose inv_2 took 0.68 ns on the layout before, no longer shows (the largest cell takes 0.41 ns).
* Path 4 is the tag update's check-bit tree into ``written_row``.
* Path 5 runs from the decision stage of bank 1 (``dec_valid``) into core port 1's output lanes. No class of the script covers this start and end, so the script names it by its units.

The classes that set the margin on the layout before all gained. The core ready inputs went from +0.143 to +0.589 ns, the core port beat from +0.184 to +0.428 ns and the SRAM read from +0.271 to +0.541 ns, where the macro clock now arrives 0.13 ns before the capture flop's clock (0.13 ns after it on the layout before).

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
     - +0.073
     - ``u_merge_buf.g_entry[7].u_entry.g_lane[20].data[6]``
     - ``u_merge_buf.g_entry[4].u_entry.g_lane[20].data[6]``
     - scan chain hop
     - 1.14 / 1.33
     - clock to Q 0.15, 0 cells 0.00, wire 0.00 (0%), capture clock +0.18
   * - 2
     - +0.082
     - ``g_bank[1].u_tag_pipe.a3_check[16]``
     - ``g_bank[1].u_tag_pipe.u_tag_ram.g_macro[1].u_sram.u_macro``
     - SRAM address, data and enables
     - 1.19 / 1.10
     - clock to Q 0.10, 5 cells 0.25 (buffers 0.09), wire 0.00 (0%), largest xnor2_1 0.07, capture clock -0.08
   * - 3
     - +0.084
     - ``u_merge_buf.g_entry[7].u_entry.g_lane[20].data[4]``
     - ``u_merge_buf.g_entry[6].u_entry.g_lane[20].data[4]``
     - scan chain hop
     - 1.14 / 1.31
     - clock to Q 0.15, 0 cells 0.00, wire 0.00 (0%), capture clock +0.17
   * - 4
     - +0.084
     - ``u_merge_buf.g_entry[7].u_entry.g_lane[20].data[7]``
     - ``u_merge_buf.g_entry[6].u_entry.g_lane[20].data[7]``
     - scan chain hop
     - 1.14 / 1.31
     - clock to Q 0.15, 0 cells 0.00, wire 0.00 (0%), capture clock +0.17
   * - 5
     - +0.086
     - ``u_merge_buf.g_entry[34].u_entry.g_lane[14].data[4]``
     - ``u_merge_buf.g_entry[33].u_entry.g_lane[14].data[5]``
     - scan chain hop
     - 1.17 / 1.35
     - clock to Q 0.15, 0 cells 0.00, wire 0.00 (0%), capture clock +0.19

The worst hold path is now a scan hop between merge-entry data flops, where Q is wired to SCD with no cell between and the capture clock is 0.18 ns later. A write into a tag macro follows (``a3_check[16]`` into ``A_DIN[51]``). Every one of the five is under the 0.1 ns hold margin that repair keeps. The five worst hold paths in shift are the same scan hops, at +0.073 to +0.091 ns, since the check does not depend on the mode.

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
     - +16.503
     - ``scan_lockup``
     - ``g_bank[0].u_tag_pipe.u_tag_ram.read_row[55]``
     - chain 7 lockup flop
     - 0.73 / 2.89
     - clock to Q 0.56, 7 cells 4.42 (buffers 4.42), wire 0.09 (2%), largest dlygate4sd3_1 0.88
   * - 2
     - +18.968
     - ``u_reg_if.reg_rdata[26]``
     - ``scan_lockup``
     - chain 7 lockup flop
     - 0.73 / 0.66
     - clock to Q 0.42, 0 cells 0.00, wire 0.00 (0%), capture clock -0.07
   * - 3
     - +23.244
     - ``rst_n``
     - ``u_regs.captured``
     - reset recovery and removal
     - port / 2.98
     - input arrival 13.20, 17 cells 5.98 (buffers 5.54), wire 0.08 (1%), largest dlygate4sd3_1 0.64
   * - 4
     - +23.248
     - ``rst_n``
     - ``u_regs.u_req_sync.sync_stage2``
     - reset recovery and removal
     - port / 2.99
     - input arrival 13.20, 17 cells 5.98 (buffers 5.54), wire 0.08 (1%), largest dlygate4sd3_1 0.64
   * - 5
     - +23.248
     - ``rst_n``
     - ``u_regs.ack_level``
     - reset recovery and removal
     - port / 2.99
     - input arrival 13.20, 17 cells 5.98 (buffers 5.54), wire 0.08 (1%), largest dlygate4sd3_1 0.64

The lockup flop (path 1) launches on the falling edge of ``reg_clk`` and the first core flop of chain 7 captures on the next rising edge of ``clk``, so its 20 ns window holds 4.4 ns of buffers and delay cells with 16.5 ns to spare. The worst hold in shift is the +0.073 ns scan hop above. The reset synchronizers are bypassed in shift, so ``rst_n`` reaches the register block through 5.5 ns of buffers and delay cells with its 10 ns input delay and keeps +23.2 ns.

Margin by class
===============

Setup at the slow corner and hold at the fast corner, both in func. The worst path of each class, with its start and end, is in the class tables of build/worst_paths_final2/func_setup.rst and func_hold.rst. The last column is what we would try first if a class has to give more margin.

.. list-table::
   :header-rows: 1

   * - class
     - setup (ns)
     - hold (ns)
     - what sets the setup delay
     - first to try
   * - scan inputs
     - +0.164
     - +0.188
     - ``scan_in[7]`` into chain 7's first register-side flop under the crossing bound, 3.9 ns budget from the core clock's 3.20 ns
     - keep the core clock's insertion delay from growing, else reorder chain 7 so that ``scan_in[7]`` enters a core-domain flop
   * - bank to merge buffer
     - +0.423
     - +0.279
     - line address bit ``a2_op[23]`` (clock to Q 0.97 ns) into the line match of every entry and ``answer_targets`` (22 cells, one nor3_2 1.17 ns)
     - duplicate the query's line address flops per group of entries
   * - core port beat and check byte
     - +0.428
     - +0.100
     - ``line_beat`` into the beat select, then the check-byte XOR tree into ``lane_out`` (25 cells, 1.35 ns of buffers)
     - duplicate the beat select flops per group of lanes
   * - tag update and decision
     - +0.474
     - +0.121
     - hit-way select, new state and the check-bit tree into ``written_row`` (21 cells, one o21ai_1 1.07 ns)
     - compute the tag's share of the check bits in the compare stage (the code is linear)
   * - ingress fanout
     - +0.515
     - +0.133
     - ``decide_pointer`` selects the staged line for the direct load into ``lane_out`` (28 cells), ending in the check-byte XOR tree
     - as for the core port beat, then duplicate the staging select flops at the core ports
   * - SRAM address, data and enables
     - +0.533
     - +0.082
     - ``a3_hit[7]`` into ``A_DIN`` of bank 1's macro 0 (23 cells), macro clock 0.70 ns ahead of the launch
     - hold: a delay cell on the ``A_DIN`` pins under 0.1 ns, the margin that repair keeps
   * - SRAM read
     - +0.541
     - +1.938
     - 6.79 ns from ``A_CLK`` to ``A_DOUT``, macro clock 0.13 ns ahead of the capture flop's
     - give this macro the planned 0.5 ns lead over its ``read_row`` flops (0.49 ns on average over the ten)
   * - tag compare and bypass
     - +0.547
     - +0.128
     - ``a2_bypass`` selects the written row into the decoders and the 24-bit compare (20 cells, 0.66 ns of buffers, one xnor2_1 1.13 ns)
     - one ``a2_bypass`` flop per way, then the bypass mux behind the decoders (the written row needs no correction)
   * - core ready inputs
     - +0.589
     - +0.120
     - 4.3 ns budget, 16 cells from ``core1_upd_ready`` to a lane clock gate's enable, capture clock 0.63 ns before the budget's reference
     - nothing needed
   * - lock command inputs
     - +0.792
     - +0.135
     - 3.9 ns budget, 9 cells (1.26 ns of buffers) into the lock queue
     - nothing needed
   * - lock port outputs
     - +0.933
     - +0.230
     - 3.9 ns budget, 7 cells from ``accept_enable`` to ``core1_lk_ready``
     - nothing needed
   * - bus request inputs
     - +0.974
     - +0.115
     - 3.1 ns budget, then two inv_2 and a buf_2 (2.17 ns) drive the wire to ``accepted_op``, which is placed at x = 2.76 to 3.14 mm
     - place ``accepted_op`` at the west pins
   * - merge-buffer entry state to core ports
     - +1.025
     - +0.347 (the line data path)
     - an entry's remaining count into the output register lanes (35 cells)
     - nothing needed
   * - bus ready and snoop response outputs
     - +1.098
     - +0.484
     - 3.5 ns budget, 15 cells from ``write_pointer`` to ``bus_req_ready``
     - nothing needed
   * - core update outputs
     - +1.204
     - +0.230
     - output register clock-to-Q 0.85 ns and two buffers (1.09 ns) to the pin
     - nothing needed
   * - scan outputs
     - +1.450
     - +0.520
     - 3.9 ns budget in func, 6 cells from a merge-entry data flop to ``scan_out[7]``
     - nothing needed
   * - reset recovery and removal
     - +1.533
     - +0.121
     - 4.9 ns of buffers and delay cells from the core reset synchronizer into the register block
     - nothing needed
   * - chain 7 lockup flop
     - +2.405
     - +10.179
     - half a ``reg_clk`` period in func under the one-period crossing bound, 4.4 ns of buffers and delay cells
     - nothing needed
   * - scan chain hop
     - +2.405 (the lockup hop)
     - +0.073
     - hold: Q wired to SCD with the capture clock 0.18 ns late
     - a delay cell on hops whose flops sit on different clock leaves
   * - merge-buffer line data to core ports
     - +3.082
     - +0.347
     - the read AND-OR tree, 8 cells
     - nothing needed
   * - register crossing
     - +3.251
     - not timed
     - 3.8 ns of delay cells, placed by hold repair in shift, under the 7.8125 ns bound
     - nothing needed
   * - register port inputs, outputs
     - +9.181, +10.955
     - +0.158, +0.157
     - 8 ns budget on the 20 ns clock
     - nothing needed

Only the scan inputs keep less than 0.4 ns, and that path counts from the reference clock. The next three classes (the merge buffer's answer, the core port beat and the tag update) keep 0.42 to 0.47 ns, and every other class keeps more than 0.5 ns. On flop-to-flop paths the capture clock arrives 0.17 to 0.35 ns before the launch clock, mostly the 5% derate on about 3 ns of insertion delay. The bus request's command register (``accepted_op``) still sits near the east edge, 2.8 mm from its pins, while the plan puts the ingress register at the west pins.

Comparison with the sign-off
============================

Sign-off's slack and electrical check on the same layout (``signoff run signoff/sla.toml --only slack,electrical``) found setup +0.012 ns (func, slow) and hold +0.079 ns (func and shift, fast). Its reports (timing/<mode>/<corner>/setup.rpt and hold.rpt) place them on our setup path 1 and hold path 1:

::

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_reg_if.access_wdata[6]$_DFFE_PP_
                                 7.8125    7.8125   max_delay
                                           0.0118   slack (MET)
   Startpoint: u_merge_buf.g_entry[7].u_entry.g_lane[20].data[6]$_DFF_P_
   Endpoint: u_merge_buf.g_entry[4].u_entry.g_lane[20].data[6]$_DFF_P_
                                           0.0787   slack (MET)

Its next setup endpoints, +0.317 and +0.443 ns, are our paths 2 and 3. In hold the tag macro write of our path 2 follows at +0.083 ns, then scan hops from +0.086 ns, those of our paths 3 to 5 among them. At every endpoint where sign-off's worst path has our start, the two agree within 0.16 ns:

.. list-table::
   :header-rows: 1

   * - endpoint (class)
     - check
     - sta, views' SPEF (ns)
     - sign-off (ns)
     - difference (ns)
   * - ``u_reg_if.access_wdata[6]`` SCD (scan inputs)
     - setup
     - +0.164
     - +0.012
     - 0.152
   * - ``u_merge_buf.answer_targets[3]`` (bank to merge buffer)
     - setup
     - +0.423
     - +0.317
     - 0.106
   * - ``g_core[2].u_core_port.g_lane_out[14].lane_out[5]`` (core port beat)
     - setup
     - +0.428
     - +0.443
     - -0.015
   * - ``g_bank[1].u_tag_pipe.written_row[158]`` (tag update)
     - setup
     - +0.474
     - +0.472
     - 0.002
   * - ``g_bank[1].u_tag_pipe.u_tag_ram.read_row[313]`` (SRAM read)
     - setup
     - +0.541
     - +0.527
     - 0.014
   * - ``g_bank[1].u_tag_pipe.a3_hit[4]`` (tag compare)
     - setup
     - +0.547
     - +0.599
     - -0.052
   * - ``core1_lk_ready`` (lock port outputs)
     - setup
     - +0.933
     - +0.829
     - 0.104
   * - ``u_ingress.accepted_op[15]`` (bus request inputs)
     - setup
     - +0.974
     - +0.877
     - 0.097
   * - ``g_bank[0].u_tag_pipe.u_tag_ram.read_row[55]`` SCD (lockup flop, shift)
     - setup
     - +16.503
     - +16.638
     - -0.135
   * - ``u_merge_buf.g_entry[4].u_entry.g_lane[20].data[6]`` SCD (scan hop)
     - hold
     - +0.073
     - +0.079
     - -0.006
   * - ``g_bank[1].u_tag_pipe.u_tag_ram.g_macro[1].u_sram.u_macro/A_DIN[51]`` (SRAM data)
     - hold
     - +0.082
     - +0.083
     - -0.001
   * - ``g_core[1].u_core_port.done_index[5]`` (core port beat)
     - hold
     - +0.100
     - +0.107
     - -0.007

Over the func class rows that share their start with sign-off, the setup differences run from -0.05 to +0.15 ns and the hold differences from -0.02 to +0.02 ns. Both SPEFs carry ``*C_UNIT 1.12 PF`` at the slow corner, and sign-off's total capacitance is 1.4% below ours. What differs is the wire resistance, several times ours in sign-off's extraction (a median ratio of 5.4 over all nets, clock nets included). The clock therefore reaches the reference register of the port budgets later. Sign-off's reference (``u_merge_buf.g_entry[9].u_entry.g_lane[11].data[1]``) sees it at 3.350 ns with the late derate, against 3.196 ns at the reference of our session. ``scan_in[7]`` ends under the crossing bound, which takes no capture clock latency, so it shows the whole 0.15 ns. Paths of one clock lose about as much at the capture flop as at the launch flop. Port paths have one register only, so they differ by as much as the clock at that register and at the reference register move apart between the two extractions (up to 0.11 ns here). The shift lockup path runs the other way, because its capture flop is on the slower tree. So our figures run up to 0.15 ns high on port and crossing paths, and the sign-off figures are the margins that count.

Not checked
===========

* The typical corner, hold at the slow corner and setup at the fast corner did not run here. Sign-off's check covered them (hold +0.233 ns at slow, setup +2.113 ns at fast, func).
* The parasitics are the views' extraction, with the lower wire resistance above. We have not found which part of the extraction differs. Crosstalk is not analysed. On-chip variation is only the 5% derates of the SDC.
* Each class reports its single worst path, not how many paths lie near it, and the tables of the worst five keep one path per end instance.
* Path 5 of the setup table (``dec_valid`` into the core port's output lanes, +0.493 ns) belongs to no class, so it has no row in the class table.
* The comparison uses sign-off's worst path to each endpoint. Where that path has another start (in setup the ingress fanout and the merge-buffer line data, in hold the merge-buffer line data and entry state), the class was left out.
* Class membership rests on instance names. Repair buffers have no unit prefix and are classed by the path's start and end only. Only the parasitics check has a bad-input run, and the classification was checked by reading the paths.
* Hold on the register crossing is not timed in func, by the constraints.

==========================================
019: clock skew round the SRAMs, review N2
==========================================

The release 1.3 candidate of run 018 failed its whole sign-off on one goal: the spread of clock arrival at the registers was 0.400 ns against 0.25 ns. The design review of run 018's changes had also found one fault that needs an RTL change (N2). This run mends N2 in the RTL, evens out the clock branches that the tree step leads round the SRAMs, and lays the block out again. The outline, pins, pin order, approved cells and goals stay as they were. All runs are of 2026-12-27, in build/flow/NAME of the main checkout at the flow's 5 threads, and the candidate is build/flow/main.

Review case N2
==============

With ``rst_n`` alone asserted after a register write was acknowledged and before the master dropped ``reg_req``, the ``reg_clk`` copy of ``rst_n`` cleared ``reg_ack`` while ``reg_req`` was still high. After the clear the held request started the write again, and the master's next write waited behind it and took its acknowledge: the first write was applied twice and the next one lost. The ``reg_clk`` copy of ``rst_n`` now withdraws only the request level; ``reg_ack`` falls with ``reg_req`` as in the handshake and ``reg_rdata`` holds, and an access is started only while ``reg_ack`` is low (``rtl/sla_reg_if.sv``). ``reg_rst_n`` clears the register side as before.

The test is a case of the existing run ``reset_core``: a master writes SLOT[3] and holds ``reg_req`` 40 ``reg_clk`` cycles after the acknowledge, ``rst_n`` alone pulses from 10 down to 1 cycles after the request rises, so that the sweep covers both sides of the acknowledge, and after the clear the master writes SLOT[4] and reads both back. The bench's handshake monitor allows ``reg_ack`` to fall under a high ``reg_req``, and ``reg_rdata`` to clear between accesses, only after ``reg_rst_n`` now, where it allowed both after ``rst_n`` too. Before the mend, in the simulator:

::

   BENCH FAIL: reg_ack dropped while reg_req was still high (cycle 1134)
   BENCH FAIL: reg_rdata changed between accesses (cycle 1134)

and, with the bench's stop after a failure taken out in an uncommitted copy, for each of the eight writes that were acknowledged before the clear:

::

   BENCH FAIL: SLOT[3] reads 00003c0a after a held write and a core reset, not 0000ffff (cycle 1692)
   BENCH FAIL: SLOT[4] reads 0000ffff, not the 00004b0a written after the core reset (cycle 1715)

After: ``held write and core reset: 8 of 10 writes acknowledged before the clear``, ``BENCH PASS``, in Verilator and in the simulator. ``make sim`` and ``make sim-poppy`` pass all twelve runs, and the figures hold: idle latency 7 clocks, 1.000 snoops per clock, 1.000 update lines per four clocks, burst 40. ``make reset-crossings`` passes, and its bad input still fails. Synthesis's netlist is proved equal to the RTL, and the routed netlist to synthesis's netlist (EQUIVALENT).

Clock branches round the SRAMs
==============================

Run 018 keeps clock wires off the SRAMs by a buffer at a free corner of the macro for each tree wire that would cross one. Traced on run 018's candidate, the registers latest at sign-off sat behind these corner buffers: the merge-buffer and bank-0 branches at 2.30 to 2.36 ns, and a bank-1 branch behind two of them at 2.45 ns, against a bulk of 2.10 to 2.25 ns. The tree step (``flow/post_cts.tcl``) now measures each corner's branch, as the mean estimated arrival at its registers against the median of all registers of the clock, and evens out the late ones:

* a branch later than the median by more than 0.05 ns has its corner cell made an inverter, and the stage after it gives up a stage to keep the polarity (a buffer there becomes an inverter; an inverter whose loads are all buffers turns those into inverters), so the branch has as many stages as before the corner;
* the corner inverter (size 8, 4 or 2) and the inverters after it (their size, a half or a quarter) take the sizes that bring the branch nearest the median;
* a branch still after the median loses up to two buffers that each drive a single tree cell, and its tree cells below size 8 are taken a size up.

Two faults of the SRAM taps came out on the way. The tap check after the slew repair counts the tap's present delay, long wire included, so it aimed ever earlier and took nets up to the clock root: in attempt 1 one macro ended behind eight split buffers, 0.18 ns after its capture flops, because a split buffer whose halfway point was blocked went to the macro's corner even where its load already stood there. A split at a corner that its load already holds now goes halfway to the corner, and a tap is taken only within 1.8 mm of the macro's clock pin (1 mm left the macro in the core's corner with 0.1 ns of its 0.7 ns lead in attempts 2 to 4).

The spread is the latest less the earliest register clock arrival at slow in sign-off's timing (``signoff run ... --only slack``, the sink lines of the slow functional corner), which gives sign-off's clock_skew_ns.

.. list-table::
   :header-rows: 1

   * - attempt
     - netlist, change
     - spread, mean at slow
     - setup, hold
   * - run 018, 6
     - run 018's candidate
     - 0.400, 2.19 ns
     - +0.476, +0.052 ns
   * - 1
     - run 018's, every corner paired
     - stopped at global route: one SRAM 0.18 ns after its flops, -0.72 ns there
     -
   * - 2
     - run 018's, taps within 1 mm, no split stacked at a corner
     - 0.350 ns
     - not read
   * - 3
     - as 2, only branches over 0.05 ns late paired
     - 0.325 ns
     - not read
   * - 4
     - as 3, late branches sized up
     - 0.301 ns
     - +0.374, +0.058 ns (the SRAM in the core's corner)
   * - 5
     - N2 mended, taps within 1.8 mm, single-load buffers removed
     - 0.267, 2.153 ns
     - +0.631, +0.032 ns
   * - 6
     - as 5, sizes of the corner and the next stage chosen
     - 0.2485, 2.159 ns
     - +0.489, +0.056 ns
   * - 7, the candidate
     - as 6, scan chains stitched without a synchronizer's first stage before a lockup stage
     - 0.244, 2.152 ns
     - +0.517, +0.046 ns

In attempt 5 the earliest registers sat behind one paired corner whose branch came out 0.08 ns before the median, as its estimate had said; choosing the corner's and the next stage's sizes brought the earliest register to 2.063 ns. The latest registers of attempts 5 and 6 are not behind a corner: they are core 2's ``lane_out`` registers behind their clock gates (2.31 ns), under a trunk buffer of size 2 that the tree builder chose.

Attempt 6 went into a whole sign-off, which failed the crossing check: the register-port scan chain ended on the first stage of the core reset's synchronizer on ``reg_clk``, so the chain's lockup stage took that stage's output ("stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup"). The stitching script (``flow/scan.tcl``) looked for such stages along single-input cells only, and this one samples the core reset behind six inverters and the test-mode reset mux. It now searches every input of the logic before a flop, up to 32 cells; the lockup stage follows ``u_reg_if.reg_ack``. That sign-off was stopped during DRC; the 29 checks that had ended passed, but for crossings. Stitching comes before the tree, so attempt 7 is a new placement: its tree step led one clock wire round a macro, could pair no stage after it, removed two single-load buffers and sized 57 tree cells up. Its spread, 0.244 ns, meets the goal by 6 ps, which holds for this layout only: another netlist or placement can miss it again.

Candidate
=========

The candidate is attempt 7, this checkout's flow in build/flow/main at 5 threads. The routed netlist is proved equal to synthesis's netlist, and synthesis's netlist to the RTL (EQUIVALENT). CI on a clean clone of commit dc81073 with an empty HOME passed in 32 min (beside the own checks and a first whole sign-off) and rebuilt the candidate's DEF byte-equal; the commits after it change only documents, the run record, signoff/pending and runs/signoff.csv. That first whole sign-off had passed 21 checks, crossings among them, when the machine's memory limit stopped it at 04:49 UTC. The whole sign-off with ``--record``, run again alone (build/signoff/record19, 2026-12-27 05:43 to 08:10 UTC, DRC with the kit's extra rules 8,677 s), ended:

::

   PASS  drc          3 of 3 items passed, 8677 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS sla: 31 passed; not applicable: levels, faults, record

The own checks (``make own-checks-log``, build/checks/own_checks.log) exit 0: the clock-tree slew check passes at every corner and mode (134.6 ps at slow), the timing models are within 8.4, 3.3 and 2.1 ps of the flat block at slow, typical and fast (bound 10 ps; run 018's slow model was 14.7 ps off, for a cause that was not found), the reset-crossing listing, LEF pins, scan shift, four-state run, audits, flow and floorplan checks pass, and each bad-input run fails as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - candidate, run 019
     - candidate, run 018
   * - setup, hold (sign-off)
     - +0.39 ns, 0
     - +0.517, +0.046 ns
     - +0.476, +0.052 ns
   * - clock insertion, skew, port skew (sign-off)
     - 2.2, 0.25, 0.5 ns
     - 2.152, 0.244, 0.102 ns
     - 2.189, **0.400**, 0.132 ns
   * - slew at every tree pin (own check)
     - 150 ps
     - 134.6 ps
     - 141.6 ps
   * - cell area, wire (sign-off)
     - 2.85 mm2, 13.5 m
     - 2.839 mm2, **13.95 m**
     - **2.866 mm2**, **14.01 m**
   * - power at the workload, IR drop
     - 238 mW, 3%
     - 223.1 mW, 0.14%
     - 225.0 mW, 0.16%
   * - synthesized cells, logic cells, utilization
     - 220,000; 61%
     - 100,666; 84,235; 62.7%
     - 100,701; 84,260; 63.1%
   * - repair and port cells, tree cells (picture legend)
     - 16,000; 9,185
     - **20,769**; 6,359
     - **21,618**; 6,559
   * - coverage, mutants
     - 90%; 85% and 70%
     - 99.7% / 99.3%; 96.7% / 100%
     - 99.7% / 99.3%; 96.7% / 100%
   * - timing models against the block (own check)
     - 10 ps
     - 8.4 / 3.3 / 2.1 ps
     - **14.7** / 8.0 / 3.7 ps

The one mutant that survives (number 17, a macro's read enable during a write) is the one of run 011, numbered 18 before run 018; the row that the write cycle reads out is replaced by the next read before any stage uses it.

Not run, or not done
====================

* No ``--release`` run and no ``make release-1.3``: the candidate misses the round's wire and repair-cell targets (signoff/pending), so it is not released.
* ``make measure`` was not run on this layout: hold chains over 1 ns and the flow's correlation with sign-off are not measured on the layouts of runs 018 and 019.
* The skew goal is met by 6 ps on this layout only. The tree step evens out the corner branches alone; the latest registers of attempts 5 and 6 sat under a small trunk buffer of the tree builder's, which no step touches, and the routed tree repair still undoes its rounds because it reads the SRAM taps' lead as skew.
* The cause of the slow timing model's 14.7 ps on run 018's layout was not found; the check passes on this layout.
* The whole sign-off of attempt 6 was stopped during DRC after its crossing check had failed; its other results are not used.
* The least-recently-served scheduler, the one-step equivalence of the routed netlist to the RTL, the edge check of fault 3 in sign-off's bench and the message model's replacements stay as run 018 left them.

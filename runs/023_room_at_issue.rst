===========================================================
023: room at issue, list-order re-sends, inverting SRAM taps
===========================================================

Two faults of the release 1.3 candidate's function came in one issue. At ``MERGE_ENTRIES`` 10, with three cores receiving updates and the bus offering writes faster than they drain, each core got less than one update line per four clocks while writes were retried; and the SLA interface said that a bus keeping its retry rules gets a bank's responses in the order of its retry list, which the rules did not give. This run mends both, lays the block out again, and signs the layout off. The outline, pins, pin order, approved cells and goals stay as they were. All runs are of 2026-12-27 and the early hours of 2026-12-28 (UTC), in build/flow/main of the main checkout at the flow's 5 threads; the testbench runs are Verilator builds of this checkout's bench (``make sim``, ``make sim-misses``) unless a scratch build is named.

The update rate with three cores at 10 entries
==============================================

Input (the new case ``retry_rate_cores`` of the run retry_rate, in both builds): cores 1, 2 and 3 each lock N lines that they share with the next core, line k of core c in bank (k + c) mod 2, each in a set of its own. The bus then writes, for k = 0 up and c = 1, 2, 3 in turn, the whole of line k of core c from core (c + 1) mod 4, an update for core c alone, with the banks alternating at every write, as fast as ``bus_req_ready`` and the retry rules allow. The cores hold ``coreN_upd_ready`` high. The case fails when a core's last N - 1 starts take more than 4 (N - 2) clocks.

Before the mend (the RTL of run 022, with the bus of the old rule and the list-order check below left out, scratch build /tmp/tr_bnc), at 10 entries:

::

   INFO 3 cores, 38 lines each: core 1 started 38 updates over 161 clocks, the last 37 over 155 with 8 gaps over four clocks, 22 RETRY
   INFO 3 cores, 38 lines each: core 2 started 38 updates over 164 clocks, the last 37 over 158 with 12 gaps over four clocks, 22 RETRY
   INFO 3 cores, 120 lines each: core 1 started 120 updates over 523 clocks, the last 119 over 517 with 34 gaps over four clocks, 78 RETRY

Cause. A trace of the merge buffer's free count, the banks' issues and the core ports showed the buffer filling every few dozen clocks. The write that met it full was retried, and the retry list then retried every later snoop of its bank while entries freed, since each was decided before the listed one came back; the bus rule of run 020 then kept new snoops off the bank until the re-sends were answered. Each time about four decisions and eight clocks of the bank's input were lost while entries stood free, and the cores' queues ran dry.

Mend (``rtl/sla_tag_pipe.sv``, ``rtl/sla_merge_buf.sv``, ``rtl/sla_core_port.sv``; specification, Sizes and margins, Entry room at issue). A bus snoop issues only while the merge buffer's room exceeds the entries that the bus operations ahead of it can take before its decision: the entry write of the clock, the other bank's operations at a3 and a1, and this bank's at a2. The room is a register of the merge buffer: the entries free at the start of the clock and those whose remaining target ports all present the last beat of their message, or a beat of an update after its first. With no operation ahead a snoop issues at once, so a full buffer behind a stalled core still answers RETRY. Lock commands are not held, and the decision's free-entry rule is unchanged. Two steps on the way were measured on an earlier form of the case (other set numbers) and dropped: the free entries alone as the room gave 160 and 511 to 512 clocks, no RETRY, and the free entries after this clock's releases 152 and 484 to 486 clocks.

After, at 10 entries (``make sim``):

::

   INFO 3 cores, 38 lines each: core 1 started 38 updates over 150 clocks, the last 37 over 144 with 0 gaps over four clocks, 0 RETRY
   INFO 3 cores, 120 lines each: core 1 started 120 updates over 478 clocks, the last 119 over 472 with 0 gaps over four clocks, 0 RETRY

and the same for cores 2 and 3, at 40 entries too. A scratch build of the bench at 10 entries running retry_order (/tmp/tr_burst10) measured ``FIGURE burst_without_retry 10``: the burst of ``MERGE_ENTRIES`` updates without a retry holds there too. The two-core cases of run 020 keep their figures (150 and 190 clocks) with no RETRY where they had 21 and 27, and core 3's one five-clock gap there is gone (its last 37 starts within 144 clocks; that case still checks core 1 only). The bench's figures of the workload, idle latency and burst are unchanged: one snoop and one update line per clock, 7 clocks, 40 updates before the first RETRY with every core stalled.

Four cores receiving
--------------------

The same input with all four cores receiving (the run rate_four_cores, 100 lines each) falls short in every RTL tried: 450 clocks for each core's 100 updates (396 is one line per four), at 10 and at 40 entries, in release 1.2's RTL, in run 022's and in this run's. It stays in the bench as a listed miss, run by ``make sim-misses`` and not by ``make sim``. Two probes, neither adopted: with the ingress counting a decision of the clock when it raises ``bus_req_ready`` (a scratch change), 40 entries gave 401 clocks with 3 gaps, so the ingress's bank space costs most of it there; at 10 entries that change gave 432 clocks, the rest being the entries held until their last beat, about 1.75 entries a core, with four snoops in flight. The interface now states the rate for up to three cores receiving at once, and this shortfall.

Responses in the list's order
=============================

The interface said that the responses of a bank come in the order of its list under the bus rules. The rules restrained only new snoops, so a bus could re-send the oldest listed snoop as soon as it sampled its RETRY while snoops sent before were still unanswered; when the re-send was retried again it came back behind them, and the re-sends ran out of list order from then on.

The bus now sends a bank nothing after a RETRY, re-sends included, until it has sampled the responses of all snoops sent to the bank before it, re-sends in the order of the list (the order of first RETRY), and sends no new snoop while a re-send waits (SLA interface, Busy lines and retries). The interface states what then holds: when a listed snoop is answered, every older listed snoop has an attempt presented before its own and answered at or after its acceptance, or still unanswered; a re-sent snoop is retried again only when its own decision needs it or an older listed snoop was retried again ahead of it.

The bench's bus agent keeps each bank's list as the responses give it and checks that statement at every response of a rule-keeping bus, and fails a run when a listed snoop passes while an older one waits. The new case ``retry_list_order`` of the run retry_rate sends 600 random snoops to twelve shared and locked lines while the cores take a beat one clock in ten and each core in turn holds its ready low for 150 clocks. With the bus of the old rule (re-send at once, in the order of the responses; scratch build with this checkout's RTL) it fails 20 times, the first:

::

   BENCH FAIL: bank 1: listed snoop #2228 (accepted at 5788) answered before older listed snoop #2226 (accepted at 5796, last answered at 5794): responses out of the list's order (cycle 5796)

and with the RTL of run 022 as well, on the run's first case. With the new rule it passes: ``INFO retry list order: 3119 RETRY, 3119 responses to listed snoops checked against the list's order``.

Both protocol models now re-send in list order, a snoop retried again going back to its place, and the message model's bus must see that RETRY before it re-sends or sends anew. ``make model``: sla_messages 5,240,646 states in 195 s, sla_pipeline 2,781,740 states in 91 s, no error found (4 threads, beside the whole sign-off). With the retry list's rule taken out of a copy of each (build/model/fault), both fail: ``snoop decided ahead of an older retried snoop``, at 72 and 5,615 states. The models leave out the hold at issue: their bus may leave any issue slot unused, so a held snoop is one of their behaviours.

The bank-window case
--------------------

The review_cases run's bank-window case had the banks decide two writes needing the last entry in back-to-back clocks, the later retried by the free-entry rule's count of the earlier one's write. With the room hold the later write is held at issue until the earlier one's entry is written, and is then retried; with one entry free and a first write that merges, the later one is held and then takes the free entry instead of being retried. The case now checks that the writes that fit are decided in back-to-back clocks and the next one is held and then retried (or, after the merge, goes ahead). Before this change of the case, the new RTL failed it with ``1 free, bank 0 first: write 1 answered 5 clocks after the one before, not in the next clock``. The free-entry rule's count of the other bank's write is still applied at every decision, and the reference model checks it; no bench case reaches it with the hold in place, since that needs a core to stop taking beats after its entry was counted as room.

Layout
======

The flow ran from synthesis. Synthesis's netlist is proved equal to the RTL and the routed netlist to synthesis's (EQUIVALENT). Two changes of the tree step (``flow/post_cts.tcl``; specification, section Clock tree) came out of the first two layouts:

* The corner step stopped: a corner buffer listed for pairing had been taken out as a stage of an earlier corner's branch. Such a corner is now skipped.
* The next layout reached the flow's finish with 0.20 ns of setup slack (0.54 on run 022), on bank 0's macro 4, clocked at 1.92 ns against its capture flops at 1.98 ns. The SRAM taps took only nets that carry the clock uninverted, and on this tree four inverting stages stood between the nearest two, at 1.72 and 0.93 ns against the aim of 1.36 ns, so six macros kept 0.32 to 0.35 ns of their 0.7 ns lead. A tap now takes the nearest net of either polarity, through an sg13g2_inv_8 on an inverted one, and the check after the slew repair measures an inverted tap from the falling edge at its input. After the tree step the leads were 0.62 to 0.89 ns, and the flow's finish read 0.49 ns of setup slack.

Sign-off's slack check on that layout (``signoff run signoff/sla.toml --only slack``, build/signoff/slack042) read setup +0.483 ns and hold +0.041 ns.

Candidate
=========

The candidate is the layout above, this checkout's flow in build/flow/main at 5 threads. The function sign-off before it (``make signoff-function``, build/signoff/function) passed lock, design, bench, coverage (99.7 % of lines, 99.3 % of branches) and mutants (96.7 % and 100 %, survivor 17 as before). The whole sign-off with ``--record`` (build/signoff/record23, 2026-12-27 22:13 to 2026-12-28 00:03 UTC, DRC with the kit's extra rules 6,582 s) ended:

::

   PASS  drc          3 of 3 items passed, 6582 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS sla: 31 passed; not applicable: levels, faults, record

The own checks (``make own-checks-log CLOCK_TREE_JOBS=1``, build/checks/own_checks.log, beside the sign-off's DRC) exit 0: the clock-tree slew at every pin reaches 141.5 ps at slow on ``clock_split_buffer87186/A`` (150 ps), the timing models are within 4.1, 3.5 and 2.4 ps of the flat block at slow, typical and fast (10 ps), and the LEF pins, scan shift, four-state runs, reset crossings, audits, flow and floorplan checks pass; each bad-input run fails as it must. ``make measure`` (build/measure/run023) counts 15,390 buffers and delay cells and 8,675 inverters that repair inserted (24,065 repair and port cells, as the picture's legend), 6,291 tree cells, and 28 hold chains over 1 ns, all from the register port into ``u_regs`` and each needed at sign-off (``reg_clk`` to ``clk`` in shift, -0.04 to -0.15 ns without its cells). The global router's final congestion report gives a total of 583.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - candidate, run 023
     - candidate, run 022
   * - setup, hold (sign-off)
     - +0.39 ns, 0
     - +0.483, +0.041 ns
     - +0.531, +0.090 ns
   * - clock insertion, skew, port skew (sign-off)
     - 2.2, 0.25, 0.5 ns
     - 2.135, **0.245**, 0.106 ns
     - 1.997, 0.223, 0.090 ns
   * - slew at every tree pin (own check)
     - 150 ps
     - 141.5 ps
     - 149.5 ps
   * - timing models against the block (own check)
     - 10 ps
     - 4.1 / 3.5 / 2.4 ps
     - 8.2 / 5.3 / 3.8 ps
   * - cell area, routed wire (sign-off)
     - 2.85 mm2, 13.5 m
     - **2.895 mm2**, **14.20 m**
     - **2.921 mm2**, **13.92 m**
   * - repair and port cells, tree cells (picture legend)
     - 16,000, fewer than 9,185
     - **24,065**, 6,291
     - **25,583**, 6,216
   * - hold chains over 1 ns (make measure)
     - only where a check asks
     - 28, all needed
     - 29, 1 needed
   * - power, IR drop, utilization (sign-off)
     - 238 mW, 3%, 61%
     - 223.7 mW, 0.14%, 63.5%
     - 225.5 mW, 0.13%, 63.9%

CI (``.ci/run``) on a clean clone of commit f7b8bd1 with an empty HOME passed in 36 min, beside the last minutes of the sign-off's DRC and beside make measure, and rebuilt the candidate's DEF and netlist byte-equal; the commits after it change only documents and run records.

The skew goal is met by 5 ps and the insertion goal by 65 ps, on this layout only; the clock-tree slew has 8.5 ps of margin where run 022's had 0.5.

Open
====

* All four cores receiving updates at once get less than one update line per four clocks (run rate_four_cores, a listed miss; section Four cores receiving).
* The free-entry rule's count of the other bank's write is applied at every decision and checked by the reference model, but no bench case now reaches a decision that it retries.
* The seeded faults of the protocol models were not all run again on the changed models; the retry-list fault was, and both models caught it.
* Cell area, wire and repair cells miss their targets (signoff/pending). No ``--release`` run was made, so the candidate is not released.
* The flow's correlation with sign-off was not measured on this layout.
* Carried over: the six-period bound on line reads is argued and checked in simulation, not proved; the one-step proof from the RTL to the routed netlist was not tried again; mutant 17 survives.

=========================================
018 Function fixes and the new layout
=========================================

Four faults of release 1.2's function were mended in the RTL, one constraint comment was corrected, and the block was laid out anew with a fix for the clock-tree slew that kept the release 1.3 candidate of run 017 from release. The outline, pins, pin order, approved cells and goals stay as they were. All runs are of 2026-12-26 on a new machine, in build/flow/NAME of the main checkout at the flow's 5 threads, and the candidate is build/flow/main.

Faults and tests
================

Each test is in an existing run of the testbench, since sign-off's design check allows at most twelve runs. Each failed on the RTL before its mend and passes after it (``make sim``, Verilator, and ``make sim-poppy``, the team's simulator).

.. list-table::
   :header-rows: 1
   :widths: 16 22 36 26

   * - fault
     - test (run)
     - before the mend
     - after
   * - 1, retry order across snoops in flight
     - ``in_flight_order`` (retry_order): the issue's sequence, the bus keeping only the interface's rule
     - ``snoop #323 (op 2 src 2 id 66 ...) answered 1 while the older retried snoop source 2 id 65 of bank 0 waits`` and ``the older write #322 was decided after the newer write #323``
     - ``older write decided at 2599, newer at 2605 after 1 RETRY``
   * - 2, a ready core starved behind stalled ports
     - ``stalled_neighbours`` and ``refused_read_merge`` (budgets), and a delivery bound in the checker
     - ``core 3 took 0 of 12 update lines in 1,000 clocks while cores 0 and 1 held ready low``, ``core 1 took 2 update lines (0 merged) for two writes to a line whose update it had refused``, and with the bound ``core 3 held ready high with a message queued and took nothing for 33 clocks``
     - ``core 3 took 12 update lines in 53 clocks while cores 0 and 1 held ready low``
   * - 3, ``reg_rst_n`` alone cuts a register write
     - SLOT[2] write of 0x0000 over 0xFFFF with ``reg_rst_n`` falling 0.3 ns before each of 12 ``clk`` edges (reset_reg), with an edge check bound to the flops that form the write (``make sim`` and ``make sim-poppy`` only, below); ``make reset-crossings``
     - ``sla_tb.dut.u_regs.u_access_edges changed ... between clock edges`` (``captured`` fell inside the cycle); 45 crossings
     - pass, the write landed in 9 of 12 cuts and SLOT[2] read 0xFFFF or 0x0000 every time; 4 crossings, all synchronizer first stages
   * - 4, ``rst_n`` clears ``reg_ack`` and ``reg_rdata`` between ``reg_clk`` edges
     - TAG_UE read with ``rst_n`` falling 0.4 ns before the sampling edge, and a check that both change only at ``reg_clk`` edges (reset_core)
     - ``reg_ack 0 or reg_rdata 00000000 changed at 4264.538 ns, between reg_clk edges``
     - pass
   * - 5, ``scan_en`` setup claimed timed in shift
     - none: the constraint comment was wrong, not the timing
     - the flow SDC said the shift constraints time ``scan_en`` with 30 ns of 40, but shift holds it at 1 by case analysis
     - the comment and the integration notes (Scan) say that its arrival is timed in no mode

Fault 1. A bank kept one retried name and cleared it when that snoop passed, so a snoop that the bus sent before it could see a RETRY passed ahead of the snoops that the name had retried. Each bank now lists up to five retried names in the order of first sending, retries every snoop but the oldest listed one, and drops a name when its snoop passes. Five is the bound for a bus that keeps the rules: the ingress holds at most four snoops of a bank, and at most one RETRY is on its way to the bus, in which case the ingress holds at most three. STATUS bits 1 and 2 now read "list not empty". A full list is flagged by an RTL assertion in simulation only.

Fault 2. A port whose core held a full line register stayed eligible, took the line read and refused it, and the round-robin turn moved with every read, so with four slots of one clock core 3 met the turn at core 1 in each of its slots. A port that refuses a read is now held out of the selection until a beat moves, the turn goes to the port after the one chosen, and an entry closes only when a port takes its line, so a refused read leaves it open. A least-recently-served order of the four ports, which bounds the wait against any competitors, was written first and passed the testbench, but equivalence could not prove it (section Equivalence), so the round robin stands. It gives no bound against cores that take lines in the same clocks, which the SLA interface (Slot budgets) and the integration notes state with a table rule that avoids it.

Faults 3 and 4. Both sides of the register handshake were cleared asynchronously by the other domain's reset copy. Each domain's synchronized reset now reaches the other as a level through a two-flop synchronizer, and the handshake flops take only their own domain's reset asynchronously and the other's at their own clock edge. ``reg_ack`` and ``reg_rdata`` now clear at the third ``reg_clk`` edge after ``rst_n`` asserts, or the fourth near an edge, and the 100 ns minimum reset still covers both synchronizers (4 x 20 + 15.6 = 95.6 ns).

Registers that take data from a register cleared asynchronously by the other domain's reset, in functional mode (``make reset-crossings``, a listing of the RTL by yosys, which fails on any outside the allowed synchronizer first stages and sees a bad design fail in ``make reset-crossings-fault``):

.. list-table::
   :header-rows: 1

   * - RTL
     - registers and outputs
   * - before the mend, 45
     - outputs ``reg_ack`` and ``reg_rdata`` (cleared by ``rst_n``); ``u_reg_if.access_we``, ``access_addr``, ``access_wdata`` (from ``req_level``, ``reg_ack`` and ``u_ack_sync``, cleared by ``rst_n``); in ``u_regs``, ``slot_budget[0..15]``, ``slot_length``, ``last_slot``, the ``inject_*`` fields, ``clear_held`` and ``access_rdata`` (from ``captured``) and ``local_we``, ``local_addr``, ``local_wdata`` (from ``captured``, ``ack_level`` and ``u_req_sync``), cleared by ``reg_rst_n``
   * - after, 4
     - the first stages of ``u_regs.u_req_sync``, ``u_reg_if.u_ack_sync``, ``u_reg_reset_core`` and ``u_core_reset_reg``

The check on the flops that form the core-side write is a bound module (``tb/sla_reset_edges.sv``) that only ``make sim`` and ``make sim-poppy`` add: sign-off's design check refuses a bench that reaches inside the design, so sign-off's bench, gate-level and mutant runs do not carry it. The port-level check of fault 4 is in sign-off's bench.

Protocol models
===============

The models let the bus see each RETRY before its next snoop, which hid fault 1. With ``RETRY_LATENCY`` the bus may now send before it has seen a RETRY: in the message model until a later step, in the pipeline model at edge d + 1 after a RETRY decided at edge d. ``make model`` (4 threads): message model 6,504,454 states in 260 s, pipeline model 4,701,002 states in 166 s, both without error. With the single name of release 1.2 both fail, "snoop decided ahead of an older retried snoop", at 1,985 and 9,865 states (finding F6 of the models page). The message model was cut from three lines to two to stay under five minutes (three lines passed 9.6 million states a thread without finishing), so neither model now reaches a replacement, and the five-name bound rests on the reasoning above and the assertion, not on the models.

Clock wires across macros
=========================

The candidate of run 017 missed the clock-pin slew limit at two places: the split buffer of an SRAM tap wire (207.8 ps at slow) and two ingress clock gates (188 ps). Both wires were drawn round an SRAM. The gates sat on a leaf whose driver lay 0.3 mm away on the far side of bank 1's macro row, and the router took the wire 1.1 mm round the macro, while the placement estimates, which the tree step's slew repair reads, drew it straight over. The tree step (``flow/post_cts.tcl``) now treats a clock wire as blocked when both of its L-shaped routes cross a macro: a register, clock gate or SRAM on a blocked leaf wire moves to the nearest leaf of its clock on its own side, a blocked tree wire gets a buffer at a free corner of the macro, a split buffer whose halves would be blocked goes to such a corner, and an SRAM tap counts a blocked wire as 0.15 ns off its aim.

.. list-table::
   :header-rows: 1

   * - attempt
     - netlist, change
     - worst clock-pin slew at slow (``make check-clock-tree``)
     - clock arrival mean, spread at slow (own check)
   * - run 017 g
     - release 1.2's, run 017's flow
     - 207.8 ps, 3 pins over
     - 2.185, 0.220 ns
   * - 1
     - release 1.2's, sinks moved and taps priced
     - 219.6 ps at a tree buffer whose 0.4 mm input wire ran round a macro
     - not taken
   * - 2
     - release 1.2's, and corner buffers
     - 144.9 ps, pass
     - 2.373, 0.309 ns
   * - 3
     - the fixes with the least-recently-served order, and split buffers at corners
     - 138.9 ps, pass
     - 2.120, 0.371 ns
   * - 4
     - as 3, tree buffers not moved and moves within 200 um
     - 145.6 ps, pass
     - 2.128, 0.362 ns
   * - 5
     - as 3, the routed tree repair judged by skew
     - no change: the repair counts the SRAM pins' 0.6 ns lead as skew (908.9 ps) and undoes its round
     -
   * - 6, the candidate
     - the fixes with the round robin, the tree step of attempt 3
     - 141.6 ps, pass
     - 2.194, 0.394 ns

The slew limit is met at every tree pin, corner and mode. The spread of clock arrival at the flops grew from 0.22 to 0.37 to 0.39 ns: each corner buffer delays its branch by a buffer, and the routed repair can't even the tree out, because it reads the SRAM taps' lead as skew. Attempts 4 and 5 did not narrow it. The skew target of 0.25 ns is missed (signoff/pending).

Equivalence
===========

``make flow`` proves the routed netlist equal to the RTL. With the function fixes that proof ended INCONCLUSIVE after its 900 s budget: "no relation between the registers was found; name the reset". With both resets named it ran out of budget too. Synthesis's own proof failed the same way. One branch at a time showed the cause in the scheduler: the retry list and the reset fixes each proved in about two minutes, the least-recently-served order did not, and neither did two rewrites of it (a choice by priority encoder, and an order that follows the chosen port only), stopped after 400 and 480 s. The round robin proved in about two minutes, so it replaced the order.

The routed netlist with the round robin still ended INCONCLUSIVE against the RTL, and so did a layout of the same netlist with run 017's tree step (the clock changes are not the cause), while release 1.2's routed netlist with the new tree step (attempts 1 and 2) proved in about a minute. Against synthesis's netlist, with ``scan_out`` off both, the routed netlist is EQUIVALENT in about a minute. The flow and CI now prove the routed netlist against synthesis's netlist (``EQ_GOLDEN``), and synthesis's netlist against the RTL: together they cover the RTL, in two steps instead of one. Why the one-step proof finds no register relation for this netlist was not found.

Candidate
=========

The candidate is attempt 6, this checkout's flow in build/flow/main at 5 threads. CI on a clean clone of commit 54e3570 with an empty HOME passed in 23 min 49 s and rebuilt its DEF byte-equal. The whole sign-off with ``--record`` (build/signoff/record18, 2026-12-26 22:40 to 2026-12-27 00:54 UTC, DRC with the kit's extra rules 7,960 s) ended:

::

   FAIL  goals        8 of 9 items passed, 0 s
           fail clock_skew_ns: 0.39974 (at most 0.25)
   SIGNOFF FAIL sla (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record

Every other check passed, DRC with the extra rules and LVS among them. The skew goal is the specification's 0.25 ns, missed for the cause above, and stands in signoff/pending. The own checks (``make own-checks-log``, build/checks/own_checks.log) exit 2: the clock-tree slew check passes at every corner and mode (141.6 ps at slow), the reset-crossing listing passes, and the timing-model check fails at slow, where the model reads the hold slack of ``bus_req_data[153]`` 14.7 ps and of ``bus_req_cmd[55]`` 10.5 ps below the flat block against the bound of 10 ps (typical 8.0 ps and fast 3.7 ps pass). The model is pessimistic there. Its cause was not looked into.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - candidate, run 018
     - candidate, run 017 g
   * - setup, hold (sign-off)
     - +0.39 ns, 0
     - +0.476, +0.052 ns
     - +0.434, +0.058 ns
   * - clock insertion, skew, port skew (sign-off)
     - 2.2, 0.25, 0.5 ns
     - 2.189, **0.400**, 0.132 ns
     - 2.187, 0.226, 0.091 ns
   * - slew at every tree pin (own check)
     - 150 ps
     - 141.6 ps
     - **207.8 ps**
   * - cell area, wire (sign-off)
     - 2.85 mm2, 13.5 m
     - **2.866 mm2**, **14.01 m**
     - 2.865 mm2, 14.03 m
   * - power at the workload, IR drop
     - 238 mW, 3%
     - 225.0 mW, 0.16%
     - 220.1 mW, 0.12%
   * - synthesized cells, logic cells, utilization
     - 220,000; 61%
     - 100,701; 84,260; 63.1%
     - 84,497 logic cells; 63.1%
   * - repair and port cells, tree cells (picture legend)
     - 16,000; 9,185
     - **21,618**; 6,559
     - 24,164; 6,244
   * - coverage, mutants
     - 90%; 85% and 70%
     - 99.7% / 99.3%; 96.7% / 100%
     - same
   * - timing models against the block (own check)
     - 10 ps
     - **14.7** / 8.0 / 3.7 ps
     - 9.0 / 3.5 / 2.4 ps

Not run, or not done
====================

* The least-recently-served scheduler, which would bound a ready core's wait against cores that take lines in the same clocks, could not be proved equal to its netlist and is not in the RTL.
* The one-step equivalence of the routed netlist to the RTL is INCONCLUSIVE; the two-step proof stands in.
* The edge check of fault 3 runs only in ``make sim`` and ``make sim-poppy``.
* The clock-arrival spread of 0.40 ns misses the 0.25 ns goal, so the whole sign-off fails on goals; no attempt evened out the corner buffers' delay.
* The slow timing model is 14.7 ps pessimistic on two input holds, so the own checks exit 2.
* The review of the changes (design review, section Function fixes of run 018) found a fault of the register handshake that needs an RTL change and a new layout (N2), which this round did not make.
* No ``--release`` run and no ``make release-1.3``: the candidate is not released.
* The message model no longer reaches replacements, and the five-name bound is not model-checked.

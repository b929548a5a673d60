=============================
022: data slews within 1.0 ns
=============================

Run 021's candidate passed the whole sign-off, and the clock-tree slew check with it, but its slow timing model read ``bus_req_cmd[33]`` hold 11.8 ps pessimistic against the views check's 10 ps bound (run 021, section The slow model's miss). The cause was a wire driven at up to 1.6 ns of slew, on which the layout tool that writes the models reads 8.2 ps less delay than the sign-off timer, and 2,093 data pins of that layout were between 1.0 and 2.13 ns at slow; the library allows 2.5 ns. This run gives the flow a data-slew limit and lays the block out again. The netlist (r6), outline, pins, pin order, approved cells and goals stay as they were. All runs are of 2026-12-27, at the flow's 5 threads.

Change
======

The flow's constraints (``constraints/sla_flow.sdc``, section Data paths; specification, section Repair) hold every data pin within 1.0 ns of slew at the slow corner, so the design repair after placement and the later repairs fix slower nets by sizing and buffering. Sign-off's constraints are unchanged.

The layout was first made in a clean clone of the checkout, and then by ``make flow`` in build/flow/main, whose DEF and netlist are equal to the trial's byte for byte. Only the constraints changed, so every layout stage ran again; synthesis's netlist is unchanged, and the routed netlist is proved equal to it (EQUIVALENT).

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 022
   * - design repair after placement: slew violations found, buffers inserted, cells resized
     - 444; 9,105; 1,884
     - 2,748; 9,898; 1,645
   * - data pins over 1.0 ns, over 0.5 ns at slow (open timer, views' netlist and SPEF)
     - 2,093; 7,707 (worst 2.13 ns)
     - 0; 1,950 (worst 0.95 ns)
   * - setup, hold (sign-off's slack check)
     - +0.447, +0.059 ns
     - +0.531, +0.090 ns
   * - spread, mean arrival of ``clk`` at the registers (slow, func)
     - 0.234, 2.168 ns
     - 0.223, 1.997 ns
   * - timing models against the block (``make check-liberty-views``)
     - **11.8** / 6.5 / 4.2 ps
     - 8.2 / 5.3 / 3.8 ps
   * - slew at every tree pin (``make check-clock-tree``)
     - 145.2 ps
     - 149.5 ps
   * - repair and port cells, tree cells (picture legend)
     - 23,244; 6,375
     - 25,583; 6,216

The worst slack difference of each model is now on ``bus_req_ready`` setup, the longest clock-to-output arc, which the check's bound was set for. The clock-tree slew reads 149.5 ps at slow on ``clkbuf_4_0_0_clk/A``, on the trunk, 0.5 ps within the limit; the trunk step judges the trunk's slew in the estimate against 0.140 ns (``CLOCK_SLEW_REPAIR_LIMIT``).

Candidate
=========

The candidate is this layout, this checkout's flow in build/flow/main at 5 threads. The whole sign-off with ``--record`` (build/signoff/record22, 2026-12-27 17:52 to 19:24 UTC, DRC with the kit's extra rules 5,177 s) ended:

::

   PASS  drc          3 of 3 items passed, 5177 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS sla: 31 passed; not applicable: levels, faults, record

CI (``.ci/run``) on a clean clone of commit 48cece8 with an empty HOME passed in 22 min and rebuilt the candidate's DEF and netlist byte-equal; the commits after it change only documents and run records.

The own checks (``make own-checks-log CLOCK_TREE_JOBS=1``, build/checks/own_checks.log, beside the sign-off's DRC) exit 0: the clock-tree slew at every pin, corner and mode (worst 149.5 ps at slow), the timing models within 8.2, 5.3 and 3.8 ps of the flat block, the LEF pins, the reset-crossing listing, scan shift, four-state runs, audits, flow and floorplan checks pass, and each bad-input run fails as it must. The worst-path report reads setup +0.540 ns in func at slow and hold +0.090 ns at fast.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - candidate, run 022
     - candidate, run 021
   * - setup, hold (sign-off)
     - +0.39 ns, 0
     - +0.531, +0.090 ns
     - +0.447, +0.059 ns
   * - clock insertion, skew, port skew (sign-off)
     - 2.2, 0.25, 0.5 ns
     - 1.997, 0.223, 0.090 ns
     - 2.168, 0.234, 0.100 ns
   * - slew at every tree pin (own check)
     - 150 ps
     - 149.5 ps
     - 145.2 ps
   * - timing models against the block (own check)
     - 10 ps
     - 8.2 / 5.3 / 3.8 ps
     - **11.8** / 6.5 / 4.2 ps
   * - cell area, wire (sign-off)
     - 2.85 mm2, 13.5 m
     - **2.921** mm2, **13.92 m**
     - **2.874** mm2, **13.92 m**
   * - power at the workload, IR drop
     - 238 mW, 3%
     - 225.5 mW, 0.13%
     - 222.8 mW, 0.13%
   * - synthesized cells, logic cells, utilization
     - 220,000; 61%
     - 100,716; 84,181; 63.9%
     - 100,716; 84,181; 63.2%
   * - repair and port cells, tree cells (picture legend)
     - 16,000; 9,185
     - **25,583**; 6,216
     - **23,244**; 6,375
   * - coverage, mutants
     - 90%; 85% and 70%
     - 99.7% / 99.3%; 96.7% / 100%
     - 99.7% / 99.3%; 96.7% / 100%

The limit costs 0.047 mm2 of cell area (1.6%), 2,339 repair and port cells and 2.7 mW, and it gains 84 ps of setup, 31 ps of hold and 171 ps of clock insertion. The cell area and the repair cells stay over their targets, by more than before.

Measurement
===========

``make measure`` on this layout (build/measure/run022, 214 s) counted 16,103 buffers and delay cells outside the clock trees, 6,216 tree cells and 1,067 hold cells, and power at the workload of 225.6 mW against sign-off's 225.5 mW. Of 987 hold chains, 29 insert more than 1 ns at slow, all from the register port into ``u_regs``: 1 is needed at sign-off (hold from ``reg_clk`` to ``clk`` in shift, -0.08 ns without its cells), and 28 meet hold without their cells in every mode, by 0.02 ns in shift, under the flow's 0.05 ns hold margin.

Not run, or not done
====================

* The clock-tree slew at slow is 0.5 ps within its limit, on the trunk.
* No ``--release`` run and no ``make release-1.3``: the candidate misses the round's cell-area, wire and repair-cell targets (signoff/pending).
* ``make measure-correlation`` was not run on this layout; on run 021's layout it stopped at its own first test (run 021, section Measurement). The flow's correlation with sign-off is not measured.
* The other open points of run 020 stay as they were: the six-period bound of the line reads is argued and simulated, not proved; the one-step equivalence to the RTL was not tried again; the retry-rate run does not check core 3's one 5-clock gap at 10 entries; mutant 17 survives.

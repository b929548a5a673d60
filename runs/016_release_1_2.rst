===================
016 Release 1.2
===================

Run 015 left release 1.2's layout (run 015, attempt g) signed off at ``--record`` but unreleased: its repair-cell target was missed after three attempts, and its slow and typical timing models missed the views check's 10 ps on ``scan_in[2]``. This run finds and fixes the cause of the model miss in the model's generation, and then releases attempt g with the repair-cell, hold-chain and wire items listed open. The layout, the function, the outline, the ports, pins and pin order, the RTL, the flow's settings and the locked testbench stay as they were. All runs are of 2026-12-26 in the main checkout (build/ a link to a folder under /var/cache), the flow on 5 threads.

The layout rebuilt
==================

The checkout was laid anew, so its files were newer than the saved stage databases, and ``make views`` (04:07 to 04:21 UTC, 14 min 11 s) ran the flow again from the floorplan. The final DEF was byte-equal to attempt g's (``cmp`` against build/flow/r15g), and the routed netlist was proved equal to the RTL again (EQUIVALENT).

The timing models
=================

The miss
--------

The own checks of run 015 (``make check-liberty-views``) read ``scan_in[2]`` 15.1 ps pessimistic on setup and 13.3 ps optimistic on hold at slow, 13.3 and 11.8 ps at typical, and 8.6 and 9.8 ps at fast. Every other port kept within 7.7 ps, and the differences on the scan inputs grew with the pin's capacitance (``scan_in[2]`` 0.095 pF, ``scan_in[0]`` 0.057, ``scan_in[3]`` 0.044, ``scan_in[1]`` 0.032, the others 0.005 to 0.008 pF at slow).

The two timings side by side
----------------------------

Setup of ``scan_in[2]`` at slow, read from the flat block (the views' netlist and SPEF with the functional constraints) and from the model in the check's one-instance top (same constraints, port delays moved to the same reference), with ``report_checks -fields {slew cap input_pin}`` and ``report_dcalc``:

.. list-table::
   :header-rows: 1

   * - part
     - flat block
     - model top
   * - pin load (cap at the port, set_load included)
     - 0.1154 pF: 0.0928 wire, 0.0014 delay cell, 0.0011 antenna diode, 0.020 set_load
     - 0.1154 pF: 0.0954 pin, 0.020 set_load
   * - driver sg13g2_buf_2 at the pin, delay / slew
     - 0.2554 ns / 0.3055 ns into the extracted wire (585 ohm)
     - 0.2407 ns / 0.3027 ns into the lumped pin
   * - wire to the hold delay cell, delay / slew at the cell
     - 0.0000 ns / 0.3089 ns
     - inside the arc
   * - clock at the capture side
     - 0.0733 ns at the pin, 1.9838 ns on to the register (early)
     - 0.0725 ns at the pin, the rest inside the arc
   * - data to the register / setup / check
     - 0.8327 ns / 0.3562 ns; margin -0.7949 ns
     - setup arc -0.7653 ns at 0.115 ns (clock) and 0.303 ns (data)
   * - slack
     - 2.0480 ns
     - 2.0330 ns (-15.1 ps)

The arc was then computed in the flat block the way the model writer does it: no driving cell, an ideal edge of 0.3027 ns at the port, derates as the constraints give them. Data reached the register 0.8666 ns after the port (0.0192 ns of wire, 0.3394 ns of slew at the delay cell), for a margin of -0.7624 ns: the table, read between its points (0.174 and 0.329 ns data, 0.097 and 0.174 ns clock), lies 2.9 ps from it. The reference register and the clock at the model's pin were the same in both views. So the model reads 33.9 ps more data delay than the block: the wire's own 19.2 ps, and 14.6 ps more through the delay cell because its input is 30 ps slower. The top's driver into the lumped 0.095 pF takes 14.7 ps less than the block's into the distributed wire, which leaves the 15 ps.

The 30 ps of slew is the cause. Behind no driver the timer grows a wire's slew by about 1.39 Elmore delays (0.3027 + 0.0367 ns here, 0.0264 ns of Elmore delay), while behind a driving cell it takes the slew at each load from the driver's waveform (+3.4 ps). The model writer starts every input at the port with an ideal edge, so every input arc carries that growth; the block, sign-off and the top drive the pin with a cell. A one-flop scratch block with the same wire (12 segments, 585 ohm, 0.083 pF, not kept) gave the same error (setup -14.7 ps, hold +16.0 ps).

The fix
-------

``flow/views.tcl`` now writes each model with the input wires free of resistance (1 mohm a segment in a copy of the corner's SPEF, capacitance kept, so the pins' capacitance is unchanged), so that the arcs start at the first cell with the pin's slew. On the full SPEF again it measures each input's wire delay with the constraints' derates, as the latest arrival at a timed load less the port's and the earliest, with every input given a delay of no clock and no case analysis or path exception for the measurement. ``flow/port_wires.py`` adds the late delay to the input's setup tables and takes the early one from its hold tables, and stops on any input arc that it does not know how to move, or on a check arc of an input without a measured wire. The scratch block came within 2.9 ps (setup) and 0.9 ps (hold). On release 1.2's layout 537 inputs got a wire delay (largest 19.3 ps late and 17.4 ps early, ``scan_in[2]`` at slow) and 18 drive no timed pin; ``scan_en`` and ``test_mode`` carry no arc.

``make check-liberty-views`` on the rebuilt layout, in the own checks of the release run below (before: run 015):

.. list-table::
   :header-rows: 1

   * - corner
     - largest difference, before
     - largest difference, with the fix
     - ``scan_in[2]`` setup / hold, with the fix
   * - slow_1p08V_125C
     - -15.1 ps, ``scan_in[2]`` setup
     - -7.7 ps, ``bus_req_ready`` setup
     - +0.4 / -0.8 ps
   * - typ_1p20V_25C
     - -13.3 ps, ``scan_in[2]`` setup
     - -3.1 ps, ``bus_rsp_way[1]`` setup
     - +0.3 / -0.6 ps
   * - fast_1p32V_m40C
     - +9.8 ps, ``scan_in[2]`` hold
     - -2.7 ps, ``bus_req_ready`` setup
     - -0.5 / -0.4 ps

All 2,236 compared slacks of the 1,139 ports are within the 10 ps bound at each corner, and ``rst_n`` is listed apart under its path delay as before. The check's fault target, a fast model written from a session that holds the slow corner too, still fails (``check-liberty-views-fault: the check failed on the bad input, as it must``). The LEF came out byte-equal to views/1.2's; the three Liberty files were renewed in views/1.2 (commit a55e3ad).

The wire itself is in the layout and stays: ``scan_in[0]`` to ``scan_in[3]`` reach hold delay cells away from their pins. It is listed open.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=release`` on commit a55e3ad with a clean tree (04:22 to 04:51 UTC, 28 min 54 s): make found the layout up to date, streamed the GDS again, wrote the views and pictures again (the picture of doc/layout_1_2.png came out byte-equal), and ran the own checks beside ``signoff run signoff/sla.toml --release --out build/signoff/release`` (signoff 1.6d). The report has ``release: true`` and no check left out:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  placement    3 of 3 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 142 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  crossings    6 of 6 items passed, 222 s
   PASS  macros       7 of 7 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  bench        16 of 16 items passed, 261 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   19 of 19 items passed, 273 s
   PASS  corners      12 of 12 items passed, 278 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  frozen       4 of 4 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  gatesim      24 of 24 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 640 s
   PASS  power        4 of 4 items passed, 667 s
   PASS  exceptions   3 of 3 items passed, 907 s
   PASS  clocks       16 of 16 items passed, 908 s
   PASS  constrained  19 of 19 items passed, 908 s
   PASS  sdc          23 of 23 items passed, 909 s
   PASS  rtl          7 of 7 items passed, 931 s
   PASS  ir           2 of 2 items passed, 1062 s
   PASS  routing      6 of 6 items passed, 1204 s
   PASS  lvs          10 of 10 items passed, 1239 s
   PASS  drc          3 of 3 items passed, 1333 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sla: 32 passed; not applicable: levels, faults

The record check held all 19 figures to run 015's rows of runs/signoff.csv, which are unchanged: setup +0.442 ns, hold +0.117 ns, power 227.0 mW, wire 15.37 m, 101,159 synthesized cells. Other figures of the report: clock latency 2.123 ns and skew 0.152 ns, port skew 0.086 ns, static drop 0.18% (2.17 mV), clock slew 69.5 ps at the register clock pins (typical), utilization 63.7%, 0 router and 0 DRC markers. signoff/pending holds the project's two rows, ``repair_cells`` and ``hold_chains``, which sign-off does not judge. The other notes of the run are those of run 015's record run: mutant survivor 18, 2,740 of 73,175 rtl compare points on random cycles, activity without cell delays, nominal extraction with max and min RC at 1.12 and 0.88.

Own checks
----------

``own checks: exit 0`` (build/checks/own_checks.log): audit 0 off-list instances in the final and hand-off netlists and GDS; flow check PASS in both modes; floorplan check all met; scan shift PASS (two seeds and the four-state run); four-state reset run PASS on RTL and netlist; TopMetal2 PASS; clock-tree slew at 41,446 pins at most 142.8 / 118.0 / 103.7 ps at slow / typical / fast in both modes; timing models within 7.7 / 3.1 / 2.7 ps; LEF pins agree; worst paths +0.448 ns setup and +0.118 ns hold in func. Each bad-input run failed as it must: flow check (both bad inputs), GDS layers, clock tree, LEF pins, pictures (every bad input), floorplan, timing models, four-state run and the two scan faults.

``make check-lef-pins VIEW_CHECK_LEF=views/1.1/sla.lef`` (after the release run) held release 1.1's LEF to release 1.2's DEF and pin order file: PASS, 1,141 signal pins and 2 supply pins. The two LEFs differ only in antenna figures.

Clean checkout
==============

``make release-1.2`` (05:03 to 06:51 UTC, 107 min 21 s) exported commit a55e3ad with ``git archive`` into build/releases/1.2 and ran its own ``make signoff`` there in an environment that keeps only HOME, PATH and the tool locations, as a new user's would (log build/releases/1.2.log). It synthesized the RTL, ran the flow from the netlist to GDS with the equivalence of the final netlist, wrote the views and pictures, and ran the own checks beside the whole sign-off:

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      4 of 4 items passed, 3 s
   ...                (design to lvs as in the release run, all PASS)
   PASS  drc          3 of 3 items passed, 5618 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sla: 31 passed; not applicable: lock, levels, faults
   own checks: exit 0, log build/checks/own_checks.log
   release 1.2: make signoff exit 0

The export holds no locked copy to compare with, so lock is not applicable there; it passed in the release run. The run was not a release run, so DRC ran the kit's extra rules too (0 markers). Compared with this checkout's build: the DEF and the final netlist are byte-equal, and so are the LEF, the three timing models and the placement picture (doc/layout_1_2.png). The figures equal the release run's and the README's: setup +0.442 ns, hold +0.117 ns, power 227.0 mW, clock latency 2.123 ns, skew 0.152 ns, port skew 0.086 ns, static drop 0.18%, wire 15.37 m, 84,497 logic cells, utilization 63.7%, clock slew 69.5 ps. The views check in its own checks gave 7.7 / 3.1 / 2.7 ps, as above.

CI
==

``.ci/run`` on a clean clone of commit a08e138 with an empty HOME (06:51 to 07:11 UTC) passed in 19 min 11 s, and its flow rebuilt the DEF byte-equal to attempt g's.

Not run
=======

``make release-1.0``. At ``--release`` the kit's extra DRC rules, which sign-off leaves out on a block of this size; run 015's record run and the clean-checkout run above passed them on the same layout. No new attempt at the repair-cell target was made: this run changes no layout.

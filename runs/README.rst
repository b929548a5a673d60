====
Runs
====

Every run that decided something, in order. runs/signoff.csv holds the main figures of the last recorded whole sign-off of each configuration, written by ``signoff run signoff/sla.toml --record`` (rows ``sla``, the release 1.3 candidate of run 023; the candidates of runs 022, 021, 020, 019, 018 and 017 and release 1.2's, of run 015, attempt g, came before) and ``signoff run signoff/sla_eco.toml --record`` (rows ``sla_eco``, release 1.1, run 013; that configuration lives in release 1.1's commit). Slack is the worst over modes and corners where the sign-off command measured it, else the flow's own report at the slow corner. Area is the standard-cell area without fill. Overflow is the global router's total congestion count.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth-32
     - RTL, 32 entries
     - synthesis
     - -0.65 (estimate)
     -
     -
     -
     -
     - 79,564 logic cells
     - `001 <001_first_synthesis.rst>`_
   * - synth-40
     - RTL, 40 entries
     - synthesis
     - -0.64 (estimate)
     -
     -
     -
     -
     - 88,840 logic cells
     - `001 <001_first_synthesis.rst>`_
   * - lead1
     - r1, 40 entries
     - placement
     - -1.14, -0.54 with test_mode held
     - -86.9, -3.38
     - 104 endpoints
     -
     -
     - 4.31 mm2 with macros
     - `002 <002_first_placement.rst>`_
   * - lead1
     - r1
     - GDS, sign-off of timing and layout
     - +0.391
     - 0
     - +0.060
     - 222
     - 0 router markers
     - 2.91 mm2
     - `003 <003_first_route.rst>`_
   * - main
     - r2
     - GDS, sign-off of timing, layout, decks and logic
     - +0.240
     - 0
     - +0.079
     - 321
     - 0 router markers, DRC and LVS pass
     - 2.97 mm2
     - `004 <004_main.rst>`_
   * - main, dont-use fix
     - r2
     - GDS, flow report only
     - +0.31 (flow)
     - 0
     - met (flow)
     -
     - 0 router markers
     - not recorded
     - `006 <006_cells_lockup.rst>`_
   * - main, lockup and port buffers
     - r2
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.240
     - 0
     - +0.053
     - 89
     - 0 router markers, DRC 0, LVS pass
     - 2.94 mm2
     - `006 <006_cells_lockup.rst>`_, `007 <007_signoff.rst>`_
   * - final layout, worst paths by class
     - r2
     - GDS, sta on the views' SPEF (maximum RC at slow, minimum at fast), sign-off's slack and electrical checks
     - +0.164 (sta), +0.012 (sign-off)
     - 0
     - +0.073 (sta), +0.079 (sign-off)
     -
     -
     -
     - `008 <008_worst_paths.rst>`_
   * - fixed outline, clock slew repair, inputs at pins (runs a to h)
     - r2
     - GDS, own clock-tree and view checks, sign-off's slack check
     - +0.071 (run h)
     - 0
     - +0.048 (run h)
     -
     -
     -
     - `009 <009_clock_slew_and_ports.rst>`_
   * - clean checkout of 30b647e, make signoff
     - r2
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.012
     - 0
     - +0.079
     -
     - DRC 0, LVS pass
     - 2.95 mm2
     - `010 <010_clean_signoff.rst>`_
   * - testbench cases for mutants 90 and 99
     - r2
     - function checks only (bench, coverage, mutants)
     -
     -
     -
     -
     -
     -
     - `011 <011_mutant_tests.rst>`_
   * - release 1.0, commit 868ac8f on the build of run 010
     - r2
     - GDS, whole sign-off at --release, SIGNOFF PASS
     - +0.012
     - 0
     - +0.079
     -
     - DRC 0 (main rules), LVS pass
     - 2.95 mm2
     - `012 <012_release.rst>`_
   * - release 1.1: ECO on release 1.0's routed database (6 cells added, 3 removed)
     - r2 with eco/rtl.patch
     - GDS, whole sign-off of signoff/sla_eco.toml with --record, SIGNOFF PASS
     - +0.012
     - 0
     - +0.079
     -
     - DRC 0 with extra rules, LVS pass
     - 2.95 mm2
     - `013 <013_release_1_1.rst>`_
   * - release 1.1, the same build and commit at --release
     - r2 with eco/rtl.patch
     - GDS, whole sign-off of signoff/sla_eco.toml at --release, SIGNOFF PASS
     - +0.012
     - 0
     - +0.079
     -
     - DRC 0 (main rules), LVS pass
     - 2.95 mm2
     - `013 <013_release_1_1.rst>`_
   * - release 1.1 rebuilt from commit 0622b46 in a fresh clone (``make release-1.1``)
     - r2 with eco/rtl.patch
     - GDS, whole sign-off of signoff/sla_eco.toml, SIGNOFF PASS
     - +0.012
     - 0
     - +0.079
     -
     - DRC 0 with extra rules, LVS pass
     - 2.95 mm2
     - `014 <014_release_1_2_layout.rst>`_
   * - release 1.2 layout attempts 1 to 13 (regions, lanes, tree, taps, routed repair; 8 to 12 with off-list cells)
     - r2 with release 1.1's patches folded in
     - placement to GDS; partial sign-off from attempt 6 on
     - -0.478 to +0.137 (sign-off, attempts 6, 8, 9, 10, 12)
     -
     - +0.097 to +0.125
     - 0 after repair
     - 0 (router)
     - 2.93 mm2
     - `014 <014_release_1_2_layout.rst>`_
   * - release 1.2 layout, attempt 14
     - r2 with release 1.1's patches folded in
     - GDS, sign-off of every check but DRC, 28 passed, goals open
     - +0.192
     - 0
     - +0.118
     - 0
     - 0 (router), LVS pass
     - 2.93 mm2
     - `014 <014_release_1_2_layout.rst>`_
   * - release 1.2 layout attempts 15 to 32 (tap slew, density, price of speed, repair moves, tree slew aim, gated RTL from 23 on)
     - r2 folded; from attempt 23 r3 with clock gates on the registers that held by an enable
     - GDS; partial sign-off of attempt 26
     - -1.85 to +0.54 (flow); -0.250 (sign-off, attempt 26)
     -
     - +0.10 to +0.14 (flow)
     - 0 after repair
     - 0 (router)
     - 2.89 to 2.95 mm2
     - `014 <014_release_1_2_layout.rst>`_
   * - release 1.2 layout, attempt 33
     - r3
     - GDS, whole sign-off with --record, SIGNOFF OPEN, 30 passed, goals open (setup, clock latency, skew)
     - +0.173
     - 0
     - +0.089
     - 0
     - 0 with extra rules, LVS pass
     - 2.89 mm2
     - `014 <014_release_1_2_layout.rst>`_
   * - release 1.2 closure, attempts a to i (correlated parasitics, tree step's edits, clock rule, margins, price of speed)
     - r3
     - tree step or global route for a to e; GDS and partial sign-off of f, g and h; i stopped at global route
     - +0.442 to +0.489 (sign-off, f to h); -1.190 (flow, i)
     - 0
     - +0.091 to +0.117
     - 0 after repair
     - 0 (router)
     - 2.90 mm2
     - `015 <015_release_1_2_closure.rst>`_
   * - release 1.2 layout, run 015 attempt g
     - r3
     - GDS, whole sign-off with --record, SIGNOFF PASS, 31 passed
     - +0.442
     - 0
     - +0.117
     - 0
     - 0 with extra rules, LVS pass
     - 2.90 mm2
     - `015 <015_release_1_2_closure.rst>`_
   * - release 1.2, commit a55e3ad (timing models from the first cell) at --release, the layout of attempt g rebuilt byte-equal
     - r3
     - GDS, whole sign-off at --release, SIGNOFF PASS, 32 passed; own checks exit 0
     - +0.442
     - 0
     - +0.117
     - 0
     - 0 (main rules), LVS pass
     - 2.90 mm2
     - `016 <016_release_1_2.rst>`_
   * - release 1.2 rebuilt from commit a55e3ad in build/releases/1.2 (``make release-1.2``)
     - r3
     - GDS, whole sign-off, SIGNOFF PASS, 31 passed (lock not applicable in the export); own checks exit 0
     - +0.442
     - 0
     - +0.117
     - 0
     - 0 with extra rules, LVS pass
     - 2.90 mm2
     - `016 <016_release_1_2.rst>`_
   * - repair cells of release 1.2 measured by path class and net class; synthesis tries S1 to S5 judged at placement
     - r3
     - synthesis and placement; S5 failed global route
     - -4.36 to -6.11 at placement (S1 to S4, flow)
     - 11,151 to 19,421 under 0.39 ns
     -
     -
     -
     - 2.78 to 2.79 mm2 at placement
     - `017 <017_release_1_3.rst>`_
   * - release 1.3 attempts a to j (scan_en tree, hold margin by class, region changes, SRAM lead, repeater pairs, no regions, no buffer removal, area recovery, lead 0.6 ns)
     - r3
     - GDS for a to h and j, partial sign-off of f and g; i not routed
     - +0.504 (f), +0.434 (g) at sign-off; +0.21 to +0.38 (flow, a to e); -0.03 (flow, h)
     - 0
     - +0.058 to +0.068 (f, g)
     - 0 after repair
     - 0 (router)
     - 2.865 to 2.942 mm2
     - `017 <017_release_1_3.rst>`_
   * - release 1.3 candidate, attempt g rebuilt byte-equal in build/flow/main
     - r3
     - GDS, whole sign-off with --record, SIGNOFF PASS, 31 passed; own checks exit 2 (clock-tree slew 207.8 ps)
     - +0.434
     - 0
     - +0.058
     - 0
     - 0 with extra rules, LVS pass
     - 2.86 mm2
     - `017 <017_release_1_3.rst>`_
   * - release 1.3 attempts 1 to 5 (clock wires round the SRAMs; 1 and 2 on r3; 3 to 5 on r4 with the function fixes and the least-recently-served scheduler)
     - r3, r4
     - GDS; partial sign-off of 3 (crossings, parasitics, slack, clocks, electrical passed); routed netlist of 3 not proved equal to the RTL
     - +0.419 (3, sign-off); +0.44 to +0.49 (flow)
     - 0
     - +0.049 (3)
     - 0 after repair
     - 0 (router)
     - not measured
     - `018 <018_function_fixes.rst>`_
   * - release 1.3 candidate with the function fixes (r4, round-robin scheduler), attempt 6 in build/flow/main, rebuilt byte-equal by CI
     - r4
     - GDS, whole sign-off with --record, SIGNOFF FAIL on the goal clock_skew_ns (0.400 ns), 30 passed; own checks exit 2 (timing model 14.7 ps)
     - +0.476
     - 0
     - +0.052
     - 0
     - 0 with extra rules, LVS pass
     - 2.87 mm2
     - `018 <018_function_fixes.rst>`_
   * - release 1.3 attempts 1 to 6 of run 019 (clock branches round the SRAMs; 1 to 4 on r4, 5 and 6 on r5 with review case N2 mended)
     - r4, r5
     - GDS (1 stopped at global route); sign-off's slack check of 2 to 6; whole sign-off of 6 stopped in DRC with crossings failed (a scan chain ending on a synchronizer's first stage)
     - +0.374 (4); +0.631 (5); +0.489 (6)
     - 0
     - +0.058 (4); +0.032 (5); +0.056 (6)
     - 0 after repair
     - 0 (router)
     - not measured
     - `019 <019_clock_skew_and_n2.rst>`_
   * - release 1.3 candidate (r5), attempt 7 in build/flow/main, rebuilt byte-equal by CI
     - r5
     - GDS, whole sign-off with --record, SIGNOFF PASS, 31 passed; own checks exit 0
     - +0.517
     - 0
     - +0.046
     - 0
     - 0 with extra rules, LVS pass
     - 2.84 mm2
     - `019 <019_clock_skew_and_n2.rst>`_
   * - release 1.3 run 020: leaf step on run 019's netlist (build/flow/leaf); layouts 1 and 2 of the mended netlist (leaf step; trunk step with the routed tree repair)
     - r5; r6
     - GDS; sign-off's slack check of each: spread 0.192 ns (leaf); 1: insertion 2.481 ns over the 2.2 ns goal; 2: spread 0.297 ns over 0.25 ns
     - +0.632 (leaf); +0.490 (1); +0.473 (2)
     - 0
     - +0.052; +0.050; +0.047
     - 0 after repair
     - 0 (router)
     - not measured
     - `020 <020_starved_core_and_retry_rate.rst>`_
   * - release 1.3 candidate (r6: least-recently-served line reads, queues' spare entries read as zero), layout 3
     - r6
     - GDS, whole sign-off with --record, SIGNOFF PASS, 31 passed; own checks fail on clock-tree slew (150.8 ps, one net)
     - +0.457
     - 0
     - +0.051
     - 0
     - 0 with extra rules, LVS pass
     - 2.88 mm2
     - `020 <020_starved_core_and_retry_rate.rst>`_
   * - release 1.3 candidate (r6), leaf step checking the net that feeds a leaf
     - r6
     - GDS, whole sign-off with --record, SIGNOFF PASS, 31 passed; own checks fail on the slow timing model (11.8 ps, one input hold)
     - +0.447
     - 0
     - +0.059
     - not read
     - 0 with extra rules, LVS pass
     - 2.87 mm2
     - `021 <021_leaf_feed_slew.rst>`_
   * - release 1.3 candidate (r6), data pins within 1.0 ns of slew, in build/flow/main
     - r6
     - GDS, whole sign-off with --record, SIGNOFF PASS, 31 passed; own checks exit 0
     - +0.531
     - 0
     - +0.090
     - not read
     - 0 with extra rules, LVS pass
     - 2.92 mm2
     - `022 <022_data_slew_limit.rst>`_
   * - release 1.3 candidate (r7: bus snoops held at issue for merge-buffer room), inverting SRAM clock taps, in build/flow/main
     - r7
     - GDS, whole sign-off with --record, SIGNOFF PASS, 31 passed; own checks exit 0
     - +0.483
     - 0
     - +0.041
     - 583
     - 0 with extra rules, LVS pass
     - 2.90 mm2
     - `023 <023_room_at_issue.rst>`_
   * - release 1.3 candidate (r8: four cores at one line per four clocks), corner and split branches paired, in build/flow/main
     - r8
     - GDS, whole sign-off with --record, SIGNOFF PASS, 31 passed; own checks exit 0
     - +0.643
     - 0
     - +0.065
     - 1,748
     - 0 with extra rules, LVS pass
     - 2.89 mm2
     - `024 <024_four_core_rate.rst>`_

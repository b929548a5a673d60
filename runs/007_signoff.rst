=================================
007 Whole sign-off of the layout
=================================

The layout of runs/006 (build/flow/main, lockup flop, port buffers, approved cells only) went through one whole sign-off run in both modes at the three corners, with signoff/pending empty (``signoff run signoff/sla.toml --out build/signoff/sla``, signoff 1.6d, about two hours). DRC took most of it (7,132 s, the extra rules split over several processes). Every check passed but ``record``, which compares the main figures with runs/signoff.csv. That file did not exist yet, and it is written by a run with ``--record``:

::

   error run: runs/signoff.csv has no row for sla: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - build/signoff/main1 (004)
     - build/signoff/sla
   * - setup slack, worst of modes and corners (ns)
     - +0.240
     - +0.240
   * - hold slack, worst (ns)
     - +0.079
     - +0.053 (fast corner)
   * - clock-pin slew at typical (ps), clock skew (ns)
     - 71.9, 0.364
     - 77.1, 0.220
   * - port skew (ns)
     - not recorded
     - 0.080
   * - utilization after the tree and repair
     - 64.6%
     - 64.1%
   * - workload power (mW)
     - did not run
     - 248.7 (macros 75.4, clock 42.8)
   * - static IR drop, worst rail
     - did not run
     - 0.15% (1.83 mV)
   * - DRC, LVS
     - pass, pass
     - 0 markers, pass

Checks that passed with a note: DRC did not check density; DRC and LVS read the SRAMs as the kit's black boxes; the rtl check rests 2,909 of 73,175 compare points (SRAM data pins) on 20,000 random cycles instead of a proof, which the equivalence job in tools/ covers; the drop is static, with ideal supplies at the 484 feed points of each rail.

Verdict lines of the run:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  antenna      1 of 1 items passed, 183 s
   PASS  crossings    6 of 6 items passed, 287 s
   PASS  macros       7 of 7 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  parasitics   3 of 3 items passed, 381 s
   PASS  electrical   19 of 19 items passed, 382 s
   PASS  bench        16 of 16 items passed, 402 s
   PASS  corners      12 of 12 items passed, 418 s
   PASS  slack        42 of 42 items passed, 423 s
   PASS  coverage     3 of 3 items passed, 484 s
   PASS  gatesim      24 of 24 items passed, 683 s
   PASS  power        4 of 4 items passed, 882 s
   PASS  mutants      2 of 2 items passed, 890 s
   PASS  routing      6 of 6 items passed, 1179 s
   PASS  rtl          7 of 7 items passed, 1192 s
   PASS  exceptions   3 of 3 items passed, 1229 s
   PASS  constrained  19 of 19 items passed, 1230 s
   PASS  clocks       16 of 16 items passed, 1230 s
   PASS  sdc          23 of 23 items passed, 1231 s
   PASS  ir           2 of 2 items passed, 1468 s
   PASS  lvs          10 of 10 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 7132 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sla (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second whole run on the same layout with ``--record`` (``--out build/signoff/sla_rec``, about two hours) gave the same figures and wrote runs/signoff.csv, which is committed as the sign-off command wrote it. Its verdict lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  macros       7 of 7 items passed, 183 s
   PASS  crossings    6 of 6 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 329 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  electrical   19 of 19 items passed, 338 s
   PASS  bench        16 of 16 items passed, 339 s
   PASS  corners      12 of 12 items passed, 344 s
   PASS  slack        42 of 42 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 393 s
   PASS  gatesim      24 of 24 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 717 s
   PASS  power        4 of 4 items passed, 767 s
   PASS  routing      6 of 6 items passed, 1029 s
   PASS  rtl          7 of 7 items passed, 1061 s
   PASS  exceptions   3 of 3 items passed, 1070 s
   PASS  constrained  19 of 19 items passed, 1071 s
   PASS  clocks       16 of 16 items passed, 1071 s
   PASS  sdc          23 of 23 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 1281 s
   PASS  lvs          10 of 10 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 6793 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sla: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================
010 Clean-checkout sign-off
================================

A fresh clone of commit 30b647e, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` as one command on 2026-12-25 from 00:03 to 02:15 UTC (PNR_THREADS 8). It rebuilt cells, synthesis, equivalence, the flow to GDS, the views and the pictures, and then ran the own checks beside the whole sign-off (``signoff run signoff/sla.toml --record``, signoff 1.6d). DRC took 6,888 s of it. The verdict lines:

::

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  electrical   19 of 19 items passed, 542 s
   PASS  drc          3 of 3 items passed, 6888 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sla: 30 passed; not applicable: frozen, levels, faults, record

The own checks (build/checks/own_checks.log) ended with ``own checks: exit 0``:

::

   AUDIT PASS: 0 off-list instances
   FLOW CHECK PASS
   FLOORPLAN CHECK: all met
   SCAN SHIFT PASS
   FOUR STATE PASS build/checks/four_state/netlist.log
   GDS LAYERS PASS
   clock slew slow_1p08V_125C func: 45090 pins, worst 0.1259 ns at clkbuf_2_0__f_u_merge_buf_g_entry_29__u_entry__0004_/A (limit 0.150 ns, sla_func.sdc): pass
   check_liberty_views: PASS, 3 corners
   check_lef_pins: PASS, 1141 signal pins and 2 supply pins agree in the LEF, DEF and pin order

Each own check's bad-input run failed, as it must, in the same log.

The record was renewed on purpose, because run 009 moved setup slack by more than 2% of the period. Old and new rows of runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - this run
   * - setup slack (ns)
     - +0.240
     - +0.012
   * - hold slack (ns)
     - +0.053
     - +0.079
   * - power (mW)
     - 248.7
     - 250.9
   * - cell area (um2)
     - 2,935,470
     - 2,950,922
   * - wire length (um)
     - 12,126,600
     - 11,483,898
   * - synthesized cells, timed endpoints, outline
     - 105,669, 101,158, 7,162,322 um2
     - unchanged

Setup slack is the one figure outside 2%. The run was not compared against the old record, since ``--record`` writes rather than compares. Release 1.0 (``--release``) was not run in this session.

============================
003 First route and sign-off
============================

The r1 netlist went on from placement to GDS in about 15 minutes (build/flow/lead1). Repair after the clock tree, with the constraints sourced again, met setup with +0.53 ns at global route. Detailed routing ended with no router marker. The sign-off command then ran its timing and layout groups (``signoff run signoff/sla.toml --only timing,layout --out build/signoff/lead1``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow_1p08V_125C
     - +0.391 ns
   * - hold slack, fast_1p32V_m40C
     - +0.060 ns
   * - clock skew / latency (slow)
     - 0.248 / 2.83 ns
   * - clock-pin slew at typical
     - 76.8 ps
   * - port skew
     - 0.137 ns
   * - utilization
     - 63.6%

Every timing check passed in both modes at all three corners (slack 42 of 42, clocks, electrical, sdc, constrained, exceptions). Two checks failed:

- antenna: one net into an SRAM address pin at a ratio of 204.2 against 200. The flow's own check had passed it. The flow now repeats antenna repair with a 15% margin on the global routes before detailed routing, and the next run (004) passed.
- power and ir did not run, because the bench did not yet build in sign-off's file list. The file list was corrected.

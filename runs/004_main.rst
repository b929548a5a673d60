=========================================
004 Layout sign-off of build/flow/main
=========================================

The r2 netlist (88,840 logic cells, MERGE_ENTRIES = 40) ran through the final flow scripts to GDS in about 12 minutes at 8 threads (build/flow/main). The router left no marker, and the flow's own report showed no setup or hold violation. The sign-off command then ran every group but function (``signoff run signoff/sla.toml --only timing,layout,decks,logic --out build/signoff/main1``, 1 hour 51 minutes, of which DRC took 1 hour 51 minutes on one core for the extra rules).

.. list-table::
   :header-rows: 1

   * - figure
     - build/signoff/lead1
     - build/signoff/main1
   * - setup slack (ns)
     - +0.391
     - +0.240
   * - hold slack (ns)
     - +0.060
     - +0.079
   * - clock-pin slew at typical (ps)
     - 76.8
     - 71.9
   * - utilization
     - 63.6%
     - 64.6%
   * - antenna
     - 1 net at 204/200
     - pass
   * - DRC, LVS
     - not run
     - pass, pass

Failed and since mended in the configuration: structure (eleven unused reg_wdata bits, now under [[allow]]) and crossings (the register reset's copy into clk, now listed as a reset crossing). Power and ir did not run, because that run still read the old bench file list. Not run: the function group, which ran separately (runs/005_mutants.rst).

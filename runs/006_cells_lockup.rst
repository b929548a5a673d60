==========================================================
006 Approved cells in the layout, lockup flop, port buffers
==========================================================

The last layout of the first full pass (004) held 545 off-list cells, 539 sg13g2_inv_1 and 6 sg13g2_and3_1. Counting them in each stage's database of build/flow/main showed where they came from.

.. list-table::
   :header-rows: 1

   * - database
     - sg13g2_inv_1
     - sg13g2_and3_1
   * - 2_floorplan
     - 6,340
     - 40
   * - 3_3_place_gp
     - 569
     - 19
   * - 4_cts
     - 539
     - 6
   * - 5_route
     - 539
     - 6

The synthesized netlist had none, so the floorplan stage made them. That stage repairs timing after our floorplan hook (unbuffer, size up, swap), and it is the only repairing stage that does not set the dont-use list. The later stages set it and replaced most of the cells, but not all. The floorplan hook now sets the list itself. After that change the audit of the final netlist and GDS found 0 off-list instances (``make check-audit``).

In the next layout the repair after the clock tree folded the inverter behind ``core0_upd_ready`` into the logic, so the port drove an and3, an or2 and an a21oi. The sign-off run on that layout (stopped once this showed) failed one item:

::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core0_upd_ready

After repair, the clock-tree stage now puts a buffer back on every input whose net reaches a gate other than a buffer, inverter, delay or antenna cell. On that run's clock-tree database it restored the buffer on ``core0_upd_ready`` and touched no other port. In the layout below no port needed it.

The same layout takes the lockup flop of second-review case 6. The scan stitch places one sg13g2_sdfrbp_2 (``scan_lockup``) on inverted ``reg_clk`` between the last register-port flop and the first core flop of chain 7. The floorplan check traces 2,906 to 2,907 flops on the chains and one ``reg_clk`` to ``clk`` junction. The shift check counts the lockup flop as a stage that adds no cycle, and its shift simulation of chain 7 over 2,906 cycles passed with both seeds and in the four-state run.

.. list-table::
   :header-rows: 1

   * - figure
     - 004
     - dont-use fix only
     - this run
   * - off-list instances (netlist, GDS)
     - 545, 545
     - 0, 0
     - 0, 0
   * - flow's worst slack, slow corner (ns)
     - not recorded
     - +0.31
     - +0.48
   * - inputs without a port buffer
     - 0
     - 1
     - 0
   * - router markers
     - 0
     - 0
     - 0
   * - scan flops on chains
     - 23,253
     - 23,253
     - 23,254 (one lockup)

The whole sign-off on this layout is in runs/007_signoff.rst.

================
SLA integration
================

The SLA is one flat hard block with ten tag SRAMs inside. The chip connects the coherent bus on its west edge, the four cores on its east edge in core order from the north, and clocks, resets, the register port and scan on its north edge. These notes list what the chip must supply and keep to. Ports, encodings and registers are defined in the SLA interface, and the floorplan, budgets and power grid in the SLA specification.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
   * - ``clk``
     - 128 MHz (7.8125 ns)
     - 25 MHz (40 ns), from the same tester source as ``reg_clk``
   * - ``reg_clk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 25 MHz (40 ns), from the same tester source as ``clk``
   * - ``rst_n``, ``reg_rst_n``
     - active low, asserted asynchronously, at least 100 ns
     - held high, because ``test_mode`` bypasses the reset synchronizers
   * - ``scan_en``, ``test_mode``
     - held low
     - held high

The two clocks are asynchronous in ``func``, and the block synchronizes everything that crosses between them.

In ``shift`` the block tolerates up to about 20 ns of skew between ``clk`` and ``reg_clk`` at its pins, because chain 7 crosses from ``reg_clk`` to ``clk`` through a lockup flop on the falling edge of ``reg_clk``. Chain 7 shifts in as many cycles as it has shift stages (see the chain report of the scan check), one fewer than its flop count.

Reset sequence
--------------

1. Assert ``rst_n`` and ``reg_rst_n`` together for at least 100 ns, with both clocks running.
2. Release them in either order. Each is released inside the block two edges of its own clock later.
3. The block then clears every tag row, which takes 512 ``clk`` cycles (4.0 us). During the clear ``bus_req_ready`` and every ``coreN_lk_ready`` stay low, no core message is sent, and ``reg_ack`` stays low. A register request raised meanwhile is carried out once when the clear is done.
4. In the first cycle after the clear the block can accept a snoop, a lock command or a register access. STATUS bit 0 reads 1 from then on.

Either reset can also be applied alone, in traffic. ``rst_n`` alone clears the whole core domain and drops snoops, lock commands and messages in flight without a response, so the bus and the cores must drop their own outstanding state for the block at the same time. ``reg_rst_n`` alone clears only the register side, and an access in flight is carried out at most once.

Register programming
====================

The reset values form a working slot table: one slot of 16 clocks (``SLOT_LENGTH`` 15, ``LAST_SLOT`` 0) with a budget of 15 for every core. Traffic can therefore start as soon as the clear is done, and the table can be programmed later.

1. Read ID (0x00) and check 0x534C_4101. The first access completes only after the tag clear.
2. Write SLOT[0] to SLOT[n] (0x10 to 0x1F) with the budgets of each used slot.
3. Write SLOT_CONFIG (0x01) with ``SLOT_LENGTH`` and ``LAST_SLOT`` = n.

Every core must have a budget above zero in at least one slot from 0 to ``LAST_SLOT``. A core without one never receives a message, and any snoop retried because of its pending messages is retried forever. Writing the slots before SLOT_CONFIG avoids using a slot that still holds an old value.

A budget counts messages, and an update takes four beats. To keep one update line per four clocks to a core, its budgets over one pass of the table must add up to at least a quarter of the table's length in clocks. The reset values allow 15 messages in 16 clocks, well over the 4 updates that a port can carry in that time.

Obligations of the bus and the cores
====================================

* A snoop is named by its source agent and request id, and the bus must never have two snoops with the same name outstanding.
* A sender keeps valid and the payload stable until the transfer, and never waits for ready before raising valid.
* The bus must take every response. ``bus_rsp_valid`` has no ready.
* The bus must re-send every snoop answered RETRY, and it must re-send the retried snoops of each bank in the order of their responses. The bank retries every other snoop until the first retried one comes back, so a bus that re-sends in another order only collects more retries and loses its own order.
* A core that receives NO_VICTIM for a read must not keep the line.
* The cores must take their messages eventually (``coreN_upd_ready``), because retried snoops and unlock completions wait for delivery.
* A core must always take ``coreN_lk_done``, which has no ready.
* A core must treat a beat whose check byte decodes as a double error as poisoned data, not correct it.

Physical integration
====================

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the block with the SRAM macros merged in
   * - LEF
     - outline, pins on Metal2 to Metal5, supply pins on TopMetal1, obstructions up to TopMetal1, nothing on TopMetal2
   * - Liberty
     - timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each written in a session with only that corner loaded
   * - netlist
     - the final netlist with scan stitched
   * - SPEF
     - parasitics of the final layout for each corner
   * - SDC
     - one set for ``func`` and one for ``shift``
   * - pin order
     - edge and order of every pin, as the floorplan places them
   * - cell list set-up
     - the script that derives the approved cell list from the kit's Liberty

The top-level Makefile builds every view from a clean checkout.

Timing at the boundary
----------------------

Each port's budget counts from the mean arrival of its clock at the block's registers. The block's clock insertion delay is inside the Liberty model's arcs, so the chip balances its clock to the block's clock pins and does not add the insertion delay again. The budgets assume a driver no weaker than sg13g2_buf_2 on every input and at most 20 fF on every output. A chip that differs times the boundary with the model.

Power
-----

The block's VDD and VSS pins are its TopMetal1 straps. They run north to south over the whole block, 4 um wide, one strap of each net every 100 um, the two nets 50 um apart. The chip feeds them from its own TopMetal2 straps, which run east to west, with TopVia2 at every crossing.

The block's static drop was planned, and is checked at sign-off, with feed points at those crossings and with the chip's straps of each net every 200 um from north to south. The block's limit of 3% per rail is its share of the chip's budget. The chip's own drop to the feed points comes on top of it. By estimate the block stays inside its share even when each strap is fed only at its north and south ends, but sign-off judges only the planned feed pattern.

TopMetal2 is reserved for the chip, and the block draws nothing on it. Where the chip's TopMetal2 lines over the block are wider than 5 um and run side by side for more than 50 um, they must keep 5 um apart.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop. In ``shift`` every port has 10 ns of the 40 ns period. The chain lengths come with the scan stitch of the final layout.

================
SLA integration
================

The SLA is one flat hard block with ten tag SRAMs inside. The chip connects the coherent bus on its west edge, the four cores on its east edge in core order from the north, and clocks, resets, the register port and scan on its north edge. The south edge has no pins. The block runs from one supply pair, VDD and VSS, which it takes from the chip's TopMetal2 through its own TopMetal1 straps. These notes give what the chip must supply and keep to. Ports, encodings and registers are defined in the SLA interface, and the floorplan, budgets and power grid are derived in the SLA specification.

The figures below are of the final layout, the one with the clock slew repair and with the first cell of every input and the driver of every output beside its pin (run 009). Where a figure still comes from the earlier layout of sign-off run 007, the text says so. The results of the final sign-off run, static drop and power among them, are in the README, section Targets and results.

Release 1.3 candidate
=====================

The release 1.3 candidate mends six faults of release 1.2's function and one that its own retry list brought in, and lays the block out anew (SLA releases, section Release 1.3 candidate). It is not released, so release 1.2 stays current. The outline, ports, pins and pin order are release 1.1's, as in release 1.2. What changes for the chip:

* Retries (SLA interface, Busy lines and retries). Each bank keeps a list of up to five retried snoop names and decides the snoops of a bank in the order in which the bus first sent them. The bus may present a new snoop to a bank before it has sampled a RETRY from that bank. After that RETRY it must send the bank nothing, re-sends included, until every snoop sent to the bank before it has been answered, then re-send the retried snoops in the order of their first RETRY, and send no new snoop until each has been re-sent, which release 1.2 did not ask. The responses to retried snoops then come in the order of the list. A bus that sends earlier, or re-sends in the order of the responses, gets responses out of the list's order and loses update rate. In release 1.2 a newer write sent in that window could be decided ahead of an older retried write to the same line, which then kept the older data.
* Merge-buffer room (SLA interface, Busy lines and retries). A bank holds a bus snoop in its queue while the merge buffer has no room for it, counting the entries that the cores are about to release, so a buffer filled by updates lowers ``bus_req_ready`` instead of answering RETRY while the cores take their beats. One update line per four clocks then reaches each core, at 10 and at 40 entries, whatever the number of cores that receive updates at once: with all four receiving at the bus's full rate of one snoop per clock, each core's 100 updates start over 401 clocks, 396 being one line per four (run 024). Release 1.2 gave 450 clocks there.
* Delivery (SLA interface, Slot budgets). Line reads go to the core served least recently among those with budget and room, and a core that holds its port takes no reads from the others. A core that holds ``coreN_upd_ready`` high, with a message waiting and budget in a used slot, therefore starts a message within six periods of the slot table plus eight clocks, whatever the other cores do. In release 1.2 two cores that stalled their ports could keep a third from receiving anything.
* Register port resets (SLA interface, Register handshake and Reset and start-up). ``rst_n`` alone no longer touches ``reg_ack`` or ``reg_rdata``: it withdraws a request not yet acknowledged at the third ``reg_clk`` edge after it asserts (the fourth where it falls close to an edge), which is carried out once after the clear, and an acknowledged access keeps ``reg_ack`` high until the master drops ``reg_req``. ``reg_rst_n`` alone now applies a register write whole or not at all. In release 1.2 ``rst_n`` cleared these outputs between ``reg_clk`` edges, so a master slow to drop ``reg_req`` could have its acknowledged write started again and its next write lost, and ``reg_rst_n`` alone could apply part of a write.
* ``scan_en``: its arrival at the scan enables and the clock gates' test enables is timed in neither mode (section Scan), as in every release.
* Timing models (views/1.3): every compared slack of each model agrees with the flat block within the views check's 10 ps (5.5 and 4.0 ps at slow and typical on ``bus_req_ready`` setup, 2.7 ps at fast on ``bus_req_cmd[16]`` hold; run 024).

Release 1.2
===========

Release 1.2 is a new layout of release 1.1's function, and the chip can take it in release 1.1's place: the outline, ports, pins, pin order, supply straps and feed points are release 1.1's (sign-off's frozen check against release 1.1's outline, rows, macros and pins). It is the current release (SLA releases, section Release 1.2); release 1.1 is the one before. The sections after this one give release 1.1's figures unless they say otherwise, and this section says what changes for the chip from release 1.1. The figures here are of run 015, attempt g, release 1.2's layout, from its whole sign-off with ``--record`` (run 015) and with ``--release`` (run 016, the same figures), its timing models as run 016 writes them, and ``make measure`` (run 015). What changes for the chip:

* LEF (views/1.2): the same pins and obstructions as release 1.1, and other antenna figures on the pins, since they follow the wires inside. The pin order is unchanged: ``make check-lef-pins VIEW_CHECK_LEF=views/1.1/sla.lef`` holds release 1.1's LEF to release 1.2's DEF and pin order file (PASS, 1,141 signal pins and both supply pins, run 016), apart from the antenna figures the two LEFs differ in nothing, and sign-off's frozen check holds the pins to release 1.1's.
* Timing models (views/1.2): written from the new layout, one corner per session, as before, and with each input's arcs starting at its first cell (section Accuracy of release 1.2's models below). The clock-tree-path arcs below are at the slow corner with a sharp input transition.
* ``scan_in[0]`` to ``scan_in[3]`` enter a hold delay cell that lies away from the pin, so their pins carry 0.032 to 0.095 pF at the slow corner (``scan_in[2]``: 585 ohm of wire), where the other 551 inputs carry at most 0.019 pF (``bus_req_data[87]``) and the other scan inputs at most 0.008 pF (slow model's pin capacitance). The chip's driver sees that wire as load. Their paths keep 2.05 ns of setup and 0.74 ns of hold slack at slow in the flat block (view check).
* The RTL gates the clock of 6,536 more registers, 18,612 of 23,254 in all (the ingress bank slots, the delivery queues and the merge entries' message and flags; specification, section Clocks), with ``scan_en`` on every gate's test enable as before. The ports' behaviour is unchanged, and the block has 2,392 clock gates.
* ``scan_in[7]`` is timed on ``reg_clk`` in ``func``, the clock of the flop that it enters, so the chip constrains it from the block's functional SDC with that clock. ``rst_n`` keeps its ``set_max_delay -ignore_clock_latency`` bound, which the models do not carry: they overstate its setup slack by 1.53, 1.01 and 0.71 ns at slow, typical and fast (view check of run 016), so the chip constrains it from the block's functional SDC.
* In ``shift`` the block's constraints hold both resets inactive, as the tester must.
* Power at the sign-off workload (typical corner): 227.0 mW, against 250.9 mW in release 1.1. The grid and its feed points are unchanged.
* Port timing: the registers on port paths arrive within 0.086 ns of the clock's mean (port skew), against 0.248 ns in release 1.1, so the budgets at the pins hold with less spread.

.. list-table:: Clock arrival at the block's registers (ns), release 1.1 and release 1.2
   :header-rows: 1

   * - clock, corner
     - mean, sign-off (1.1)
     - mean, sign-off (1.2)
     - clock-tree-path arcs, min to max (1.1)
     - clock-tree-path arcs, min to max (1.2)
   * - ``clk``, slow_1p08V_125C
     - 3.190
     - 2.123
     - 2.343 to 3.195
     - 1.469 to 2.075
   * - ``clk``, typ_1p20V_25C
     - 2.058
     - 1.413
     - 1.472 to 2.007
     - 0.999 to 1.411
   * - ``clk``, fast_1p32V_m40C
     - 1.425
     - 1.006
     - 1.001 to 1.355
     - 0.733 to 1.031
   * - ``reg_clk``, slow_1p08V_125C
     - 0.709
     - 1.628
     - 0.556 to 0.561
     - 1.517 to 1.557
   * - ``reg_clk``, typ_1p20V_25C
     - 0.456
     - 1.061
     - 0.355 to 0.358
     - 0.994 to 1.030
   * - ``reg_clk``, fast_1p32V_m40C
     - 0.310
     - 0.744
     - 0.242 to 0.246
     - 0.703 to 0.737

Accuracy of release 1.2's models
--------------------------------

The view check (``make check-liberty-views``, section Accuracy of the model below) first found the slow and typical models 15.1 and 13.3 ps pessimistic on ``scan_in[2]`` setup, and the fast one 9.8 ps optimistic on its hold, against the 10 ps bound. The cause is in the model's generation. The tool that writes the model starts each input's arcs at the port with an ideal edge and carries it through the wire to the first cell by its rule for a wire behind no driver, which adds about 1.39 Elmore delays of the wire to the slew. The block, timed with the constraints' sg13g2_buf_2 at the pin, and the one-instance top, which drives the model's pin with the same cell, take the wire's slew from the driver's waveform instead, and grow it by 3 ps. ``scan_in[2]`` has the longest input wire (585 ohm, 0.093 pF at slow, to a hold delay cell). At slow its arcs were written with 0.339 ns at the delay cell where the block has 0.309 ns, which costs 14.6 ps through the cell, and with the wire's 19.2 ps delay; the top's driver into the pin's lumped 0.095 pF is 14.7 ps faster than into the block's wire. The table points and the reference were not the cause: the setup arc read between its points lies 2.9 ps from the one computed at the pin's 0.303 ns and the clock's 0.115 ns, and the clock arrives at the model's pin within 1 ps of the block's.

The models are now written with the input wires free of resistance, their capacitance kept, so each input's arcs start at its first cell with the pin's slew and the pin's capacitance is unchanged. Each input's wire delay is then measured on the extracted wire with the constraints' derates (the latest arrival at a timed load less the port's, and the earliest) and added to its setup arcs and taken from its hold arcs (``flow/views.tcl``, ``flow/port_wires.py``): 19.3 ps late and 17.4 ps early on ``scan_in[2]`` at slow. The bound stays 10 ps and every port is compared. On release 1.2's layout:

.. list-table:: Largest difference between model and flat block, release 1.2 (``make check-liberty-views``: before the fix in run 015, with it in run 016)
   :header-rows: 1

   * - corner
     - before the fix
     - with the fix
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

A negative difference is a model that is pessimistic. With the fix the models read the setup of ``scan_in[0]`` to ``scan_in[3]`` up to 1.6 ps more optimistic than the block, and their hold up to 2.0 ps more pessimistic; before it, the other three were up to 5.1 ps pessimistic on setup and 4.3 ps optimistic on hold. ``rst_n`` stays apart, under its path delay, as below.

The skew of ``clk`` over its 23,183 flops, derates at 1 and midway between early and late (``make measure``: release 1.1 in run 014, release 1.2 in run 015, attempt g), is 0.163 ns at slow, 0.132 ns at typical and 0.128 ns at fast in release 1.2, against 0.514, 0.314 and 0.207 ns in release 1.1. Sign-off, with the 5% derates, gives 0.152 ns at slow (0.536 ns in release 1.1). The 70 ``reg_clk`` flops lie within the spread of its clock-tree-path arcs above (at most 0.04 ns).

``reg_clk`` now arrives nearly as late as ``clk``, because delay cells at its root bring it toward ``clk``'s mean arrival for the shift mode, where both clocks come from one source. A chip tree that balances to the clock-tree-path arcs keeps the register port's budgets as before. The spread of ``clk`` arrivals at slow, derates at 1, is 0.163 ns over the 23,183 flops, with a mean of 2.121 ns, and the SRAM clock pins lead their capture flops by 0.40 to 0.53 ns, 0.46 ns on average (``make measure`` on run 015, attempt g). The release 1.2 columns are attempt g's; attempt 33 of run 014, the first layout, had a mean of 2.313 ns and a skew of 0.681 ns at slow.

Release 1.1
===========

Release 1.1 is a functional ECO on the routed layout of release 1.0. It changes when the bus gets a RETRY for lack of merge-buffer space: a decision now counts the free entries less the other bank's entry write in the same clock, so all 40 entries are used and 40 locked-line updates are absorbed without a retry, where release 1.0 took 38 (39 back to back). The rule as seen at the ports is in the SLA interface, section Busy lines and retries. Nothing else changes for the chip:

* outline, pins, pin order file, LEF, supply straps and feed points are those of release 1.0 (the LEF and pin order file are equal byte for byte),
* the clock tree, the scan chains and their order are unchanged, since the ECO adds no register,
* the netlist, GDS and SPEF change by 6 cells added and 3 removed, and 12 existing nets rerouted (8 that the patch touches and 4 beside them), with no cell moved or resized,
* the timing models of release 1.1 (committed in ``views/1.1``) replace those of release 1.0.

The new wires run beside some long nets, whose coupling changed, so the port arcs of the models moved by up to 42 ps at the slow corner (``core2_upd_data[38]``, whose internal net gained 13 fF), 25 ps at typical and 14 ps at fast. The slow model's minimum ``clk`` period moved from 7.390 to 7.590 ns, because the patched free-entry path to the tag pipelines now has about 0.22 ns of the slack that the model uses for it. The port budgets are met as in release 1.0, and the figures below that come from release 1.0's layout hold for release 1.1 unless the text says otherwise.

Outline and pins
================

The die is 3,371.52 um wide (west to east) and 2,124.36 um tall, with its origin at the south-west corner. The core is 3,327.36 x 2,079.00 um and runs from (22.08, 22.68) to (3,349.44, 2,101.68) um. The margin between them holds the power ring. Every coordinate in these notes counts from the die origin.

Signal pins are on Metal2 on the north edge and on Metal3 on the west and east edges. None uses Metal4 or Metal5. The pin placer packs each group near the logic that it serves at two routing tracks (0.96 um on Metal2, 0.84 um on Metal3), so a group is much shorter than the edge region it was allowed. The extents below are taken from the pin order file of the final layout, which ``make check-lef-pins`` found to agree with its DEF and LEF pin for pin.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layer
     - extent (um)
   * - north
     - clocks and resets (``reg_clk``, ``reg_rst_n``, ``rst_n``, ``clk``)
     - 4
     - Metal2
     - x 2,942.88 to 2,945.76
   * - north
     - register port
     - 75
     - Metal2
     - x 2,959.20 to 3,268.32
   * - north
     - scan and test
     - 18
     - Metal2
     - x 3,274.08 to 3,290.40
   * - east
     - core 0 update port
     - 120
     - Metal3
     - y 1,871.94 to 1,733.34
   * - east
     - core 0 lock port
     - 40
     - Metal3
     - y 1,614.90 to 1,582.14
   * - east
     - core 1 update port
     - 120
     - Metal3
     - y 1,581.30 to 1,481.34
   * - east
     - core 1 lock port
     - 40
     - Metal3
     - y 1,094.94 to 1,062.18
   * - east
     - core 2 update port
     - 120
     - Metal3
     - y 1,061.34 to 961.38
   * - east
     - core 2 lock port
     - 40
     - Metal3
     - y 671.58 to 543.06
   * - east
     - core 3 update port
     - 120
     - Metal3
     - y 542.22 to 442.26
   * - east
     - core 3 lock port
     - 40
     - Metal3
     - y 152.46 to 119.70
   * - west
     - snoop response
     - 50
     - Metal3
     - y 1,712.34 to 1,671.18
   * - west
     - bus request
     - 354
     - Metal3
     - y 1,670.34 to 214.62

A few groups have pins set apart from their packed run, which makes their extent longer than the run:

* Register port: ``reg_wdata[31:25]``, ``reg_wdata[23:21]`` and ``reg_wdata[19]`` sit at x 3,258.72 to 3,268.32, 239 um east of the other 64 pins.
* Core 0 update port: ``core0_upd_ready`` and ``core0_upd_valid`` sit at y 1,738.38 and 1,733.34, about 22 um south of the other 118.
* Core 2 lock port: 34 pins are packed from y 543.06 to 570.78, ``core2_lk_unlock`` sits at 592.62, and ``core2_lk_valid``, ``core2_lk_ready``, ``core2_lk_done`` and ``core2_lk_status`` at 668.22 to 671.58.
* Bus request: 328 pins are packed from y 214.62 to 506.10, 17 command bits, ``bus_req_valid`` and ``bus_req_ready`` are spread from 516.18 to 648.06, and ``bus_req_cmd[63:57]`` sit at the north end, 1,661.10 to 1,670.34.

That is 97 pins on the north edge, 640 on the east and 404 on the west, 1,141 signal pins in all. North pins sit at y = 2,124.00, east pins at x = 3,371.16 and west pins at x = 0.36. Within a group the pin placer chose the order, which is not bit order (``reg_rdata[0]`` is followed by ``reg_rdata[10]``), so the chip must take the order from the pin order file.

Pin order file
--------------

The pin order file ``sla_pins.txt`` is a hand-off view. ``make views`` writes it from the final DEF with ``scripts/pin_order.py``. It opens with one comment line and then holds one line per signal pin:

::

   north 4 clk Metal2 2945.760 2124.000

The fields are the edge, the pin's index along that edge counted from 1, the pin name, the layer, and the x and y of the pin's placed position in um. West and east pins are counted from north to south, north pins from west to east. The lines run north, east, then west. The supply pins are not listed, since they are the TopMetal1 straps below.

Power
=====

The block's VDD and VSS pins are its TopMetal1 straps and the TopMetal1 sides of its ring. The straps run north to south over the whole block, macros included, as the SLA specification, section Power grid, plans them. We checked them against the PINS of the final DEF, whose supply pins are the same as in sign-off run 007.

.. list-table::
   :header-rows: 1

   * - shapes
     - layer
     - width
     - position (um)
   * - 44 VSS straps
     - TopMetal1
     - 2.2 um
     - centred at x = 35.68 + 75.6 k (k = 0 to 43), y 5.68 to 2,118.68
   * - 44 VDD straps
     - TopMetal1
     - 2.2 um
     - centred at x = 73.48 + 75.6 k (k = 0 to 43), y 5.68 to 2,118.68
   * - ring, west and east sides
     - TopMetal1
     - 5.0 um
     - VDD at x 5.08 to 10.08 and 3,361.44 to 3,366.44, VSS at x 13.08 to 18.08 and 3,353.44 to 3,358.44
   * - ring, north and south sides
     - Metal5
     - 5.0 um
     - inside the die edge, not pins

Each net therefore repeats every 75.6 um, and the two nets are 37.8 um apart. Inside the block the SRAMs' periphery (``VDD!``) and array (``VDDARRAY!``) supplies both run from VDD, so the chip sees one supply pair.

Feed from the chip
------------------

The chip feeds the straps from its own TopMetal2 straps, which run west to east over the block, with TopVia2 at every crossing with a block strap of the same net. The static drop was judged with feed points at those crossings and with the chip's straps of each net every 200 um from south to north. ``scripts/power_sources.py`` takes the block's straps from the final DEF and writes the feed points into the sign-off configuration as a generated file. Each of the 44 straps of a net gets 11 points, at y = 100, 300, 500 and so on up to 2,100 um, which makes 484 points per rail. The model puts the VDD and VSS points at the same heights, while the chip's real straps of the two nets lie side by side a few um apart. The chip's straps must give each block strap a feed at least every 200 um along its length, starting no more than 100 um from its south end and ending no more than 100 um from its north end.

The block's limit is 3% on each rail, its share of the chip's budget (36 mV at the typical corner, 1.2 V, where sign-off judges it). The chip's own drop to the feed points comes on top of it. The drop and power of the final layout are in the README, section Targets and results. The figures below are of the earlier layout of sign-off run 007, with the same grid and feed points.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop, layout of sign-off run 007
   * - VDD
     - 0.15% (1.83 mV)
   * - VSS
     - 0.10% (1.19 mV)

That run took 248.7 mW at the typical corner from the testbench's workload run (macros 75.4 mW, clock 42.8 mW), with ideal supplies at the 484 feed points of each rail. By the estimate in the SLA specification, section Power grid, the block stays inside its share even when each strap is fed only at its north and south ends, but sign-off judged only the 200 um pattern.

TopMetal2
---------

TopMetal2 belongs to the chip. The block draws nothing on it. ``make check-layers`` found no TopMetal2 shape in any datatype of the final layout's GDS, which routes signals no higher than Metal5. The LEF has no TopMetal2 obstruction (``make check-lef-pins`` on the final views), so the chip may use the whole layer over the block. The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip reaches the block's straps only through TopVia2 onto the TopMetal1 pins. Where the chip's TopMetal2 lines over the block are wider than 5 um and run side by side for more than 50 um, they must keep 5 um apart (the kit's TM2.bR), power straps included.

Clocks
======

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

The two clocks are asynchronous in ``func``, and the block synchronizes everything that crosses between them. In ``shift`` both rise at 0 and fall at 20 ns of the 40 ns period. The skew that the chip may leave between the two pins in ``shift`` is derived in section Scan.

Insertion delay and skew
------------------------

Each clock has one tree from its north pin. The clock-tree check (``make check-clock-tree``) measured both trees on the final layout at each corner and in both modes, which gave the same figures. It reads the netlist and SPEF of the hand-off views, so the slow corner is taken at maximum RC and the fast one at minimum. A latency is the clock's arrival at a sink after the edge at the pin, midway between the early and late arrival of the 5% derates, with the pin driven by sg13g2_buf_2 as the constraints assume. Skew is the latest sink less the earliest. The ``clk`` sinks are its 23,183 flops, and the ten SRAM clock pins are given apart. The ``reg_clk`` sinks are its 70 flops, without the lockup flop.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` flops, mean (earliest to latest)
     - ``clk`` skew
     - SRAM clock pins, mean
     - SRAM lead
     - ``reg_clk`` flops, mean
     - ``reg_clk`` skew
   * - slow_1p08V_125C
     - 3.044 ns (2.820 to 3.333)
     - 0.514 ns
     - 2.554 ns
     - 0.490 ns
     - 0.698 ns
     - 0.005 ns
   * - typ_1p20V_25C
     - 1.910 ns (1.779 to 2.092)
     - 0.314 ns
     - 1.605 ns
     - 0.305 ns
     - 0.442 ns
     - 0.004 ns
   * - fast_1p32V_m40C
     - 1.284 ns (1.199 to 1.406)
     - 0.207 ns
     - 1.082 ns
     - 0.202 ns
     - 0.295 ns
     - 0.004 ns

The SRAM lead is the mean flop latency less the mean SRAM latency. The tree was built to clock the SRAMs about 0.5 ns ahead of their capture flops at the slow corner, which the read path needs (the SLA specification, section SRAM read path). The final tree, with the slew repair after it, is 0.47 ns deeper than that of sign-off run 007 on average, at the SRAM clock pins and at the flops alike, so the mean lead is 0.49 ns, close to the 0.50 ns of run 007. The read paths meet setup with at least 0.527 ns at the slow corner in sign-off's slack check on the final layout (``signoff run --only slack,electrical``, with sign-off's own extraction). The lead is made of cell delay, so it shrinks at the faster corners, where the read is faster too.

The slew repair also spread the ``clk`` arrivals, because its buffers sit on some branches only. The skew at the slow corner grew from 0.22 ns on the layout of sign-off run 007 to 0.51 ns, and the timing repair that follows the tree took it into account. The same check found the worst clock-path slew at 125.9 ps at the slow corner (81.6 ps at typical and 56.2 ps at fast), over all 45,090 pins of both trees and inside the 150 ps limit.

Clock pins
----------

Each clock pin drives one sg13g2_buf_8, placed in the top two rows beside the pin, and nothing else. The wire from the pin to the buffer is about 30 um long. The chip's driver therefore sees one buffer input and a short wire, 11.5 fF on ``clk`` and 11.4 fF on ``reg_clk`` in the slow Liberty view, of which 8.0 fF is the buffer's input. With the constraints' sg13g2_buf_2 driver and 20 fF load the ``clk`` pin itself has a slew of 113 ps at the slow corner. The latencies above include the buffer.

Timing at the boundary
======================

Every pin of an interface takes its interface's budget, inputs and outputs alike. A budget is the delay outside the block, counted from the mean clock arrival at the block's registers (the latencies above), so the block's insertion delay does not eat it. The minimum delay is 0 ns on every port with a budget, and the block was closed with 250 ps of setup and 50 ps of hold uncertainty and 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - clock
     - ``func``
     - ``shift``
   * - bus request
     - ``bus_req_valid``, ``bus_req_cmd``, ``bus_req_data``, ``bus_req_ecc`` in, ``bus_req_ready`` out
     - ``clk``
     - 3.1 ns
     - 10 ns
   * - snoop response
     - ``bus_rsp_*`` out
     - ``clk``
     - 3.5 ns
     - 10 ns
   * - core update port N
     - ``coreN_upd_*`` out, ``coreN_upd_ready`` in
     - ``clk``
     - 4.3 ns
     - 10 ns
   * - lock port N
     - ``coreN_lk_valid``, ``coreN_lk_unlock``, ``coreN_lk_addr`` in, ``coreN_lk_ready``, ``coreN_lk_done``, ``coreN_lk_status`` out
     - ``clk``
     - 3.9 ns
     - 10 ns
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 8.0 ns
     - 10 ns
   * - scan and test
     - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - ``clk``
     - 3.9 ns (``scan_en`` and ``test_mode`` held at 0)
     - 10 ns (``scan_en`` and ``test_mode`` held at 1)
   * - core reset
     - ``rst_n`` in
     - ``clk``
     - none
     - 10 ns

``rst_n`` has no budget in ``func``. It is asserted asynchronously and reaches only the reset synchronizers. The block bounds its path from the pin to them to one ``clk`` period and leaves its hold untimed. ``reg_rst_n`` is timed like the register port.

The block's constraints assume that every input is driven by sg13g2_buf_2 and that every port carries a 20 fF load. Each input's first buffer or inverter sits beside its pin, so the chip's driver sees one cell and a short wire, which the model represents as a pin load. Each output's driver sits beside its pin too, so no long wire hides in the model's clock-to-output tables. A chip with weaker drivers or heavier loads times the boundary with the Liberty model, whose tables cover them.

Insertion delay in the Liberty model
------------------------------------

The Liberty views carry the insertion delay in two ways. Every setup, hold and clock-to-output arc counts from the clock pin, so it contains the tree. ``clk`` and ``reg_clk`` also have min and max clock-tree-path arcs (at the slow corner with a sharp input transition, 2.34 ns and 3.20 ns for ``clk``, the minimum being at the SRAM clock pins, and 0.56 to 0.58 ns for ``reg_clk``). The views were written from the ``func`` constraints without their ``set_driving_cell`` line, so the chip's own driver and wire set the transition at the pin and the buf_2 driver is not counted in the arcs. The chip's timing therefore adds no latency of its own to the block's clock pins. Each view was written with its corner's SPEF, maximum RC at the slow corner, nominal at the typical one and minimum at the fast one. The views model ``func`` only. ``scan_en`` and ``test_mode`` have no arcs, because they are held at 0 there, and no view covers ``shift``, whose timing at the chip rests on the budgets above and the skew window of section Scan.

The budgets hold when the chip clocks its registers at the block's ports together with the block's registers, which means the block's clock pins get the clock earlier than those registers by the block's mean insertion delay. A chip clock-tree tool that balances to the model's clock-tree-path arcs does this. If the chip balances to the clock pins instead, the outputs lose the insertion delay against their budgets and the inputs lose it in hold margin (3.0 ns of ``clk`` at the slow corner, 1.3 ns at the fast one, and 0.7 ns and 0.3 ns of ``reg_clk``). The model still times that case correctly, but the budgets above no longer describe it.

Accuracy of the model
---------------------

The view check (``make check-liberty-views``) times each corner's model in a one-instance top against the flat block with the views' netlist and SPEF, and compares the worst setup and hold slack at every port. On the final layout all 2,234 compared slacks agree within the check's 10 ps bound at every corner, so the check passes. The largest difference is 10.0 ps at the slow corner on ``scan_out[4]`` setup, on the bound itself, where the model is pessimistic. The typical and fast models agree within 4.0 ps and 2.3 ps.

Two input paths are not modelled faithfully. In ``func``, ``rst_n`` and ``scan_in[7]`` (which enters a ``reg_clk`` flop although its budget counts on ``clk``) are bounded in the block by ``set_max_delay -ignore_clock_latency``, as the asynchronous crossings are. A model carries the clock latency inside its setup arcs, where that exception can't take it out again, so the model is optimistic on these two setups. The view check on the final layout lists them apart:

.. list-table::
   :header-rows: 1

   * - pin
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``rst_n`` setup, block / model
     - 6.84 / 7.97 ns
     - 7.22 / 7.92 ns
     - 7.42 / 7.89 ns
   * - ``scan_in[7]`` setup, block / model
     - 0.16 / 0.75 ns
     - 1.56 / 1.94 ns
     - 2.35 / 2.60 ns

The model overstates these slacks by up to 1.13 ns (``rst_n``) and 0.59 ns (``scan_in[7]``) at the slow corner. The chip must therefore constrain these two pins itself from the block's ``func`` SDC. It carries over the ``set_max_delay 7.8125 -ignore_clock_latency`` bound from ``rst_n``, and for ``scan_in[7]`` the 3.9 ns input delay on ``clk`` together with the same bound on paths from ``clk`` to ``reg_clk``. Timed against the model alone, these two pins would pass with up to 1.13 ns that the block does not have.

What the chip's constraints must provide
----------------------------------------

* ``clk`` at 7.8125 ns and ``reg_clk`` at 20 ns at the block's pins in ``func``, asynchronous to each other. The block constrains its own crossings, and the model has no arc between the two clocks.
* ``scan_en`` and ``test_mode`` held at 0 in ``func``.
* In ``shift``, both clocks at 40 ns from one source, rising at 0, ``scan_en`` and ``test_mode`` at 1, and the skew between the two pins within the window of section Scan.
* On each interface, the chip's path to an input or from an output within the budget above, counted from the clock at the chip's register, and no shorter than 0 ns.
* Drivers no weaker than sg13g2_buf_2 and loads of at most 20 fF, or else timing with the model as above.
* The block's own bounds on ``rst_n`` and ``scan_in[7]`` in ``func``, which the model does not carry (section Accuracy of the model).

The hand-off SDC files are the block's own sign-off constraints. They source the sign-off command's SDC helper, which takes the register nearest the mean clock arrival at each corner as the reference pin of every budget. A chip flow without that helper must write the reference pins in.

Reset sequence
==============

1. Assert ``rst_n`` and ``reg_rst_n`` together for at least 100 ns, with both clocks running.
2. Release them in either order. Each is released inside the block two edges of its own clock later.
3. The block then clears every tag row, which takes 512 ``clk`` cycles (4.0 us). During the clear ``bus_req_ready`` and every ``coreN_lk_ready`` stay low, no core message is sent, and ``reg_ack`` stays low. A register request raised meanwhile is carried out once when the clear is done.
4. In the first cycle after the clear the block can accept a snoop, a lock command or a register access. STATUS bit 0 reads 1 from then on.

Either reset can also be applied alone, in traffic. ``rst_n`` alone clears the whole core domain and drops snoops, lock commands and messages in flight without a response, so the bus and the cores must drop their own outstanding state for the block at the same time. ``reg_rst_n`` alone clears only the register side, and an access in flight is carried out at most once. The SLA interface, section Reset and start-up, gives what each reset clears, and the SLA specification, section Resets, derives the 100 ns.

Register programming
====================

The reset values form a working slot table: one slot of 16 clocks (``SLOT_LENGTH`` 15, ``LAST_SLOT`` 0) with a budget of 15 for every core. Traffic can therefore start as soon as the clear is done, and the table can be programmed later.

1. Read ID (0x00) and check 0x534C_4101. The first access completes only after the tag clear.
2. Write SLOT[0] to SLOT[n] (0x10 to 0x1F) with the budgets of each used slot.
3. Write SLOT_CONFIG (0x01) with ``SLOT_LENGTH`` and ``LAST_SLOT`` = n.

Every core must have a budget above zero in at least one slot from 0 to ``LAST_SLOT``. A core without one never receives a message, and any snoop retried because of its pending messages is retried forever. Writing the slots before SLOT_CONFIG avoids using a slot that still holds an old value.

A budget counts messages, and an update holds its port for four clocks, so a port starts at most one update in any four clocks. To keep one update line per four clocks to a core, a budget of (``SLOT_LENGTH`` + 6) / 4, rounded down, in every used slot is enough, which needs a ``SLOT_LENGTH`` of 57 or less. The two clocks beyond the slot's length are needed because a port reads its next line two clocks before the line starts, and only while its core has budget left in the slot. On some slot lengths a smaller budget keeps the rate too: in slots of four clocks a budget of 1 does. A larger budget in one slot does not make up for a smaller one in another. For example, with two slots of three clocks, budgets 2 and 2 deliver one update line per four clocks and budgets 1 and 1 fall short of that. With two slots of four clocks, budgets 2 and 0 add up to one message per four clocks but deliver about one update line per eight clocks. The reset values allow 15 messages in 16 clocks, well over the 4 updates that a port can carry in that time.

Obligations of the bus and the cores
====================================

* A snoop is named by its source agent and request id, and the bus must never have two snoops with the same name outstanding.
* A sender keeps valid and the payload stable until the transfer, and never waits for ready before raising valid.
* The bus must take every response. ``bus_rsp_valid`` has no ready.
* The bus must re-send every snoop answered RETRY. After a RETRY from a bank it sends that bank nothing, re-sends included, until all snoops sent to it before the RETRY have been answered; it then re-sends the bank's retried snoops in the order of their first RETRY, and sends the bank no new snoop until all of them have been re-sent (SLA interface, Busy lines and retries). The bank retries every snoop but the oldest retried one until that one comes back, so a bus that re-sends in another order, or sends sooner, only collects more retries and loses update rate.
* A bank holds a bus snoop in its queue while the merge buffer has no room for it, so a full buffer lowers ``bus_req_ready`` rather than answering RETRY while the cores take their beats. RETRY for want of an entry then comes only when a core that receives updates stops taking beats after its entries were counted as room, or when a snoop with no bus snoop ahead of it meets a full buffer.
* A core that receives NO_VICTIM for a read must not keep the line.
* The cores must take their messages eventually (``coreN_upd_ready``), because retried snoops and unlock completions wait for delivery.
* A core must always take ``coreN_lk_done``, which has no ready.
* The register master is reset with ``reg_rst_n``, or drops ``reg_req`` while ``reg_rst_n`` is low. A request held through that reset is taken for a new one, and a write would be applied twice.
* A core must treat a beat whose check byte decodes as a double error as poisoned data, not correct it.

Scan
====

In ``func`` the tester or the chip holds ``scan_en`` and ``test_mode`` low. In ``shift`` it holds both high. ``scan_en`` makes every flop load its scan input and opens every clock gate through its test enable. ``test_mode`` bypasses both reset synchronizers, so the reset pins reach the flops directly and must be held high, and it holds every SRAM disabled (``A_MEN`` low). The block is timed in these two modes only. No constraint covers a capture cycle (``scan_en`` low with ``test_mode`` high). Because each mode holds ``scan_en`` constant, the arrival of a change of ``scan_en`` at the flops' scan enables and the clock gates' test enables is not timed in either mode, and the tester must let it settle before the next ``clk`` edge.

Chains
------

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The lengths below are those of the flow's chain report for the final layout. The floorplan check (``make check-floorplan``) traced the same lengths in the placed DEF of the layout before it, with 23,254 of 23,254 scan flops on them, and was not repeated on the final layout. The scan check (``make check-scan``) shifted data through every chain in simulation on the layout of run 006, which had the same chain lengths. ``make signoff`` repeats it on the final layout, and the README gives the result.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - shift cycles each
     - clocks
   * - 0 to 4
     - 2,907
     - 2,907
     - ``clk``
   * - 5 and 6
     - 2,906
     - 2,906
     - ``clk``
   * - 7
     - 2,907 (70 on ``reg_clk``, the lockup flop and 2,836 on ``clk``)
     - 2,906
     - ``reg_clk``, then ``clk``

The block holds 23,254 scan flops, 23,253 shift stages and one lockup stage. A full load takes 2,907 cycles, 116.3 us at 25 MHz. Chain 7 shifts in as many cycles as it has shift stages, one fewer than its flop count, because the lockup stage adds no cycle.

Lockup stage
------------

Chain 7 passes once from the register-port flops to core flops. Its last ``reg_clk`` flop (``u_reg_if.reg_rdata[26]`` in the final layout) feeds the lockup flop ``scan_lockup``, an sg13g2_sdfrbp_2 with its reset tied inactive. It is clocked on inverted ``reg_clk`` through the inverter ``scan_lockup_clock`` (``scan_lockup_clock_33457`` in the final netlist), so it captures on the falling edge. It then feeds the first ``clk`` flop of the chain's core part (``g_bank[0].u_tag_pipe.u_tag_ram.read_row[55]``). The flops on either side of the junction are chosen by the stitch, so they can change from one layout to the next.

In ``shift`` both clocks rise at 0 and fall at 20 ns. The ``reg_clk`` flop launches at 0, the lockup flop captures at 20 ns, and the ``clk`` flop captures at 40 ns. The first half of the junction stays inside ``reg_clk``, so skew between the two clock pins does not enter it. The second half goes from ``reg_clk`` to ``clk`` with 20 ns for setup, and its hold is checked against the ``clk`` edge at 0, 20 ns before the launch. A skew between the pins moves these two margins in opposite directions. Let the ``clk`` pin get its edge t later than the ``reg_clk`` pin.

* Setup margin = 20 ns + t + (L_clk - L_lockup) - (data delay + setup + 0.25 ns). If ``reg_clk`` is the later one (t negative), this margin shrinks.
* Hold margin = 20 ns - t - (L_clk - L_lockup) + data delay - (hold + 0.05 ns). If ``clk`` is the later one (t positive), this margin shrinks.

L_clk is the latency at the ``clk`` flop and L_lockup the latency at the lockup flop after the falling edge. ``clk`` has the longer tree (by 2.49 ns at the slow corner), which adds to setup and takes from hold. The data delay from the lockup flop is 5.07 ns at the slow corner. Of that, 3.89 ns are six delay cells that hold repair placed there, more than the tree takes from hold. Sign-off's slack check on the final layout timed both halves in ``shift`` with the two pins rising together (t = 0). Its margins for the second half are therefore the skew that each direction tolerates.

.. list-table::
   :header-rows: 1

   * - corner
     - L_clk - L_lockup, sign-off's clock arrivals
     - setup margin at t = 0, sign-off's slack check
     - hold margin at t = 0, sign-off's slack check
   * - slow_1p08V_125C
     - 2.49 ns
     - 16.64 ns
     - 22.05 ns
   * - typ_1p20V_25C
     - 1.61 ns
     - 17.94 ns
     - 21.14 ns
   * - fast_1p32V_m40C
     - 1.12 ns
     - 18.63 ns
     - 20.66 ns

So in ``shift`` the junction lets the ``reg_clk`` pin get its edge up to 16.6 ns after the ``clk`` pin, and the ``clk`` pin up to 20.6 ns after the ``reg_clk`` pin. The first half of the junction had at least 18.97 ns of setup and 20.18 ns of hold margin at every corner, whatever the skew. On the layout of sign-off run 007 the window was 17.0 ns and 20.5 ns, so the final layout moved it by less than 0.4 ns.

Sign-off timed the rest of ``shift`` with the two pins rising together too. The other paths between the two clocks there are the functional inputs of the register handshake and its synchronizers and the asynchronous resets. Their hold margins are far smaller, down to 0.25 ns at the fast corner on the address and write data taken into the core domain (``u_regs.local_addr``, ``u_regs.local_wdata``) and 0.37 ns on the request synchronizer's first stage in sign-off's slack check on the final layout. They carry nothing while ``scan_en`` selects the scan inputs and the resets are held high. ``scan_in[7]`` enters a ``reg_clk`` flop although its ``shift`` budget counts on ``clk``, so any lag of ``reg_clk`` behind ``clk`` also takes from its hold margin (1.13 ns at the fast corner in the same check, with the 0 ns minimum input delay). That is a far tighter limit on this direction than the junction's 16.6 ns. A larger lag must be covered by a longer minimum delay on the chip's path to ``scan_in[7]``. No Liberty view covers ``shift``, so the chip checks this itself.

What the block leaves to the chip
=================================

* Metal fill and density. The block's GDS holds no metal fill, and the block's DRC did not check density (sign-off run 007). The chip fills over and around the block and checks density on the whole die.
* DRC and LVS with the SRAMs' full views. The GDS holds the full layout of the ten SRAMs, merged from the kit's GDS by the flow, but the block's DRC and LVS read each SRAM as the kit's black box and checked nothing inside it. The chip's DRC and LVS must read them in full.
* SRAM test. Each macro's BIST port is tied off inside the block (``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and ``A_BIST_CLK`` low, address, data and mask at 0), so the chip has no direct test access to the SRAMs. ``test_mode`` holds them disabled during scan, so they are reached only through snoops, lock commands and the tag clear. ``A_DLY`` is tied high and every bit of ``A_BM`` is enabled.
* The supply. The block has no power switch or second domain, and its drop is only its share of the chip's.

Approved cells
==============

Every standard cell in the block comes from the product's approved list, which is derived from the installed kit rather than typed in. ``scripts/cell_list.py`` reads the kit's standard-cell Liberty at the three sign-off corners (under ``$PDK_ROOT`` by default, ``--lib-dir`` to change it). It classes every cell, checks that the three corners hold the same cells in the same classes, and applies the rules of the SLA specification, section Cell list. ``make cells`` runs it, and it writes into build/cells:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - approved.txt
     - the approved cells, one a line
   * - dont_use.txt
     - every other cell of the kit, one a line
   * - cells.mk, cells.tcl
     - both lists for make and for Tcl scripts
   * - summary.txt
     - every cell with its class, input count and the reason it was kept or dropped

On the installed kit it keeps 46 of the 84 cells. It drops 18 smallest drives, 10 combinational cells with four or more inputs, 5 latches, 4 non-scan flops and the bus keeper. Synthesis and every stage of the layout, the floorplan stage's repair included, take dont_use.txt as their dont-use list.

The audit, ``scripts/audit_cells.py``, counts every instance of the final netlist and of the final GDS against approved.txt, with the SRAM allowed as a macro. In the GDS it sets the via cells aside. It exits 1 on any off-list instance and 2 when it can't read an input or finds no instance in it. ``make check-audit`` runs it on the final layout, and ``make check-audit-fault`` shows it failing on a netlist that holds sg13g2_dfrbp_1 and sg13g2_nand4_1. On the final layout it reported:

.. list-table::
   :header-rows: 1

   * - view
     - approved cells
     - SRAMs
     - off-list
   * - final netlist
     - 126,718
     - 10
     - 0
   * - final GDS
     - 315,349
     - 10
     - 0

The GDS counts fill, decap and antenna cells that the logical netlist leaves out. A chip that audits its own netlist and GDS with the same script names the SLA with ``--macro`` beside the SRAM.

Hand-off views
==============

``make views`` builds the views into build/views from the flow's final database, so the layout must exist first (``make flow``). ``make signoff`` builds everything from a clean checkout, the views included. Each Liberty view and its SPEF come from a session of their own with only that corner loaded, because with several corners loaded the fast view would get the slow clock-to-output and hide hold misses at the chip.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - sla.gds
     - the final layout with the ten SRAM layouts merged in from the kit's GDS by the flow, signal pins on Metal2 and Metal3 and supply pins on TopMetal1, no metal fill
   * - LEF
     - sla.lef
     - outline of 3,371.52 x 2,124.36 um, 1,141 signal pins (97 on Metal2, 1,044 on Metal3) with antenna figures, VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1 over the whole outline, nothing on TopMetal2
   * - Liberty
     - sla_slow_1p08V_125C.lib, sla_typ_1p20V_25C.lib, sla_fast_1p32V_m40C.lib
     - timing model at each corner (the fast one with the SRAM's fast_1p32V_m55C view, the kit having none at -40 C), with clock-tree-path arcs, written from the ``func`` constraints without ``set_driving_cell`` (view.sdc) and the corner's SPEF
   * - netlist
     - sla.v
     - the final netlist with the scan chains stitched, every instance included (315,359, as LVS compares them)
   * - DEF
     - sla.def
     - the final placed and routed layout
   * - SPEF
     - sla_slow_1p08V_125C.spef, sla_typ_1p20V_25C.spef, sla_fast_1p32V_m40C.spef
     - parasitics extracted from the final layout, one file per corner. The kit's extraction rules hold one nominal model, so the files share it and scale its capacitance through the unit line (``*C_UNIT 1.12 PF`` at slow for maximum RC, ``1 PF`` at typical, ``0.88 PF`` at fast for minimum RC), as timing sign-off sets its corners. A reader that ignores the unit line would take nominal capacitance at every corner.
   * - SDC
     - sla_func.sdc, sla_shift.sdc
     - the block's constraints for ``func`` and ``shift``, as sign-off read them
   * - pin order
     - sla_pins.txt
     - edge, order, layer and position of every signal pin (section Outline and pins)
   * - cell list set-up
     - scripts/cell_list.py in the repository
     - derives the approved list from the installed kit (section Approved cells)

The LEF and the three Liberty views of the final layout are also committed in the repository's views folder as generated files. The sign-off's rebuilt check holds them equal to the ones that ``make views`` builds, with Liberty figures within 1%, and its result on the final layout is in the README. ``make check-views`` compares the views with the layout. On the final layout ``make check-lef-pins`` passed, with 1,141 signal pins and both supply pins agreeing in the LEF, the DEF and the pin order, and ``make check-liberty-views`` passed at all three corners (section Accuracy of the model).

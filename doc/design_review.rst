=================
SLA design review
=================

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and the plan. They worked concrete cases through the pipeline, the ordering rules, the budgets and the floorplan, and reported only faults that they could show with a failing case. Every finding was accepted and the plan was changed. The SLA specification and the SLA interface hold the fixed plan.

Testbench runs are named ``+test=NAME`` of the top-level testbench. The message model and the pipeline model are the two Murphi models that ``make model`` runs.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A write is granted a merge into an entry at the same edge at which the scheduler reads that entry for one of its targets, so one core gets the line without the new bytes and the other core gets it with them.
     - blocker
     - An entry closes when a port first takes its line, and a closed entry takes no merge. No entry takes a merge in the clock in which it is read, and a merge granted in the clock before lands its bytes at the edge at which the read starts.
     - ``+test=review_cases``, pipeline model
   * - DR2
     - With a core out of budget, a write to a locked line merges into an old entry behind a later message to another line, so the core sees a flag before the data that it guards.
     - blocker
     - A write merges only into an entry of the same targets that is not closed and is the last message queued for every one of its targets.
     - ``+test=review_cases``, message model
   * - DR3
     - A lock command delays a bank 0 snoop until it decides in the same clock as a bank 1 snoop, which gives two responses on a port without ready and two writes into one core register.
     - blocker
     - Fixed issue phases, bank 0 on even edges and bank 1 on odd edges. One decision, one entry write and one response per clock. An off-phase snoop waits one clock.
     - ``+test=lock_race``, ``+test=idle_latency`` (off-phase arrivals)
   * - DR4
     - The retry decision needed the merge buffer's answer from across the die inside one clock, and the macro's write enable has a positive setup, so the estimated slack was +0.1 to -0.8 ns.
     - blocker
     - The merge buffer is queried at a2 and its answer registered at a3, so the decision at a4 uses local registers only. ``A_WEN`` follows the opcode alone, and a retry writes the old row back.
     - placed timing at slow_1p08V_125C, first placement run record
   * - DR5
     - A core unlocks a line while an update for another sharer is still queued. That sharer's READ_UNIQUE then takes ownership and writes, and the older update arrives afterwards.
     - blocker
     - A line with an undelivered message is busy, and snoops that would move ownership or that come from a pending target are retried until delivery.
     - ``+test=unlock_drain``, message model
   * - DR6
     - With one line read per clock and a queue per core, an update to a line shared by four cores reaches its fourth target at a10.
     - major
     - One read serves every target whose queue head is that entry, and a new entry with idle target ports is loaded from staging into all of them at a5.
     - ``+test=idle_latency`` (four sharers)
   * - DR7
     - A write is retried for want of an entry, a later write to the same bytes finds an entry freed a clock later, and the re-sent first write then overwrites the newer bytes.
     - major
     - Retried snoops keep their order. The per-set rule of the first fix was later replaced by the per-bank retry record (second review, case 1).
     - ``+test=retry_order``, pipeline model
   * - DR8
     - After one side of the register port resets alone, the toggle handshake is out of step and repeats the last write or invents an access.
     - major
     - A four-phase level handshake idle at 0. Each reset also withdraws the other side's request level at that side's clock edge; ``reg_rst_n`` clears ``reg_ack``, while under ``rst_n`` alone ``reg_ack`` falls only with ``reg_req``, and no new access is acknowledged while the core domain is in reset or clearing tags (run 019).
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both``, ``+test=registers``
   * - DR9
     - With all eight ways of a set locked, a read miss to that set has no victim and is retried forever while the core that holds the locks waits for that read.
     - major
     - A lock is refused if it would lock the last unlocked way of its set. With fenced ways counted, a miss that still finds no way is answered NO_VICTIM.
     - ``+test=review_cases``
   * - DR10
     - A double error in a write-line word leaves with a fresh, clean code, and a double error in a tag way read as invalid drops its lock and presence.
     - major
     - The word is poisoned through staging and the entry and sent with an uncorrectable code. The tag way is fenced, reported and counted.
     - ``+test=ecc``
   * - DR11
     - Fanout 8 adds about 24,000 cells that synthesis does not count (ties on reset pins, ``scan_en`` and select trees), and a single-drive clock gate over eight spread flops breaks the 150 ps clock slew limit.
     - major
     - Size is counted as sign-off's logic cells with the placed count beside it, ties are shared up to the fanout limit, and gated flops are placed together with a clock buffer after the gate where needed.
     - first synthesis and placement run record; sign-off clocks and electrical

Second review
=============

A second review of the changed plan found the cases below. The table gives each case and its status.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 10 25 17

   * - case
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - 1
     - The per-set retry rule either covers only operations accepted before the retry response, so a younger write accepted later overtakes the re-sent one, or it covers every later operation of the set, so a steady stream keeps being retried and never ends.
     - blocker
     - fixed
     - Per-bank retry record (SLA interface, Busy lines and retries).
     - ``+test=retry_order``, pipeline model
   * - 2
     - A read miss replaces a valid way whose line other cores hold, and no invalidation is sent, so those cores keep a line that the tags no longer track.
     - blocker
     - fixed
     - Invalidations are queued for the victim's holders, and the response is MISS_REPLACE with the victim's line address.
     - ``+test=review_cases``
   * - 3
     - The row write after a double error in a tag way re-encodes the decoded payload, which turns the uncorrectable way into a valid way with a wrong tag.
     - major
     - fixed
     - Fenced ways are written back with their stored codeword until ``rst_n``. A read miss from a core with no replaceable way is answered NO_VICTIM.
     - ``+test=ecc``
   * - 4
     - A core evicts a line that an update still targets and reads it again, and the older update then overwrites the newer data in its copy.
     - blocker
     - fixed
     - READ_SHARED and EVICT from a pending target of a busy line are retried until delivery.
     - ``+test=review_cases``, message model
   * - 5
     - Steady writes by one core to a busy line keep it busy, so the retried write of another core that the line targets never gets through.
     - major
     - fixed
     - The retry record makes the bank retry every newer snoop until the recorded snoop succeeds.
     - ``+test=retry_order``
   * - 6
     - Scan chain 7 passes from ``reg_clk`` flops to ``clk`` flops with only the 50 ps hold uncertainty as margin, which a skew between the chip's two clock pins in ``shift`` exceeds.
     - major
     - fixed
     - The scan stitch puts a lockup stage at the junction, one approved scan flop (``scan_lockup``) on inverted ``reg_clk``. It gives about half the 40 ns shift period of hold margin.
     - shift-mode hold at sign-off, and ``make check-scan``, whose shift simulation runs chain 7 through the lockup stage with the shift length that the trace gives

After release 1.0
=================

The mutant run of release 1.0 (run 011) found the case below. Release 1.1 fixes it by an ECO on the routed release 1.0 layout. The change was not put before a separate review. Its cases were worked through in the pipeline model and the testbench instead, as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 10 25 17

   * - case
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - 7
     - A decision went ahead only with two entries free beyond its own, and allocation takes the lowest free entry, so one entry above the allocated one was always free. Entry 39 was never allocated, the buffer held at most 39 messages, and a burst of locked-line writes met its first RETRY after 38 updates (39 back to back).
     - major
     - fixed in release 1.1
     - A decision counts the free entries at the start of its clock less the entry write of the other bank's decision in that clock, and goes ahead with one left (SLA interface, section Busy lines and retries; SLA specification, section Free entries and the burst). The burst without retry is 40.
     - burst case of ``+test=retry_order``, bank-window case of ``+test=review_cases``, pipeline model, mutant 12

Release 1.2 layout plan
=======================

The layout plan of release 1.2 (SLA specification, sections Placement, Clock tree and Repair) was reviewed before its first layout by a reviewer who had no part in it and saw only the requirements and the plan. The findings below were worked into the plan and the flow. Run 014 gives the layout attempts that the last column names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 10 25 17

   * - case
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - L1
     - The placer treats a region as a fence: a cell of no region may not use its sites. The scheduler's box was covered by other boxes, the core-port boxes overlapped, and 0.4 mm2 of top-level, tree and repair cells had 0.17 mm2 of rows outside the regions.
     - high
     - fixed
     - The boxes no longer overlap. Top-level cells and ties join the region that most of their neighbours belong to. The regions steer global placement only, and are removed before legalisation, repair and the tree. A first placement with them kept failed exactly so (GPL-0301, 124% in the rows outside).
     - run 014 attempts 1 and 2, ``make check-floorplan``
   * - L2
     - The merge buffer's box was computed over-full (79% of its free area with the read-port OR trees, 85% with its share of tree and repair cells).
     - high
     - open, measured
     - The west column is kept for the ingress, and the merge buffer also takes both openings. Global placement measured 76% in the box (GPL-0019), and the layout routed without overflow or DRC.
     - run 014
   * - L3
     - A lane's clock gate (sg13g2_slgcp_1, single drive) can't drive its eight flops within the 150 ps slew limit, so each lane needs a buffer, which the plan had left out of its gate delay.
     - high
     - fixed
     - The tree builder puts a leaf buffer behind each gate once the lane's flops lie together (case L5), and the clock-slew check measures every tree pin at three corners.
     - ``make check-clock-tree``
   * - L4
     - Insertion and skew did not close: the farthest register lies 4.9 mm (Manhattan) from the clock pin in the north-east corner, and a balanced tree's insertion follows that distance. The estimate of 1.7 ns left out the wire to the far corner.
     - high
     - open
     - The SRAM clock lead is built by moving each macro's clock pin up its branch after the tree, instead of as a latency on the pins, which had held every register back by the lead (mean arrival 3.15 against 2.38 ns in the same placement). The 2.2 ns target is still missed, and the README lists it with its figure.
     - run 014, sign-off figures ``clock_latency_ns`` and ``clock_skew_ns``
   * - L5
     - Nothing kept a lane's eight flops together. Their data nets pull them along the bit slices, and a lane spanned 90 um on the median and over 200 um for one lane in ten.
     - high
     - fixed
     - After global placement the flops of each gate are moved to the median of their places in four rows of two, with the gate beside them, and legalised (``flow/lanes.tcl``). The tree builder's leaf buffers fell from 6,243 (release 1.1) to about 3,800.
     - run 014, tree builder log
   * - L6
     - Matching the ``reg_clk`` insertion to ``clk`` still leaves every direct crossing pair short of the 0.1 ns hold margin at the fast corner, and those D-pin checks exist only because the scan flop's checks have no condition on the scan enable.
     - medium
     - open, measured
     - The insertions are matched by delay cells at the ``reg_clk`` root. The flow's functional constraints no longer time hold between the clocks (the functional constraints never did), so only the shift mode, in which both clocks come from one source, asks for such repair. The hold cells that remain are counted by cause.
     - ``make measure`` on the release 1.2 layout
   * - L7
     - Matching the trees does not mend ``scan_in[7]``. Its slack is 7.56 - 3.9 - mean ``clk`` insertion - 0.75 ns, because its input delay counts from ``clk`` while its first flop is on ``reg_clk``.
     - medium
     - fixed
     - ``scan_in[7]`` takes its 3.9 ns budget on ``reg_clk``, the clock of chain 7's head flop, in the functional constraints.
     - sign-off slack and sdc checks
   * - L8
     - The reset hold chains were not addressed. The resets bypass their synchronizers in shift and must be held inactive there, yet shift timed them from the pins.
     - medium
     - fixed
     - Both resets are held inactive by case analysis in the shift constraints, and the flow's functional constraints time ``rst_n`` as the functional constraints do.
     - ``make measure`` (hold chains over 1 ns) on the release 1.2 layout
   * - L9
     - The 0.1 ns hold margin applies to every endpoint, although the SRAM data inputs are its reason, and scan hops between leaf clusters then take delay cells.
     - medium
     - open
     - The margin stays, because sign-off's hold at the SRAM inputs needs it (release 1.0). The chains are now stitched after the final global placement, so scan hops are short. The hold cells are counted by cause.
     - ``make measure``
   * - L10
     - The repair and power budgets were not derived, and every listed change added buffers (setup margin, repair margins, hold margin).
     - medium
     - open, measured
     - The measurement splits buffers by step and cause and power by group, before and after. Repair on the routed layout with extracted wires replaces part of the margin kept in earlier steps.
     - ``make measure``, run 014 record
   * - L11
     - Repair aimed at 0.40 ns for a 0.39 ns target, leaving nothing for the difference between the flow's estimates and sign-off. The SRAM read path had 0.31 ns for wire and skew after the target.
     - medium
     - fixed
     - A last repair runs on extracted parasitics of the routed layout, aiming at 0.45 ns, and the SRAM lead is reported per macro.
     - run 014, sign-off slack
   * - L12
     - A register legal in its region could still lie over 1 mm from its pin, so the regions alone do not hold the 0.5 mm rule.
     - medium
     - fixed
     - After global placement each port's register is moved beside its pin (``flow/port_registers.tcl``), and the floorplan check measures every port.
     - ``make check-floorplan``
   * - L13
     - Several figures of the specification disagreed with the sized core and the pins (894 against 847 um for the columns, 1,314 against 1,285 um of height, 354 request pins, the east bands).
     - low
     - fixed
     - Corrected in the specification.
     - the specification, sections Core size and Pins

Release 1.2 closure plan
========================

The closure plan of release 1.2 (SLA specification, sections Placement, Clock tree and Repair, with the flow settings, hook scripts and make includes that carry it) was reviewed read-only before its first routed layout, against the stock flow scripts that it runs under. The review read the measurements of run 014, attempt 33 (timing correlation, skew growth, wire by connection, the wire-value fit and its stage netlists and logs), the tree-stage logs of run 015, attempts a1 and c (build folders ``r15a1`` and ``r15c``), which already run the plan, and two short sessions of its own, one timing attempt 33 at the fast corner on sign-off's slow and fast parasitics and one extracting two test wires with the PDK's rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 10 25 17

   * - case
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - C1
     - The tap buffer now stands at the tapped net's driver and drives the whole wire to the macro, 330 to 720 um for six of the ten macros in attempt a1. The slew repair then split two of these tap nets, and the lead check after it skips a macro whose clock pin is no longer driven by a tap buffer, so no tap was moved. Bank 1's macros 0 and 4 kept leads of 0.304 and 0.357 ns (attempt a1), bank 0's macro 4 and bank 1's macro 0 leads of 0.306 and 0.349 ns (attempt c), against 0.5 ns. The short lead sets the worst slack of the tree stage's repair, 0.304 ns on bank 1's ``read_row[257]`` (a1) and 0.258 ns on bank 0's (c), on a flop at the macro's pins that no repair can mend. The split buffer is also placed halfway to the macro's corner, 386 um west of its clock pin.
     - high
     - fixed
     - Find each macro's tap by walking up from its clock pin through any buffers, and check and re-tap every lead after the last slew repair. Size a tap up or move it along its net instead of splitting its net. Stop the tree step when a lead is more than 0.1 ns off 0.5 ns. Place split buffers toward the load pin.
     - run 015, attempts a1 and c, tree-stage log (SRAM clock lead and repair lines), ``make measure-skew`` on attempt a1
   * - C2
     - At the 0.130 ns limit the slew repair still adds cells to single branches, 16 changes in attempt a1 and 26 in attempt c. After the tree step of attempt a1 the spread of register arrivals was 0.338 ns against the 0.25 ns target. All 55 registers more than 0.25 ns after the earliest sit behind split buffers that the repair added (40 merge-buffer flops behind one, 15 of bank 0's row flops behind two in series, 0.26 ns), and without them the spread is 0.233 ns. No step of the flow reads the target as sign-off does. The builder bounds its own skew (132 and 135 ps in attempts a1 and c), and the routed tree repair of attempt 33 read 886 ps where sign-off read 681 ps, and its change was taken back. The mean register arrival at the tree step of attempt c was 2.210 ns, by the reading that gave 2.319 ns in attempt 33 against sign-off's 2.313 ns, so insertion sits at its 2.2 ns limit before routing.
     - high
     - fixed
     - Let the builder meet the slew limit on every level, or follow a split or resize by the same delay on the sibling branches, so that no branch gains a stage alone. At the end of the tree step, measure the spread of the derated register arrivals as sign-off does and stop the run above 0.22 ns. Give the routed tree repair the same definition or leave it out.
     - ``make measure-skew`` on run 015, attempt a1 (stage b), tree-stage logs of attempts a1 and c, routed-stage log of run 014, attempt 33
   * - C3
     - The measurements that are to judge the plan still load the PDK's estimate values. ``scripts/correlation.mk`` (line 42) gives the flow session ``setRC.tcl``, which ``scripts/correlation.tcl`` (line 71) sources after reading the database, so its extraction keeps 2 ohm a via while the flow now extracts with 20 ohm. On the next layout the flow reading will again differ from sign-off by the via part (81 ps on the mean and 303 ps at most in attempt 33), and the 30 ps rule can't tell whether the flow agrees. ``scripts/skew_growth.tcl`` (line 83) builds its stage a and estimates stages a to c on the same values, not the fitted ones. The guard of 0.03 ns comes from the split of attempt 33's difference, and no reading with the new extraction was made.
     - high
     - fixed in part
     - Load ``LAYER_PARASITICS_FILE`` in both scripts. Before the layout, read attempt 33 in the flow session with the scaled rules and 20 ohm a via, and show the 30 ps on the 100 worst functional endpoints.
     - ``make measure-correlation`` and ``make measure-skew`` on run 014, attempt 33 with the plan's settings
   * - C4
     - The routed repair and the final report time the fast corner on the extraction scaled by 1.12, where sign-off takes 0.88. Timed with the fast libraries on sign-off's slow and fast parasitics of attempt 33, the 19,702 hold endpoints under 0.2 ns change by -26 to +54 ps (mean +2 ps). All 113 SRAM data and address pins among them read more slack at 1.12 (mean +27 ps, +54 ps on bank 0's macro 1 ``A_ADDR[1]``), and 89 of the 97 endpoints that gain over 20 ps are SRAM pins. These are the pins for which the 0.1 ns hold margin is kept (case L9), so the capacitance scale takes up to half of it. The input-port hold paths, sign-off's worst at 0.089 ns, were not reproduced in that session.
     - medium
     - open, measured
     - Extract the routed layout a second time with the rules scaled by 0.88 and read each extraction into its own corner for the routed repair and the final report. Until then keep 0.16 ns of hold margin at the SRAM pins. Add hold at the fast corner to ``make measure-correlation``.
     - read-only timing of run 014, attempt 33 at fast_1p32V_m40C on sign-off's slow and fast parasitics (this review)
   * - C5
     - The plan cuts the repair's over-aim by lowering the routed margin from 0.6 to 0.42 ns, and raises the margin of the tree stage and global routing from 0.40 to 0.42 ns. All 12,960 rebuilt gates of attempt 33 first appear in the tree stage's netlist (23 more at global routing, none after), while the routed repair inserted 8 buffers beside its 845 hold cells. In attempt c the tree-stage repair at 0.42 ns worked on 7,849 endpoints, removed 19,934 buffers, inserted 20,081 and resized 40,877 cells (attempt 33 had 10,083, 25,441, 25,739 and 56,788), so most of the rebuilding stays.
     - medium
     - fixed in part
     - Aim the tree-stage and global-route repairs at the target or below it, since the routed repair on the correlated extraction sets the last 0.03 ns, and keep the tree-stage repair to sizing and buffering. Judge it by the rebuilt-gate count of ``make measure-wire``.
     - stage netlists of run 014, attempt 33 (``make measure``), tree-stage log of run 015, attempt c, ``make measure-wire`` on the next layout
   * - C6
     - ``flow/regions.tcl`` is unchanged. The three region changes that the wire measurement points to (an issue box for each tag pipeline, one box for the core ports' lane stores and their input multiplexers, the ingress box cut to its data pins) are left to a later judgement. The connections that they address grew by about 1.2 m of the 3.70 m (lock-port lines 0.6 m against 25 mm, staging line 1.31 against 0.86 m, read-port OR tree 0.51 against 0.29 m), and the next layout will carry that again.
     - medium
     - open
     - Make the three boxes and the floorplan check's members for this layout, or state in the plan why they wait and how much wire the layout is expected to keep.
     - ``make measure-wire`` and ``make check-floorplan`` on the next layout
   * - C7
     - The rule ``clock_upper`` doubles the width on Metal4 and Metal5 to halve the resistance, but the PDK's extraction rules hold one width a layer. A 200 um Metal4 wire of 0.2 um and one of 0.4 um both extract to 88.1 ohm and 15.1 fF with them, so sign-off credits none of it, while each such wire takes the room of three tracks. The rule also leaves out the tap nets, six of them over 330 um in attempt a1, because they reach a macro. The clock layer range of ``flow/route.tcl`` applies in OpenROAD's global router to every clock net without a register clock pin, and the clock gate's clock input is not one, so the 2,392 short nets behind the gates (99% on Metal2 and Metal3 in attempt 33) are sent up to Metal4 through stacked vias, against the plan's statement that the low levels stay on Metal2 and Metal3.
     - low
     - fixed
     - Keep the doubled spacing if coupling is the aim and drop the doubled width, or state that sign-off will not see it. Give the long tap nets the upper layers. Set the clock layer range on the named upper nets only, or state that the gate nets go up.
     - two-wire extraction with the PDK's rules (this review), clock-net table of ``make measure-skew`` on the next layout
   * - C8
     - ``FLOW_CLOCK_SLEW_LIMIT`` is 0.150 ns over 1.12 because the flow's wire values used to be nominal. The fitted slow values and the scaled extraction now carry the 1.12 themselves, so the flow holds clock pins to 0.134 ns where sign-off allows 0.150 ns, and a pin between the two counts as a violation in the flow. The comment in ``flow/modes.tcl`` still gives the old reason, and the one in ``flow/config.mk`` puts the PDK's resistance at 2.5 to 5 times the extracted one, where it is 1.4 to 5.8 times (Metal4 to Metal2).
     - low
     - fixed
     - Set the limit to 0.150 ns, less a stated guard if one is wanted, and correct both comments.
     - ``make check-clock-tree`` and sign-off's clock slew on the next layout

Checked without a fault: the stock detailed-placement step sources the PDK's ``setRC.tcl`` again, but every later stage reads the fitted values after its database (tree-stage log of run 015), so the routed extraction keeps 20 ohm a via. The rule ``clock_upper`` survives a DEF round trip, since the writer fills the layers that it does not name with their defaults. The copy of the extraction rules scales only the capacitance columns. No routed layout of the plan exists yet, so no figure above is a sign-off figure of it.

The plan and the flow were changed as follows before the first routed layout of run 015 (attempt f), and the figures are those of its sign-off (``signoff run signoff/sla.toml --only parasitics,slack,clocks,electrical,power``, build/signoff/r15f).

* C1: the lead check walks up from the macro's clock pin through the slew repair's buffers to the tap, runs after every slew repair and again after timing repair, moves a tap that is more than 0.05 ns off, and a split buffer goes halfway to the load's pin. Mean routed lead 0.480 ns (``make measure-skew``); the tree step does not stop on a lead that is off.
* C2: the slew repair mends only nets over 0.140 ns. Skew 0.180 ns and insertion 2.121 ns at sign-off; the spread grew from 0.107 ns at the builder to 0.147 ns after the tree step. No spread check stops the tree step.
* C3: both measurements load the flow's wire values. Read with the plan's settings, attempt 33 gave the flow within 30 ps of sign-off on 73 of the 100 worst functional endpoints, 15 ps less slack at the median and 74 ps less at most, on long paths from the tag pipelines' decision flops; the worst endpoint within 16 ps. On attempt g's routed layout all 100 were within 17.9 ps (run 015, section Correlation after).
* C4: no second extraction. Hold at the fast corner was +0.101 ns at sign-off, so the 0.1 ns margin covered the optimism that this case measured.
* C5: repair before routing aims at 0.39 ns; the tree-stage repair is not limited to sizing and buffering. Rebuilt gates 9,096 against 12,650 (``make measure-wire``).
* C6: the regions wait. A box for part of a unit needs the floorplan check to learn members by connection as well as by name, and the lane stores' input multiplexers carry no name of their own. Routed wire stayed at 15.35 m in attempt f.
* C7: the rule doubles the spacing only, on Metal2 to Metal5, and covers the tap nets; no clock layer range is set.
* C8: the clock paths are held to 0.145 ns and both comments say why.

Function fixes of run 018
=========================

The three function changes of run 018 (the retry list, the scheduler's selection and entry close, and the register-handshake resets; SLA interface, sections Busy lines and retries, Merging, Slot budgets, Register handshake and Reset and start-up) were reviewed after they were built, by a reviewer who had no part in them and read the requirements, the documents and the RTL. The reviewer reproduced N1 and N2 in a small bench of its own on the register RTL and worked N3 by hand. No case was found against the retry list: its bound of five names, the order of retried-again snoops, lock and bad commands, and a reset in the middle held.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 10 25 15

   * - case
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - N1
     - ``reg_rst_n`` alone asserts one clock after the core side applied an ERR_INJECT write, before the register side saw the acknowledge. A master that is not reset keeps ``reg_req`` high, and after the release the block takes the held level as a new access and applies the write again.
     - medium
     - fixed in the documents
     - The block cannot tell a held request from a new one. The master is reset with ``reg_rst_n``, or drops ``reg_req`` while ``reg_rst_n`` is low (SLA interface, Reset and start-up; integration notes, Obligations of the bus and the cores).
     - none: the testbench's master follows the rule
   * - N2
     - A SLOT[3] write is acknowledged and the master is slow to drop ``reg_req``. ``rst_n`` alone clears ``reg_ack`` at the third ``reg_clk`` edge while ``reg_req`` is still high, the held request starts SLOT[3] again after the reset, the master's next write (SLOT[4]) waits behind it and takes its acknowledge. SLOT[3] is applied twice and SLOT[4] is lost.
     - medium
     - fixed
     - The ``reg_clk`` copy of ``rst_n`` clears only the request level. ``reg_ack`` falls only after ``reg_req`` falls, as in the handshake, and ``reg_rdata`` holds, so an acknowledged access is never started again (SLA interface, Register handshake and Reset and start-up). Laid out in run 019.
     - ``+test=reset_core``, case of a SLOT[3] write held through ``rst_n`` (read-back of SLOT[3] and SLOT[4], one acknowledge per request)
   * - N3
     - Core k holds ``upd_ready`` low with a one-beat forward presented and not taken. An update for k alone is loaded straight into k's empty line register, which closes its entry at once, so a second write to the line takes a new entry and k gets two updates. The interface said the entry stays open while an earlier message to that core is undelivered. No data is wrong.
     - low
     - fixed in the documents
     - The SLA interface (Merging) states the rule as the RTL keeps it. An entry stays open while, for each of its targets, an earlier update to that core has not yet presented its beat 1, or two earlier messages to that core have not yet been presented, and after that a merge is free.
     - none: merges are optional in the reference model

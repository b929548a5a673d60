=================
SLA specification
=================

The SLA is the L2 snoop and lock agent of the quad-core avionics processor. It sits between the coherent bus on the west and the four cores on the east and keeps the tags of the shared 256 KB L2. Every bus snoop is answered once, and it is forwarded only to the cores that hold the line. A bus write to a line that a core holds locked and shared becomes a byte-merged line update for the other sharers, so locked lines stay resident and coherent in every core.

We build the SLA in IHP SG13G2 as one flat block of standard cells and ten RM_IHPSG13_1P_512x64_c2_bm_bist tag SRAMs. The plan estimated about 110,000 cells. The frozen RTL synthesizes to 88,830 logic cells, 105,669 as the sign-off size check counts them (section Size). It closes at 128 MHz at slow_1p08V_125C and uses cells from the approved list only. The chip supplies two clocks, two resets and power on TopMetal2, and places the block with the bus to its west and the cores to its east.

Ports, encodings, state transitions, retries, registers and reset behaviour are defined in the SLA interface and are not repeated here.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module
     - ``sla``
   * - core clock
     - ``clk``, 7.8125 ns (128 MHz)
   * - register-port clock
     - ``reg_clk``, 20 ns (50 MHz), asynchronous to ``clk``
   * - resets
     - ``rst_n`` (core domain) and ``reg_rst_n`` (register domain), active low, asserted asynchronously
   * - modes
     - ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1, both clocks 40 ns from one tester source)
   * - sizing parameter
     - ``MERGE_ENTRIES``, 40 (legal 10 to 40, planned 32)

Units
=====

Each unit is one module in its own file. The cell counts in this table are the planning estimates at 32 merge entries. The measured counts are given in section Size.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - cells
   * - ingress
     - ``sla_ingress``
     - skid register at the west pins, write-line ECC check and correction, bank steering, a four-slot queue per bank, staging of the write line until the bank decides
     - 5,000
   * - lock ports
     - ``sla_lock_port`` x4
     - two-entry command queue at the east pins, ``done`` and status return, unlock drain
     - 2,400
   * - tag pipelines
     - ``sla_tag_pipe`` x2
     - arbitration, SRAM read, ECC correction, bypass, tag compare, state and presence update, victim choice, SRAM write, response
     - 16,000
   * - tag memories
     - ``sla_tag_ram`` x2, ``sla_sram`` x10
     - five macros per bank behind a wrapper, BIST pins tied off, ``A_DLY`` tied high
     -
   * - merge buffer
     - ``sla_merge_buf``, ``sla_merge_entry`` x ``MERGE_ENTRIES``
     - line address, 256-bit data, byte mask, poison, targets and kind per entry, byte-lane clock gates, line match, allocation, one 256-bit read port
     - 1,700 each
   * - scheduler
     - ``sla_sched``
     - TDMA slot walk, budget counters and delivery order per core, one line read per clock for the least recently served port with budget and room
     - 4,000
   * - core ports
     - ``sla_core_port`` x4
     - line register, beat sequencing, output register, beat ECC
     - 6,000
   * - registers
     - ``sla_regs``, ``sla_reg_if``
     - slot table, budgets, control and counters in the core domain, handshake and crossing in the register domain
     - 2,500
   * - common
     - ``sla_secded_enc64``, ``sla_secded_dec64``, ``sla_secded_enc33``, ``sla_secded_dec33``, ``sla_sync``, ``sla_reset_sync``, ``sla_clock_gate``
     - ECC encoders and decoders, two-flop synchronizer, reset synchronizer, clock gate on sg13g2_slgcp_1
     -

The plan put the block at about 56,000 cells outside the merge buffer, and 32 entries at 54,400, for about 110,000. The size is counted as sign-off counts it, the synthesized netlist without buffers and ties. ``MERGE_ENTRIES`` was then to be set within 10 to 40 to come nearest 110,000, and the planned size corrected here if the block was still off, without adding or removing logic to reach it.

Size
----

The units came out smaller than planned, and a merge entry far smaller (965 logic cells against 1,700), so ``MERGE_ENTRIES`` is 40, the top of its range. The corrected planned size is the measured one below, from the synthesis of the frozen RTL (``make synth``, build/synth/cell_counts.txt) and the size check of the whole sign-off run 007.

.. list-table::
   :header-rows: 1

   * - count
     - cells
   * - logic cells, synthesized netlist, without buffers and ties (sign-off size check)
     - 88,830
   * - cells as the size check counts them, scan ties and buffers in
     - 105,669
   * - estimate of the plan, at 32 entries
     - about 110,400

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - registers
   * - merge buffer (40 entries at 965 each, and the shared read port)
     - 39,914
     - 13,530
   * - tag pipelines (2)
     - 14,739
     - 2,747
   * - ingress
     - 7,407
     - 2,906
   * - core ports (4)
     - 6,323
     - 1,880
   * - scheduler
     - 4,697
     - 1,137
   * - registers and register interface
     - 2,160
     - 517
   * - tag memory wrappers (2) and SRAM wrappers (10)
     - 2,003
     - 640
   * - clock gates
     - 1,512 (2,392 from release 1.2)
     -
   * - lock ports (4)
     - 1,274
     - 476

The per-unit figures come from build/synth/cell_counts.txt of the same synthesis and add up to 88,840 with the synchronizers, ten more than the size check counts. The limit that the size check applies, 220,000 cells, is a ceiling at twice the estimate, because synthesis settings alone move the count by half, and not a planned size.

Boundaries
----------

Every unit runs on ``clk`` with the synchronized core reset, except ``sla_reg_if`` and its half of the synchronizers, which run on ``reg_clk``. ``MERGE_ENTRIES`` is a parameter of ``sla`` passed down to the tag pipelines, the merge buffer, the scheduler and the lock ports. A snoop travels between units as a 52-bit record (opcode 4, source 3, id 8, size 3, line address 34), and its write line stays in ingress staging until the merge buffer copies it.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - content
     - timing
   * - top
     - tag pipe ``b``
     - ``issue_slot``, from a phase flop that is 0 after reset and toggles every clock
     - pipe ``b`` may issue at an edge when the phase before it equals ``b``
   * - ingress
     - tag pipe
     - head of the bank's queue (valid, snoop record), and a pop from the pipe
     - pop at the issue edge a1
   * - lock port ``n``
     - both tag pipes
     - command (valid, unlock, line), taken by the pipe of the line's bank, one command in flight per port
     - pop at a1, status and wait set back at a4
   * - tag pipe
     - merge buffer
     - query (line address)
     - registered at a2
   * - merge buffer
     - tag pipe
     - answer (pending targets of the line, matching entries, free entries), ``entry_release`` pulses
     - registered at a3, and it includes every entry write made at or before a3
   * - tag pipe
     - merge buffer
     - decision (message kind, targets, line, victim targets, victim line)
     - registered at a4, written at a5
   * - ingress
     - merge buffer
     - staged line of the bank's oldest undecided snoop (256 data bits, 32 mask bits, 4 poison bits)
     - valid with the decision, freed at a5
   * - tag pipe
     - top
     - response (id, status, way, victim)
     - registered at a4, again at the pins at a5
   * - merge buffer
     - scheduler, core ports
     - one 256-bit line read per clock, queue heads per core
     - internal to the delivery units
   * - registers
     - scheduler
     - ``SLOT_LENGTH`` (8 bits), ``LAST_SLOT`` (4 bits), 16 slots of four 4-bit budgets
     - static between writes
   * - tag pipes, ingress
     - registers
     - error, retry and injection events, fence and retry-list status
     - one pulse per event

At most one bank's decision is valid in any clock. The messages of one decision enter every target core's queue in a fixed order, the line's message first and then the victim invalidation.

Tag pipeline
============

Each bank starts one operation every two clocks in a fixed phase. Bank 0 issues on even edges and bank 1 on odd edges, counted from the release of the core reset. At most one bank is in each stage in any clock, so there is at most one decision, one merge-buffer write and one response per clock. A bank reads its macros at its issue edges and writes them three edges later, on the opposite parity, so the single-port macros never see a read and a write at one edge.

Edges are counted from the edge a0 at which the west handshake completes, for a snoop that meets its bank's phase.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - a0
     - accept
     - The snoop is loaded into the ingress register at the west pins.
   * - a1
     - issue
     - The bank arbiter picks the snoop, if the merge buffer has room for it (Entry room at issue), or a lock command, and the five macros sample the row address. Ingress corrects the write line into the bank's staging.
   * - a2
     - read
     - The 320-bit row is captured in flops at the macro pins with no logic between. The merge buffer is queried with the line address.
   * - a3
     - compare
     - The eight ways are corrected, the previous operation's row is bypassed in on a set match and the tags are compared. The merge buffer's answer is registered beside the compare results.
   * - a4
     - update
     - The new state, presence filter, message and entry decision or retry are formed from local registers. The new row (the old row on a retry) is encoded and written, and the response is registered.
   * - a5
     - deliver
     - A forward is loaded into its target cores' output registers. The staged line is written into its entry and, where the target ports are idle, into their output and line registers at the same edge. The response is on the west pins.
   * - a6
     -
     - The core takes a forward's beat or an update's first beat.

Operation k+1 of a bank reads its row at a1 while operation k writes at the following edge, so the compare stage takes operation k's row from the update register when the sets match. That loop (compare, update, next compare) is exactly the two-clock cadence and cannot be pipelined further.

``A_WEN`` follows the opcode alone and ``A_MEN`` the issue, because the macro's setup is positive on those pins (+0.2 to +1.0 ns at slow) while it is negative on ``A_ADDR``, ``A_DIN`` and ``A_BM`` (down to -0.9 ns). A retry writes the old row back, so a late retry decision never reaches a write enable.

A line belongs to one bank, so only that bank's previous operation can add messages for the line between the query and the decision, and the registered answer already includes that operation's entry write. Closes and releases by the scheduler after the answer are applied to it at a4. The other bank's decision can still take an entry between the answer and our write, which the free-entry rule counts (see Sizes and margins).

Latency without contention
--------------------------

The bound is counted from the accept edge to the edge at which a core takes the first beat of the resulting forward or update, with ``coreN_upd_ready`` high, budget left and nothing queued ahead. A snoop that misses its bank's phase waits one clock at issue. A new entry whose target ports are idle is loaded from staging into all of them at a5, so the number of sharers does not change the latency.

.. list-table::
   :header-rows: 1

   * - message
     - sharers
     - in phase
     - off phase
   * - SNOOP_SHARED (READ_SHARED hit on E or M)
     - 1
     - 6
     - 7
   * - SNOOP_INVALIDATE (READ_UNIQUE, INVALIDATE or unlocked WRITE hit, victim of a read miss)
     - 1 to 4
     - 6
     - 7
   * - UPDATE (WRITE to a locked and shared line)
     - 1
     - 6
     - 7
   * - UPDATE
     - 2
     - 6
     - 7
   * - UPDATE
     - 3
     - 6
     - 7
   * - UPDATE (writer not a core)
     - 4
     - 6
     - 7

The worst case without contention is 7 clocks (a7), one clock inside the bound of 8. That margin depends on two choices. The core port must load beat 0 into its output register at a5 together with beats 1 to 3 into its line register, since a first beat that waited one more clock would leave no margin off phase. And the line must not wait for the scheduler's single line read per clock, because a queue per core served one read at a time would bring a fourth sharer to a10.

Ordering and hazards
====================

Order is fixed at issue in the bank. A lock or unlock races with snoops only up to that point, and the order of lock commands from different cores is free.

* Forwards and updates reach each core in decision order. A WRITE merges into an existing entry only if that entry is an update of the same line with exactly the same targets, is not closed, and is the last message queued for every one of its targets. Otherwise it takes a new entry. Merging anywhere else would let a later write overtake earlier messages to one core.
* An entry closes when a port first takes its line, and a closed entry takes no merge, nor does an entry in the clock in which it is read. A read that every port refused leaves the entry open. A merge granted in the clock before a read lands its bytes at the edge at which the read starts, so the read carries them.
* A line with an undelivered message is busy, and its pending targets are the cores that such messages still have to reach. READ_UNIQUE and INVALIDATE to a busy line are retried from any source, and READ_SHARED, WRITE and EVICT are retried when their source is a pending target. Ownership therefore never moves under a queued update, and a core that evicts and re-reads a line never receives an older update after its new copy.
* When a bank answers RETRY it adds the snoop's name (source and id) to the back of its retry list, unless the name is listed already. While names are listed, the bank retries every snoop but the one of the oldest name, and that name leaves the list when its snoop comes back and is not retried. A snoop retried again keeps its place. All snoops to a bank are therefore decided in the order in which the bus first sent them, including those that the bus sent before it could see a RETRY, and newer snoops cannot starve a retried one. A bus that keeps the retry rules of the SLA interface waits, after a RETRY, for the responses of all snoops that it sent to the bank before it and then re-sends in list order, so the responses to listed snoops come in list order, and a re-sent snoop is retried again only when its own decision needs it or an older listed snoop was retried again ahead of it. Lock commands are not affected by the list.
* Each bank lists five names. A bus that keeps the retry rules of the SLA interface sends a new snoop to a bank only when no RETRY that it has sampled waits to be re-sent. At that clock every listed snoop is still in the block or its RETRY is on the way. The ingress holds at most four snoops of the bank between acceptance and decision, and at most one RETRY of the bank has left the ingress without being sampled, because a retried snoop leaves the ingress one edge after its decision, the bus samples the RETRY one edge later, and the bank decides every other clock. When that RETRY exists the ingress holds at most three, since the edge at which it left took in at most one snoop. With the new snoop, at most five are waiting. A push into a full list is an assertion failure in simulation. Only a snoop that passes its decision while the bank lists no name leaves the ingress at its decision edge, which then takes the next snoop in its place (the bank's queue, section Sizes and margins); a RETRY and every decision while a name is listed keep the slot until the edge after, so that the bound above and the list order of the responses hold. Freeing those slots one edge earlier too overflowed the list in the testbench's run retry_list_order at 10 entries: the bank then took the re-sends of all five names before the oldest one's response, and the bus, seeing no re-send waiting, offered a new snoop that became a sixth name (run 024 of the project's records).
* A decision that needs an entry goes ahead only under the free-entry rule described under Sizes and margins. Otherwise the snoop is retried.
* A bus snoop issues only while the merge buffer's room exceeds the entries that the bus operations ahead of it can take before its decision (Sizes and margins, Entry room at issue). A held snoop keeps its place in the bank's queue, so the order of decisions is the order of sending, and lock commands are not held.
* A read miss from a core that replaces a valid way reports MISS_REPLACE with the victim's line address, and queues a SNOOP_INVALIDATE for every core in the victim's presence. Without it those cores would keep a line that the tags no longer track.
* An unlock clears the lock at issue. Its ``done`` waits until every message for the line queued before it has reached all its targets. The pipe hands the lock port the set of entries to wait for, and the port watches ``entry_release``.
* A lock is refused when it would leave no way of the set unlocked and not fenced. A read miss from a core that still finds no way to replace (every way locked or fenced) is answered NO_VICTIM and changes nothing.
* A retried snoop changes no tag, no entry and no budget.
* After ``rst_n`` the block clears every tag row, both banks together, and no port accepts a transfer until the clear is done.

Two Murphi models check these rules at the smallest size at which requests collide (two cores and a bus writer, one set of two ways, two entries). The message model covers the bus, the bank and the cores with locks, unlocks, updates, forwards, retries and a core that writes a line that an update still targets. The pipeline model runs one bank cycle by cycle with its bypass, the fixed phases, the merge-buffer query, merge, close and retry. ``make model`` runs both.

Errors
======

* A single-bit error in a tag way is corrected, counted in TAG_CE and written back corrected with the next row write.
* A double-bit error in a tag way fences that way. It matches no address and is never a victim, and every later row write carries its stored codeword unchanged, so the fence stays until ``rst_n`` clears the tags, as long as ERR_INJECT names no fenced way. Writing back a re-encoded payload would turn an uncorrectable way into a valid way with a wrong tag. The response sets ``bus_rsp_status[3]`` and TAG_UE counts every snoop and lock command that found a fenced way.
* A single-bit error in a write-line word is corrected and counted in LINE_CE.
* A double-bit error in a write-line word poisons that word through staging and the entry until a later write covers all eight of its bytes, and LINE_UE counts it. A poisoned beat leaves with its correct check byte exclusive-ORed with ``8'h03``, which every decoder of the code reads as a double error.
* ERR_INJECT flips one or two bits of one way in the next row write, so the testbench reaches the tag cases without forcing internal signals.

Clocks, resets and crossings
============================

Clocks
------

One ``clk`` tree runs from the north pin. The macros' clock pins are clocked ahead of the flops that capture their data (the tree is built for 0.7 ns from run 017 on, 0.5 ns in release 1.2, section SRAM read path), which the read path needs (see Sizes and margins) and the macros' negative input setup allows. Fanout is at most 8 on every net, clocks included. Every pin of both trees, from the clock pins through the clock gates to the register and macro clock pins, sees at most 150 ps of slew at every corner with the corner's RC (``make check-clock-tree``). A buffer sits beside each clock pin, so the chip's driver sees one small load.

Merge-entry data is written through clock gates (sg13g2_slgcp_1), one for each byte lane of an entry, enabled by the entry's write and that lane's mask bit. A lane holds eight data flops, which is exactly the fanout limit, so nothing else hangs on a lane's gate. The gate has a single drive, so its eight flops are placed together, the first tree stage behind it is kept small, and a clock buffer follows that stage where the lane's wire would break the slew limit.

Release 1.2 adds clock gates, as a change for power, to the registers that held their value by a multiplexer on their own output while their clock pins switched in every cycle. ``make measure`` on release 1.2's first layout (run 014, attempt 14) found 6,051 of them, drawing 40.7 mW at the sign-off workload, and estimated 24.5 mW less behind gates on the same enables (measurement table 'Registers that hold by an enable without a clock gate'). The gates, all sg13g2_slgcp_1 with ``scan_en`` on the test enable, are:

* each ingress bank slot (operation, offset, 256-bit data, poison; 317 bits) in lanes of eight bits, on the cycle that writes the slot: 40 gates a slot, 320 in all;
* each delivery-queue entry (six bits), on the push that writes it: 160 gates;
* each merge entry's message (kind, line, targets; 40 bits) in five lanes on allocation, and its byte mask and poison (36 bits) in five lanes on a write: 400 gates.

The function is unchanged: each register loads in exactly the cycles it loaded before, and holds otherwise. The new gates serve 6,536 registers (18,612 of the 23,254 are gated in all): more than the measurement counted, because the merge entries' byte masks held through logic of their own rather than through a multiplexer on their output. The ingress accept register (its enable is the accept from the bus pins, open in most cycles of the workload), the tag pipelines and the lock ports (2.7 mW together by the estimate) keep their multiplexers. The block then has 2,392 clock gates.

``reg_clk`` has a small tree of its own from the north pin and reaches only ``sla_reg_if`` and the register-domain synchronizer stages.

Resets
------

Both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain. Each domain's synchronized reset also reaches the other domain as a level through a two-flop synchronizer (``sla_sync``), which clears the other side's handshake flops at that side's own clock edges. No flop is cleared asynchronously by the other domain's reset, so a register write is applied whole or not at all and ``reg_ack`` and ``reg_rdata`` change only at ``reg_clk`` edges. ``make reset-crossings`` lists every register and output that takes data from a register cleared asynchronously by the other domain's reset, and fails unless each is the first stage of a synchronizer. Control flops have an asynchronous reset, and data flops go without one. A data flop still lands on a scan flop with a reset pin, which is tied inactive, and those tie cells are shared up to the fanout limit rather than placed one per pin.

The minimum length of either reset is 100 ns. Both sides of the register handshake must be idle, with every synchronizer stage between them flushed, before either side is released. We count the worst case, a reset that has to be sampled in the slower domain, so the length does not depend on how each copy is built.

* A reset that is asserted just after a ``reg_clk`` edge is sampled by the first synchronizer stage at the latest one period later, and a stage that goes metastable may take one more period (40 ns).
* It then passes the second synchronizer stage (20 ns).
* The handshake flops that it clears take the cleared value at the next edge (20 ns).
* A cleared request or acknowledge level crosses back through the core domain's two-stage synchronizer (2 x 7.8125 = 15.6 ns).

That is 4 x 20 + 15.6 = 95.6 ns, which we round to 100 ns. The copy of ``reg_rst_n`` reaches the core side's handshake flops within 3 x 7.8125 ns, well inside that. The testbench applies each reset at exactly 100 ns, alone and together. ``test_mode`` bypasses both reset synchronizers, so in ``shift`` the resets act directly and must be held inactive by the tester. The shift constraints hold both inactive by case analysis.

What each reset clears, and the outcome of an access in flight, are given in the SLA interface, Reset and start-up.

Crossings
---------

The register port crosses with a four-phase level handshake that is idle at 0 on both sides. Only the request and acknowledge levels and the two reset copies pass through two-flop synchronizers (``sla_sync``). All other crossing bits are held stable while a synchronized level says that they are valid.

.. list-table::
   :header-rows: 1

   * - bits
     - from
     - to
     - scheme
   * - request level (1)
     - ``reg_clk``
     - ``clk``
     - two-flop synchronizer
   * - acknowledge level (1)
     - ``clk``
     - ``reg_clk``
     - two-flop synchronizer
   * - ``reg_rst_n`` copy (1)
     - ``reg_clk`` reset synchronizer
     - ``clk``
     - two-flop synchronizer, clears the core side's handshake flops at a ``clk`` edge
   * - ``rst_n`` copy (1)
     - ``clk`` reset synchronizer
     - ``reg_clk``
     - two-flop synchronizer, clears the register side's handshake flops at a ``reg_clk`` edge
   * - ``reg_we``, ``reg_addr``, ``reg_wdata`` (41)
     - ``reg_clk``
     - ``clk``
     - held in ``sla_reg_if`` while the request level is high, read after the synchronized request
   * - read data (32)
     - ``clk``
     - ``reg_clk``
     - held in ``sla_regs`` while the acknowledge level is high, read after the synchronized acknowledge
   * - ``rst_n``, ``reg_rst_n``
     - pins
     - own domain
     - reset synchronizer

The core side takes no request until the tag clear is done, so ``reg_ack`` does not rise during the clear. A request that the master still holds is carried out once afterwards, unless it was acknowledged before, in which case ``reg_ack`` stays high until ``reg_req`` falls.

Every crossing path gets ``set_max_delay`` of one ``clk`` period (7.8125 ns) with ``set_false_path -hold``. The held data and its level are launched at the same edge, and the receiver reads the data no earlier than one full receiving period after the first synchronizer stage could have caught the level. A path bounded at 7.8125 ns has therefore settled before it is read in either direction. No other signal crosses, because the slot table, budgets, counters and injection controls all live in the core domain.

Scan
====

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched by placement after the first global placement and balanced to within one flop. Every flop is a scan flop, since the approved list has no other, and chain length is the flop count over eight. The plan estimated 18,000 flops from the formats, or about 2,250 a chain. The frozen RTL has 23,253 flops, so the chains hold 2,906 or 2,907 flops each, and a load takes 2,907 shift cycles, 116.3 us at the 25 MHz shift clock.

* Clock gates take ``scan_en`` on their test enable.
* ``test_mode`` bypasses both reset synchronizers and holds every macro disabled (``A_MEN`` low).
* No chain ends on the first stage of a synchronizer.
* ``scan_en`` has its own buffer tree. At fanout 8 it reaches 23,253 flops and 1,512 clock gates (2,392 from release 1.2) through five levels (8 to the power of 5 is 32,768) and about 3,700 buffers, all counted in the placed size. From run 017 on the flow builds it by place after global placement (``flow/scan_enable.tcl``): the pins are split in halves along the longer side of their box until each group holds at most 8, a buffer goes to the middle of each group, and the buffers are grouped the same way up to one sg13g2_buf_16 beside the pin. In release 1.2 the placement repair built it, with 2,706 slew buffers hung straight on the port net, 5,288 cells in all (run 017). On the release 1.3 candidate the tree still holds 5,155 repair cells, because the later repairs rebuilt part of it (run 017, ``make measure-nets``).
* The chains are stitched after the final global placement. The core flops are cut by their angle around the scan pins in the north-east corner into eight sectors of balanced size, and each chain runs out through one half of its sector and back through the other, in rings of 40 um, so it starts and ends at the flops of its sector nearest the pins. ``scan_out`` is also timed in ``func`` (3.9 ns on ``clk``) from the last flop's output.

Chain 7 passes from the register-domain flops to core flops. In ``shift`` both clocks come from one tester source and are timed together. The scan stitch puts a lockup stage at this junction: one approved scan flop (``scan_lockup``) clocked on inverted ``reg_clk``. It captures on the falling edge, half a period after the last register-domain flop launches and half a period before the first core flop captures. The path into the lockup flop stays inside ``reg_clk``, and only the path out of it depends on the skew between the chip's two clock pins. On the final layout sign-off's slack check gave that path 16.7 ns of setup and 20.6 ns of hold margin at the worst corner with the pins rising together, which is the skew that each direction tolerates (the SLA integration notes, section Scan). The stage adds no shift cycle. Chain 7 holds one flop more than its shift length, and the balance counts that flop. Its reset pin is tied inactive, because nothing but the chain reads it.

Cell list
=========

The approved list is derived from the installed kit's Liberty when the project is set up, and every step draws only from it. A family is a cell name without its trailing drive number. The set-up drops:

* the smallest drive of every family that has a larger drive,
* every combinational cell with four or more inputs,
* every latch and non-scan flop,
* the bus keeper.

Clock gates, fill, decap, tie and antenna cells stay. On the installed kit ``python3 scripts/cell_list.py`` keeps 46 of the 84 cells. It drops 18 smallest drives, 10 cells with four or more inputs, 5 latches, 4 non-scan flops and the bus keeper. Synthesis, the clock tree, repair and tie insertion use only the list, and an audit of the final netlist and GDS (``scripts/audit_cells.py``) must report zero off-list instances.

The list shapes the design in a few ways.

* The flops are sg13g2_sdfrbpq_2, sg13g2_sdfrbp_2 and sg13g2_sdfbbp_1, so synthesis maps registers straight to scan flops at about 72.6 um2 each.
* The only clock gate with a test enable is sg13g2_slgcp_1, in one drive. sg13g2_lgcp_1 stays on the list but is not used, because its flops could not shift.
* The smallest buffer is sg13g2_buf_2, and hold repair uses it and the sg13g2_dlygate4sd cells.
* Wide functions (tag compare, line match, read muxes) are built from cells of two and three inputs, which adds depth and area.
* There is no lockup latch, which is why the chain 7 junction needs a lockup flop.

Synthesis aim
=============

Synthesis aims at the period, 7.8125 ns at slow_1p08V_125C, with no margin, at its default effort, and charges wire by fanout alone (2.42 fF a sink and 0.17 fF/um from the technology LEF, no floorplan or placement). It relaxes no clock. By its own layout estimate it misses the period by 0.51 ns on the ``reg_rst_n`` path, and its timing report's worst path (-0.48 ns) is the direct load from an ingress decide pointer to a core port's check byte.

The aim was derived from the gap between synthesis and the placed block, measured per path class on release 1.2 (run 017, ``make measure-gap``). In every class whose gap exceeds 1 ns, 90% or more of it is wire: the worst paths of the bank-to-merge-buffer and ingress classes run over 4.7 to 15.9 mm of nets between units 0.5 to 3.1 mm apart, and synthesis charges them 2.0 to 2.7 ns of wire against 3.8 to 8.3 ns after the placement's design repair. Without wires the placed paths are as fast as synthesis's or faster, so no logic depth calls for restructuring in the RTL, and a margin taken from the gap would buy speed in logic that is not late. Synthesis's own means of seeing the layout were tried on the same flow and judged at placement by the endpoints under 0.39 ns of setup slack and their summed shortfall (run 017):

.. list-table::
   :header-rows: 1

   * - synthesis
     - endpoints
     - worst (ns)
     - shortfall (ns)
   * - release 1.2's
     - 6,489
     - -4.36
     - 11,151
   * - floorplan DEF, registers drawn to the unit regions
     - 6,049
     - -5.13
     - 13,736
   * - release 1.2's placement DEF, registers at their places
     - 6,227
     - -6.07
     - 14,101
   * - high effort
     - 8,178
     - -5.71
     - 12,543
   * - wire load doubled
     - 6,723
     - -6.11
     - 19,421

None gained. Routed, the floorplan DEF gave 29,915 repair and port cells against 27,023 (run 017, attempt c), and high effort 26,223 with the flow of release 1.2's regions but 26,333 against 24,116 with the changed regions (attempts d and e), so neither was kept. A flat synthesis without kept hierarchy had 3.9% less cell area, but its gates lost their unit names and its layout failed global routing with 23.4 m of wire. Registers keep their policy, so equivalence and sign-off's register pairing hold as before.

Floorplan
=========

The block is a rectangle 1.6 times as wide (west to east) as it is tall, at a starting utilization of 61%, with macros counted in. The outline is fixed at RTL freeze.

::

   north: clk, resets, register port and scan, over the east column
   +--------+------------------------------------------------+--------+
   |        | N1  bank 0, 3 macros R0, pins facing south     |        |
   |        |     bank 0 tag pipeline (channel)              | core 0 |
   |  bus   | N2  1 macro MX  |    opening    | 1 macro MX   | core 1 |
   |  req   |     ingress, staging | merge buffer | scheduler | core   |
   |  rsp   | S2  1 macro R0  |    opening    | 1 macro R0   | ports  |
   |        |     bank 1 tag pipeline (channel)              | core 2 |
   |        | S1  bank 1, 3 macros MX, pins facing north     | core 3 |
   +--------+------------------------------------------------+--------+

.. list-table::
   :header-rows: 1

   * - row
     - bank
     - macros
     - orientation
     - pins face
   * - N1, flush with the north core edge
     - 0
     - 3
     - R0
     - south, into the bank 0 channel
   * - N2
     - 0
     - 2, one at each end
     - MX
     - north, into the bank 0 channel
   * - S2
     - 1
     - 2, one at each end
     - R0
     - south, into the bank 1 channel
   * - S1, flush with the south core edge
     - 1
     - 3
     - MX
     - north, into the bank 1 channel

Core size
---------

The core was sized once, from the first full-size layout run of the frozen RTL (build/flow/main), to hold the standard cells (scan flops included) and the ten macros at 61%. The outline is now fixed in the flow's settings, and utilization follows the netlist.

* Macro area: 10 x 784.48 x 191.34 um2 = 1.501 mm2.
* Cell area at synthesis, A_cells. The plan estimated 2.6 mm2 from about 18,000 flops at 72.6 um2 (1.31 mm2) and about 92,000 other cells at about 14 um2 (1.29 mm2). The netlist of the frozen RTL measured 2.720 mm2 at the floorplan of build/flow/main.
* Core area: A_core = (A_cells + 1.501 mm2) / 0.61.
* Width = sqrt(1.6 x A_core), height = width / 1.6.

.. list-table::
   :header-rows: 1

   * - quantity
     - estimate
     - sized
   * - cell area
     - 2.60 mm2
     - 2.720 mm2
   * - macro area
     - 1.50 mm2
     - 1.501 mm2
   * - core area
     - 6.72 mm2
     - 6.918 mm2
   * - core width x height
     - 3,280 x 2,050 um
     - 3,327.36 x 2,079.00 um
   * - die width x height
     -
     - 3,371.52 x 2,124.36 um (7.162 mm2)

The core width is rounded to whole 0.48 um sites and the height to whole 3.78 um rows. A margin of 22.08 um (46 sites) on the west and east and 22.68 um (6 rows) on the north and south holds the power ring, which gives the die. At the fixed outline the starting utilization is 60.8% after the floorplan stage's buffer removal (make check-floorplan). The clock tree, ties, the ``scan_en`` tree and repair raise it by a few points (64.1% at sign-off, run 007).

The macro rows fit this core as follows.

* A three-macro row with 40 um gaps is 3 x 784.48 + 2 x 40 = 2,433 um wide. That leaves 894 um of the 3,327 um core width for the west and east columns together, which stay free of macros over the full height.
* The two-macro rows put one macro under each end of the three-macro row. The opening between them is 2,433 - 2 x 784.48 = 864 um, one macro width and two gaps.
* Four rows take 4 x 191.34 = 765 um of the height. The remaining 1,314 um of the 2,079 um core height hold the two channels and the center band, less the 40 um halos on each side of them.

Placement
---------

* Macros keep a 40 um halo, and the outer rows sit flush with the core edge. The macro rows are those of release 1.0 and stay as they are in release 1.2.
* Macros block Metal1 to Metal4, so over them only Metal5, which runs horizontally, is free. Vertical routes use the openings, the 40 um gaps in a row and the west and east columns.
* The 256-bit streams run west to east in the center band: ingress on the west, merge entries in the middle, scheduler and the four core ports on the east. No data stream crosses a macro, and only the bank interfaces (about 50 bits each way) pass the openings.

Release 1.0 gave the placer no region, and it followed the data flow only in part. In the layout of run 010 the four core ports sat in the center band 1.1 to 2.1 mm from their east pins, the ingress command register 2.8 mm from its west pins, and the merge buffer (39,463 cells) spread over the whole center and the west column. From release 1.2 each unit is placed inside a region of its own. The regions are inclusive (other cells may enter them), and their boxes do not overlap, because the placer books a cell in an overlap to both regions. Tree and repair cells belong to no region. Coordinates are in um from the die's lower left corner, and the boxes follow the macro rows (row N1 at y 1,910.3 to 2,101.7, N2 at 1,479.0 to 1,670.3, S2 at 454.0 to 645.4, S1 at 22.7 to 214.0, the rows spanning x 469.0 to 2,902.4 and the openings between the two-macro rows x 1,253.4 to 2,117.9).

.. list-table::
   :header-rows: 1

   * - unit (instance)
     - cell area at synthesis
     - region: boxes x0 y0 x1 y1
     - use of the free area
     - reason
   * - ingress (``u_ingress``)
     - 0.295 mm2
     - west column 22 115 429 1,770
     - 44%
     - the 354 request pins span y 214.6 to 1,670.3 on the west edge, and the skid register takes each of them
   * - tag pipeline, bank 0 (``g_bank[0]``)
     - 0.185 mm2
     - channel 429 1,670 2,942 1,910
     - 46%
     - the read flops sit at the pins of rows N1 and N2
   * - tag pipeline, bank 1 (``g_bank[1]``)
     - 0.185 mm2
     - channel 429 214 2,942 454
     - 46%
     - the read flops sit at the pins of rows S1 and S2
   * - merge buffer (``u_merge_buf``)
     - 1.376 mm2
     - center band 429 645 2,502 1,479, openings 1,253 454 2,118 645 and 1,253 1,479 2,118 1,670
     - 74%
     - between the ingress, which writes every entry, and the core ports, which read it
   * - scheduler and core-side registers (``u_sched``, ``u_regs``)
     - 0.185 mm2
     - 2,502 645 2,942 1,479
     - 53%
     - east end of the center band, beside all four core ports
   * - core port n and lock port n (``g_core[n]``, ``g_lock[n]``)
     - 0.065 mm2 each
     - east column x 2,942 to 3,349; y 1,582 to 1,910 (core 0), 1,062 to 1,582 (core 1), 543 to 1,062 (core 2), 23 to 543 (core 3)
     - 31% to 49%
     - the band of the east edge that holds core n's update and lock pins, cut halfway between neighbouring cores' pins
   * - register interface (``u_reg_if``)
     - 0.006 mm2
     - 2,942 1,910 3,349 2,102
     - 8%
     - under the register-port pins on the north edge

The use is the unit's cell area at synthesis over the box area less macros and their 40 um halos. The merge buffer's box is the fullest, since the west column is kept for the ingress to avoid release 1.0's spread. The remaining top-level logic (0.167 mm2, mostly the read-port OR trees of the merge buffer and the snoop response register), the tree, the ``scan_en`` tree and repair cells have no region. The snoop response register is held to its pins by the distance rule below. The boxes are found from the placed macros, the core and the pins by ``flow/region_rules.tcl``: the columns end one halo from the macro rows, the channels and the center band run between the rows, the ingress band reaches 100 um beyond the request pins, and the east column is cut halfway between the pins of neighbouring cores. The pins themselves are release 1.1's, drawn from its final DEF, since the outline, the pins and the pin order stay those of release 1.1.

The first register behind every input pin and the last register ahead of every output pin, through buffers and inverters only, must lie within 0.5 mm of the pin, measured as the Manhattan distance from the pin to the register's origin. The clock, reset, ``scan_en`` and ``test_mode`` pins are left out, since they reach registers only through trees. The ``scan_in`` and ``scan_out`` pins are reported but left out too, since the stitch picks each chain's end flops (section Scan). In release 1.2 9 of the 16 chain ends lie 500 to 1,175 um from their pins. A stitch that took the flops nearest the pins as chain ends met the rule, but its layout missed setup at sign-off (run 014, attempt 12) and was not taken. The floorplan check (``make check-floorplan``) holds every port register within that distance and, where the flow sets regions, each unit's cells inside its region. It fails on a placement spoiled by a test case, judged with the regions on.

Routed wire rose from 11.48 m in release 1.1 to 15.19 m in release 1.2's layout of run 014 (attempt 33). ``make measure-wire`` books every routed net to the units that it joins, through repair buffers, and compares two layouts. Most of the 3.70 m came from logic that the timing repair rebuilt (828 such gates in release 1.1, 12,960 in attempt 33), which belongs to no region: 1.07 m more inside the merge buffer, 0.46 m between the merge buffer and the read-port logic at the top level, and 0.80 m between the tag pipelines and top-level logic. The rest came from the shapes of the regions. The lock-port queue heads in the east column send each port's 34-bit line to both tag strips (0.6 m against 25 mm), the staging line formed in the west column reaches all 40 entries and four line registers (1.31 m against 0.86 m), and the read-port OR tree's last stage fans out to four quarter-height core-port boxes (0.51 m against 0.29 m). The ingress cells spread over the full west column, while its 288 data and ECC pins lie between y 219 and 481 um.

From run 017 the flow places the units without regions (``UNIT_REGIONS = 0`` in ``flow/config.mk``), and the boxes above stay defined only for the measurements and for a flow that turns them on. Run 017 made the region changes below and then laid the same netlist and flow out once with and once without regions (attempts f and g). The layouts had the same count of repair and port cells (24,100 and 24,164) and cell area (2.870 and 2.865 mm2), but without regions the routed wire was 14.03 m against 15.96 m. ``make measure-wire`` books 0.92 m of the difference to the top-level logic itself and 0.85 m to its nets to the two tag pipelines: that logic joins both banks' decisions to the merge buffer, and the regions, which close themselves to cells of no unit, had voted it into one unit's box, one bank's side. Without regions the placer puts it between the banks. Every port register is still moved beside its pin after global placement, so the distance rule below holds without the core-port boxes that release 1.2 had for it.

The repair's over-aim is acted on first (section Repair), since it made most of the rebuilt logic. Region changes that the measurement points to, each to be judged at placement by ``make measure-wire`` and ``make check-floorplan``: an issue box for each tag pipeline in the middle of its channel, the four core ports' lane stores with their input multiplexers in one box at the east end of the center band, and the ingress box cut to the data pins. A region is kept by name, so a box for part of a unit also needs the floorplan check to know its members, and the lane stores' input multiplexers carry no name of their own. These changes were not made in release 1.2 (design review C6): with the repair aimed at the target, the rebuilt gates fell to 10,993 and the wire stayed at 15.37 m (run 015, attempt g). Run 017 made three of them (attempt b): the ingress box ends at the top of the center band, the four core ports' line stores join the scheduler's box with the gates that feed only them, learnt by connection in the flow and in the floorplan check, and the core-side registers move to the register interface's box, which reaches down into core 0's band to hold them. Repair and port cells fell from 27,023 to 24,116 against the same flow with release 1.2's boxes (attempt a), but routed wire rose from 15.43 to 15.85 m. The lock ports stayed in the core-port boxes: their lines go to both tag strips, so from the east column they run as far in sum as from the center band (1.2 to 1.4 mm a port), and setup repair put 237 cells on them in release 1.2. The flow then left the regions off, as the paragraph above gives.

Pins
----

Signals use Metal2 to Metal5. Pins on the west and east edges are on the horizontal layer Metal3, and pins on the north edge on the vertical layer Metal2. The south edge has no pins. The table gives the region that each edge's interfaces may use. The pin placer packs every group except the bus request near the logic that it serves, at two routing tracks, so the groups as built are shorter than their regions (the SLA integration notes, section Outline and pins, give their extents).

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - span
     - mean pitch
   * - west
     - bus request (354), snoop response (50)
     - 404
     - request pins from y 215 to 1,670 um, response pins above them from y 1,671 to 1,712 um
     - 3.7 um
   * - east
     - per core, update port (120) then lock port (40), core 0 north
     - 640
     - a band per core, from 290 to 519 um tall (section Placement gives the cuts between them)
     - 3.2 um
   * - north
     - clocks and resets (4), register port (75), scan (18)
     - 97
     - over the east column, east of the bank 0 rows
     - 3.9 um

The pin order file, written from the final layout by ``make views``, is part of the hand-off.

Power grid
==========

The grid has these parts.

* A ring inside the die edge, on Metal5 along the north and south sides and on TopMetal1 along the west and east sides. Signal pins pass under it on lower layers.
* TopMetal1 straps running north to south over the whole core, macros included, 2.2 um wide, in pairs of VDD and VSS. Each net repeats every 75.6 um (20 rows), the two nets 37.8 um apart.
* Metal1 followpins on every row, joined to each TopMetal1 strap of their net by a via stack.
* Metal5 straps, 2.0 um wide at a 20 um pitch, across each macro's Metal4 supply pins. The macro's VDD! pins lie only in its periphery band (the 38.8 um next to its signal pins) and VDDARRAY! in the array band, so each band gets its own strap, and both join the block's VDD. VSS! runs the full height.

Block supply pins are the TopMetal1 straps. Nothing is drawn on TopMetal2, which belongs to the chip.

We judge static drop with feed points where the chip's TopMetal2 straps cross our TopMetal1 straps. We take the chip's straps of each net to run east to west every 200 um, so each of our straps is fed every 200 um along its length and the feed points of a net form a 75.6 um by 200 um lattice. The drop must stay within 3% on each rail, which is 36 mV at the typical corner (1.2 V) where sign-off judges it, and 32 mV at 1.08 V. This is the block's share. The chip's own drop to the feed points comes on top of it and is budgeted by the chip.

For the derivation we take 250 mW at the typical corner under the full workload. The macros take about 95 mW of that, since each macro does one read (69 pJ) and one write (80 pJ) every two clocks in the typical view. The rest (about 70 mW of clock tree, flops and logic) is a rough count, and the planning figure keeps 50% over the sum. The block then draws 0.21 A over 6.72 mm2. We use twice the mean density, 0.062 A/mm2, to cover dense spots such as the merge buffer.

.. list-table::
   :header-rows: 1

   * - segment
     - model
     - drop
   * - TopMetal1 strap between feed points
     - stripe 75.6 um wide, fed at both ends 200 um apart, 0.021 ohm/sq, 2.2 um wide
     - 0.22 mV
   * - Metal1 followpin between straps
     - rail feeds 7.56 um of rows, straps 75.6 um apart, 0.135 ohm/sq, 0.44 um wide
     - 0.10 mV
   * - via stack Metal1 to TopMetal1
     - about 12 ohm (20 ohm a cut on Via1 to Via4, eight cuts a level), carrying 35 uA
     - 0.43 mV
   * - macro feed
     - 7.9 mA a macro, Metal5 strap between TopMetal1 crossings, TopVia1 and Via4 arrays
     - 0.25 mV
   * - sum
     -
     - about 1.0 mV

The estimate is 3% of the budget, so it holds for a power figure several times ours. Fed only at the north and south ends of every strap, the strap term alone grows to about 24 mV, still within the budget. The pitch is set by routing rather than drop. The via stacks under a 2.2 um strap take about five vertical tracks on Metal2 and Metal4, so two straps every 75.6 um cost about 6% of those tracks, and a finer pitch would cost more without need. Sign-off's static drop on the workload's power replaces this estimate.

Clock tree
==========

Release 1.0's tree (run 010, kept by release 1.1) was built by the stock builder with clusters of at most 8 sinks within 60 um and a skew bound of 0.15 ns, and then repaired for slew. Its log gives 9,161 buffers for 23,193 sinks, 6,243 of them leaf buffers (3.7 sinks each), 2,578 buffers with a fanout of 1 to 3, a path depth of 15 to 22 levels and a latency of 2.27 to 2.90 ns before the slew repair. The slew repair then resized or added about 1,290 cells, which brought sign-off's latency to 3.19 ns and its skew to 0.54 ns. The cause is the clock-gated byte lanes. Each of the 1,512 gates drives eight flops, and where these lie more than 60 um apart the builder splits them into several clusters, each with its own buffers behind the gate.

The release 1.2 tree is built as follows.

* Root: the ``clk`` pin on the north edge (x 2,945.8), with a buffer beside it. The builder runs the tree from there, with clusters of at most 8 sinks within 100 um, a skew bound of 0.15 ns and its own slew aim of 0.100 ns.
* Lanes: after global placement the eight flops of each clock gate are moved to the median of their places, in four rows of two with the gate beside them, and legalised. A lane then forms one cluster, and the builder puts one leaf buffer behind its gate, which the gate's single drive needs for the 150 ps slew limit (8 x 2.75 fF of clock pins alone give it 155 ps at slow). Before this step a lane spanned 90 um on the median and over 200 um for one lane in ten, and the builder split it into several clusters.
* Levels: 1,512 clock gates, 11,157 ungated flops and 10 macros make 12,679 sinks above the gates, five levels at a fanout of 8 (8^5 = 32,768). The farthest register lies 4.9 mm (Manhattan) from the clock pin in the north-east corner, and a balanced tree's insertion follows that distance.
* SRAM clock lead: the tree is built balanced, and each macro's clock pin is then moved up its branch to the net of the same polarity whose arrival is nearest the mean arrival of the flops that capture its read data less 0.7 ns (0.5 ns in release 1.2), through a buffer beside the driver of that net, which then drives the wire to the macro (``flow/post_cts.tcl``). Every lead is checked again after each slew repair and after timing repair, and a tap whose macro leads by more than 0.05 ns off the aim is moved along its branch; the check finds the tap through any buffer that the slew repair put on its wire. A moved tap stands beside its new driver, so its wire to the macro grows, and from run 017 on the check is repeated on the new delays until no tap moves, three rounds at most. Built by the tree builder as a latency on the macro pins, the lead held every register back by as much: the mean arrival at the registers was 3.15 ns against 2.38 ns with the taps in the same placement (run 014). The lead is reported per macro.
* Slew repair: the tree step mends only the nets that the builder left over 0.140 ns at the flow's slow-corner wire values, and leaves the rest at the builder's own aim of 0.100 ns. A split buffer goes halfway to the load's pin. The clock paths are held to 0.145 ns in the flow, the 0.150 ns limit less 5 ps, since the wire values carry the slow corner's capacitance.
* Wires round the SRAMs: the flow's estimates draw a clock wire straight over a macro, which blocks Metal1 to Metal5 there, so the router takes it round. On run 017's candidate a leaf drawn 0.3 mm across bank 1's macro row was routed 1.1 mm and read 188 ps at two clock gates. After the tree, a clock wire counts as blocked when both of its L-shaped routes cross a macro. A register, clock gate or SRAM on a blocked leaf wire moves to the nearest leaf of its clock on its own side, a blocked tree wire gets a buffer at a free corner of the macro, a split buffer whose halves would be blocked goes to such a corner (halfway to it where its load already stands there), and an SRAM tap counts a blocked wire as 0.15 ns off its aim and is taken only within 1.8 mm of the macro's clock pin (``flow/post_cts.tcl``, runs 018 and 019). Each corner buffer delays its branch, and the spread of register arrivals rose to 0.39 ns on run 018's candidate. So each corner's branch is measured against the median register arrival at the estimates: one over 0.05 ns late has its corner made an inverter and the next stage give up a stage for the polarity, at the sizes that bring it nearest the median, and one still late loses up to two single-load buffers and has its tree cells below size 8 sized up (run 019; 0.244 ns of spread on its candidate). A corner still late whose next stage is an inverter becomes an inverter and takes over that inverter's loads, at the size of 16, 8 or 4 nearest the median with its loads within the slew target, and each round of the slew repair first pairs the split buffers of the round before in the same way (run 024: a corner branch of 1,483 registers and a split branch of 883 had left 0.358 ns of skew at sign-off).
* Trunk: the builder drives ``clk`` from the pin to the middle of the core through single-load stages, which every register pays. After the corner step, the trunk's cells are sized up, a buffer at the pin that stands just ahead of the root buffer is taken out, and the stage ahead of a corner buffer on the trunk moves to the corner in its place. Each change is kept only where it makes the mean register arrival earlier and keeps the trunk within the slew repair's 0.140 ns. On run 020's netlist a corner on the trunk had put one more stage ahead of every register, and sign-off read a mean arrival of 2.481 ns; with this step, and without the routed tree repair, it read 2.168 ns.
* Leaves: a leaf whose registers arrive more than 0.09 ns before or 0.05 ns after the median of the estimate (``LEAF_EARLY``, ``LEAF_LATE``) takes the size of its kind that brings it and the leaves on the same driver nearest that window, and an early leaf that stays early gets a buffer ahead of it, within the slew target of 0.100 ns at the leaves' own clock pins. A larger leaf also loads the net that feeds it, which behind a clock gate is driven by the gate's size-2 output stage, so a change must also leave that net within the slew target, or no worse than before where it was already over it. The step is undone if the spread of the estimate does not shrink. On run 019's layout the estimate at this step followed sign-off within 0.016 ns (one sigma) leaf by leaf, and the step took sign-off's spread on that netlist from 0.244 to 0.192 ns.
* Routed layout: the tree is not repaired after routing. The tool's routed tree repair counts the SRAM clock pins' planned lead as skew, and the one round that it kept (run 020) spread the register arrivals to 0.297 ns.
* ``reg_clk``: delay cells at its root bring its registers to the mean arrival of ``clk``. In ``shift`` both clocks come from one source, and in release 1.1 the 0.55 ns ``reg_clk`` tree against the 3.2 ns ``clk`` tree made hold repair add up to 3.65 ns of delay on paths between the domains.
* Cells: the builder's choice of buffers and inverters from the approved list.
* Targets at slow over every register clock pin: insertion, taken as sign-off's mean arrival at the register clock pins, at most 2.2 ns; skew, the spread of those arrivals, at most 0.25 ns; fewer than 9,185 tree cells; every tree pin within the 150 ps slew limit at every corner (``make check-clock-tree``). ``make measure`` gives insertion and skew per corner, split into trunk, gates and leaves, and ``make measure-skew`` gives each register's arrival at the builder's estimate, after the tree step, after global routing and on the routed layout.

Where the skew arises
---------------------

``make measure-skew`` on release 1.2's layout of run 014 (attempt 33) found the tree balanced by the builder and unbalanced by the tree step's own edits. The spread of the register arrivals was 0.123 ns at the builder's estimate, 0.679 ns after the tree step, 0.670 ns after global routing and 0.681 ns on the routed layout with sign-off's parasitics. The tree step's slew repair, which then mended every net over the builder's aim of 0.100 ns, had added 38 split buffers and 13 slew buffers and upsized 35 cells, each on one branch, and 14 of the splits sat on nets where an SRAM tap hung its wire to the macro. Registers behind five to seven added cells arrived 0.47 to 0.58 ns later than at the builder's estimate. The same edits moved the mean arrival by 0.26 ns, and the wire values of the estimates another 0.1 ns.

The release 1.2 tree acts on those causes, and on run 015, attempt g the spread was 0.102 ns at the builder's estimate, 0.117 ns after the tree step and 0.152 ns at sign-off, with a mean arrival of 2.123 ns. The tap buffer stands at the tapped net's driver, so the upper levels see one input pin instead of a wire to the macro. The slew repair mends only what would come near the limit, so that the builder's balance stands. The estimates take the wire values that sign-off extracts (section Parasitics), so that the builder's slew and skew mean what routing gives.

A trunk of sg13g2_buf_16 from the pin to the registers' balance point (1,613, 1,020 um), with the builder below it, was tried on the placed database of run 014 (run 015, tries T1 to T3). With buffers every 400 or 800 um the mean arrival after the tree step was 2.5 to 2.8 ns against 2.3 ns without, because a trunk stage at slow costs as much as one of the builder's own repeater stages and the builder then builds the same depth below the trunk's end. Run below a fixed top (``-clk_nets``), the builder leaves the 2,392 gated branches unbalanced against the rest. The builder therefore keeps the top from the pin.

Clock routing
-------------

Over the SRAM strips only Metal5 is free of the macros' blockage, and it runs east to west, so no clock net crosses a strip north to south. The builder's upper levels cross between the bands through the openings between the two-macro rows (x 1,253 to 2,118 um) and the west and east columns, and 13 upper nets of attempt 33 with loads on both sides of an inner strip went round it so (1.4 to 1.9 times their spanning tree). The clock nets above the registers that span over 200 um, the SRAM taps' wires among them, take the rule ``clock_upper``, twice the spacing on Metal2 to Metal5, which keeps coupling off them (``flow/clock_routing.tcl``). A wider wire would gain nothing that sign-off sees, since the kit's extraction rules hold one width per layer (design review C7). The router keeps choosing their layers, as it put 78% of attempt 33's upper-level wire on Metal4 and Metal5: a layer range for clock nets would also take the 2,392 short nets behind the clock gates up to Metal4. Leaves stay on Metal2 and Metal3 with the default rule, so that the register pins keep their access. The builder estimates clock wires with the fitted values of Metal4 and Metal5.

The ``scan_in[7]`` path of run 013 (+0.012 ns, the worst setup slack of release 1.1) ended on a ``reg_clk`` flop, the head of chain 7, under the one-period maximum delay between the clocks. That bound ignores clock latency at its capture end, while the input delay, given on ``clk``, counted ``clk``'s mean arrival, so every nanosecond of ``clk`` insertion was taken from the path. Its cause is the clock that times it: ``scan_in[7]`` now takes its 3.9 ns budget on ``reg_clk``, the clock of the flop that it enters, and the path is timed within ``reg_clk``.

Repair
======

Release 1.1 holds 14,987 buffers and delay cells outside the clock trees and 9,098 inverters that repair inserted, 24,085 repair and port cells in all (``make measure``; run 014 gives the split by step and cause). The repair settings of release 1.2 and their reasons:

* Ports: each input gets one buffer beside its pin (section Timing budgets), and the repairs keep it. Outputs are driven by their registers through one buffer. Each port's register is moved beside its pin after global placement (``flow/port_registers.tcl``), so the port paths stay short.
* Design repair: fanout at most 8, and 20% margins on capacitance and slew, because the placement estimate passed a port cell that routing then left at 695 fF and 2.5 ns of slew (run 009).
* Setup: repair after the tree and after global routing aims at the release's target of 0.39 ns, and the repair on the routed layout at 0.42 ns, the target and a guard of 0.03 ns. The guard covers the difference between the flow's reading of the routed layout and sign-off's once both take the same parasitics (section Parasitics). Release 1.2's first layouts aimed at 0.4 and 0.6 ns to cover a gap of 0.15 to 0.3 ns that the flow did not measure, and the repair after the tree made the 12,960 gates of rebuilt logic that sat outside the regions.
* Hold: repair aims at 0.1 ns of margin at the fast corner, which the SRAM data inputs need. The measurement of release 1.1 found 34 hold chains of over 1 ns, and none answered a real requirement: the reset chains served removal checks in ``shift``, where the resets are held inactive, and the crossing chains served D-pin checks between the two trees, which the shift mode times only because the scan flop's checks have no condition on the scan enable. The shift constraints now hold both resets by case analysis, the flow's functional constraints no longer time hold between the clocks, and the matched ``reg_clk`` insertion leaves the shift-mode crossings little to repair.
* Target: at most 16,000 repair and port cells, counted by the step that inserted them and by cause (``make measure``).

From run 017 the flow acts on the measurement of release 1.2's repair cells (run 017, ``make measure-gap`` and ``make measure-nets``):

* Hold margin by class: hold repair keeps 0.05 ns over the constraints' own 0.05 ns hold uncertainty on every path, and the SRAM inputs keep 0.05 ns more through a hold uncertainty of 0.1 ns at the macros' clock pins (``flow/modes.tcl``). The SRAM inputs need it because the flow's one extraction reads their hold at the fast corner up to 54 ps more optimistic than sign-off (design review C4). Release 1.2 kept 0.1 ns on every path, and 97% of its 1,398 padded chains, all 693 on scan hops among them, met hold at sign-off in every mode without their cells.
* ``scan_en`` tree by place (section Scan), in place of the placement repair's.
* Repeater pairs: setup repair drives long nets through pairs of inverters, the first driving only the second. After the tree-stage repair each such pair becomes one buffer of the second inverter's drive, in its place and under its name (``flow/repeater_pairs.tcl``): 599 pairs and 3,467 um2 in run 017's attempt f. Pairs whose first inverter drives several loads stay.
* Synthesis keeps its aim at the period (section Synthesis aim).
* Data slew: the flow's constraints hold every data pin within 1.0 ns of slew at the slow corner, under the library's 2.5 ns. Without it run 021's layout had 2,093 data pins between 1.0 and 2.13 ns, and on such wires the layout tool that writes the timing models reads up to 8 ps less wire delay than the sign-off timer, which put the slow model outside its 10 ps bound. The limit cost about 800 buffers in the placement repair (run 022).

Parasitics
----------

``make measure-correlation`` reads sign-off's 100 worst functional and 20 worst shift setup endpoints on one layout in five ways and splits the difference between the flow's reading and sign-off's into its parts. On release 1.2's layout of run 014 (attempt 33) the flow read 322 ps more slack than sign-off on average and 700 ps at most on the functional endpoints. Of the mean, 244 ps came from the slow corner's wire capacitance, which sign-off takes at 1.12 times the extracted value and the flow at 1.0, and 81 ps from the extraction itself, whose via resistance was 2 ohm a cut against the technology LEF's 20 ohm, because the kit's estimate values set it for the whole session. The timer and the constraints added 2 ps.

The flow therefore takes sign-off's values at each step:

* Estimates after placement, the tree and global routing use each layer's resistance and capacitance per routed micron, fitted at the slow and fast corners to sign-off's extraction of attempt 33 (``flow/layer_rc.tcl``, written by ``scripts/fit_layer_rc.py``): about 0.44 ohm/um on Metal2 to Metal5 and 0.19 to 0.21 fF/um at slow (0.17 on Metal5), against the kit's 0.63 to 2.5 ohm/um and 0.09 to 0.18 fF/um, and 20 ohm a via.
* The routed repair and the final report extract with a run-time copy of the kit's rules whose capacitance tables are scaled by 1.12, at the LEF's via resistance. One extraction serves both corners, so the flow times the fast corner at 1.12 as well, where sign-off takes 0.88. On attempt 33 that reads the SRAM data and address pins' hold 27 ps more optimistic on average and 54 ps at most (design review C4), which the 0.1 ns hold margin covers; a second extraction for the fast corner is left open.
* The table is made again on each layout, and the flow's final slack on the 100 worst functional endpoints must lie within 30 ps of sign-off's. On run 015 it did on attempts g and h (all 100 within 19 ps) and on 96 of attempt f's; in shift, where the flow loads both corners and takes another reference register for the port budgets, the gap stays up to 150 ps, on the pessimistic side but for one input of attempt f.

Timing budgets
==============

Each interface has an external budget on its clock, and every pin of the interface takes it, inputs and outputs alike (ready, ``done`` and ``ack`` flags too). Every port is driven by sg13g2_buf_2 and loaded with 20 fF. Each input's first buffer sits beside its pin, so the chip's driver sees a short wire and one cell, which the block's timing model can represent. What is left inside the block is the period less the budget and the 250 ps setup uncertainty, and it must cover the register's clock-to-output or setup and the wire to the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - clock
     - budget
     - left inside
     - register at the pins
   * - bus request
     - ``bus_req_*``
     - ``clk``
     - 3.1 ns
     - 4.46 ns
     - ingress skid register, ``bus_req_ready`` from a register
   * - snoop response
     - ``bus_rsp_*``
     - ``clk``
     - 3.5 ns
     - 4.06 ns
     - response register in the top
   * - core update ports
     - ``coreN_upd_*``
     - ``clk``
     - 4.3 ns
     - 3.26 ns
     - core port output register
   * - lock ports
     - ``coreN_lk_*``
     - ``clk``
     - 3.9 ns
     - 3.66 ns
     - lock port queue and return registers
   * - register port
     - ``reg_*``
     - ``reg_clk``
     - 8.0 ns
     - 11.75 ns
     - ``sla_reg_if``
   * - scan in ``func``
     - ``scan_*``, ``test_mode``
     - ``clk``, and ``reg_clk`` for ``scan_in[7]``
     - 3.9 ns
     - 3.66 ns
     - first and last flop of each chain, ``scan_en`` and ``test_mode`` held by case analysis
   * - every port in ``shift``
     - all
     - 40 ns
     - 10 ns
     - 29.75 ns
     - first and last flop of each chain

Hold uses a minimum delay of 0 ns on every port and 50 ps of hold uncertainty.

The tightest input is ``coreN_upd_ready``. It enables about 120 output flops of its port through a three-level tree at fanout 8, inside 3.26 ns. The wide inputs (``bus_req_data``, ``bus_req_ecc``) go straight into the skid register at the west pins, so their 4.46 ns holds only wire and setup.

Port timing counts from the mean clock arrival at the block's registers, not from the clock pin. The constraints set every input and output delay against the mean arrival of the port's clock, taken at each corner once the tree is built, so the block's insertion delay does not eat the budget. Sign-off also holds the clock arrival at the registers on port paths close to that mean, so the registers at the pins hang on the main tree and not behind a deep gated branch. The chip sees the insertion delay in the clock-to-pin and setup arcs of the block's Liberty model.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - size
     - value
     - derivation
   * - way
     - 40 bits
     - 33 payload bits (tag 24, MESI 2, lock 1, owner 2, presence 4). A Hamming code needs r check bits with 2^r >= 33 + r + 1, so r = 6, and one overall parity bit makes 7.
   * - line word code
     - (72,64)
     - r = 7 for 64 bits (2^7 >= 72), plus overall parity, one check byte per word
   * - tag address
     - 24 bits
     - 39-bit address less 5 bits of line offset, 1 of bank and 9 of set
   * - row
     - 320 bits over five 64-bit macros
     - eight ways of 40 bits, way w at bits 40w+39 to 40w, macro m at bits 64m+63 to 64m. A way spans at most two adjacent macros, since 40 < 64.
   * - capacity
     - 256 KB
     - 2 banks x 512 sets x 8 ways x 32-byte lines, one set per macro row
   * - ingress queue
     - 4 per bank, and the ingress register
     - slots for the snoops waiting to issue and those issued and not yet decided. ``bus_req_ready``, a few gates from registers, is high when each bank, with the snoop in the ingress register, holds at most three of them; a slot whose decision passes its snoop in the clock while the bank lists no name counts as free. A bank issues one snoop per two clocks and decides it four clocks after issue, so at one snoop per clock across the banks a bank holds about three
   * - staging
     - 2 lines per bank
     - a bank issues every 2 clocks and frees staging at a5, 4 clocks after issue, so at most two issued snoops per bank await their decision
   * - lock queue
     - 2 per port
     - lets ``coreN_lk_ready`` come from a register
   * - delivery order
     - ``MERGE_ENTRIES`` per core
     - an entry is queued at most once per core
   * - merge entries
     - 40 (32 planned, 10 to 40 legal)
     - 965 logic cells each as built, about 1,700 planned (about 335 flops for line, data, mask, poison, targets, kind and state, 32 lane gates, and the entry's share of write select, line match and the read port)
   * - entries per decision
     - 1
     - a line message (an update that will merge included) or a victim invalidation, never both, because a hit has no victim and a miss has no forward
   * - free-entry rule
     - 1 + w free
     - see below
   * - burst without retry
     - ``MERGE_ENTRIES``
     - 40 locked-line updates at 40 entries and 10 at 10 entries, with every target core stalled (see below)
   * - line reads
     - 1 per clock
     - four cores at one 4-beat line per 4 clocks need one read per clock. A read serves every target whose queue head is that entry.
   * - snoop rate
     - 1 per clock
     - two banks, each one operation per 2 clocks
   * - tag clear
     - 512 clocks (4.0 us)
     - one row per clock per bank

The plan put 54,400 of its 110,400 cells into the merge buffer at 32 entries. As built, 40 entries hold 39,914 of 88,840 logic cells (section Size). At 10 entries the block would lose 30 x 965 = 29,000 logic cells, about a third, and the burst that it absorbs without a retry would shrink from 40 to 10 updates.

Free entries and the burst
--------------------------

A decision is formed in the clock between a3 and a4 and its entry is written at a5. It counts F, the entries that are free in that clock or released at a4: an entry is released at the edge after the one at which its last target core took its last beat, so the release is known from registers at the start of the clock. Those are exactly the entries free in the clock before a5, from which the write takes its entry. Only one write can land between that count and our own write: the other bank's decision, registered at a3 and written at a4. We call it w (1 when the merge buffer writes in the decision clock, else 0). The rule is:

* a decision that needs an entry goes ahead only if F is at least 1 + w, and is otherwise retried; the merge buffer finds whether one and whether two entries are free or releasing by a balanced tree over the entries, so the count is not a register,
* w counts a write that merges as well, because finding the merge is a compare over all entries that would lengthen the retry path,
* releases at a5 or later do not serve the write at a5 and are not counted.

The other bank's write leaves at least F - w entries free for our write at a5, and F - w >= 1, so the buffer never overflows. A retry comes with an entry still free for our write only when the write counted by w merged, so every entry is used.

For the burst, every target core holds its update port not ready, so no entry is released, and each bus write goes to a different locked and shared line, so none merges. When the writes follow each other on the link, the banks alternate and decision k (counted from 0) comes k clocks after the first. Its count at a3 holds the writes of decisions 0 to k - 2, so F = 40 - (k - 1) for k >= 1, and w = 1. It goes ahead while 41 - k >= 2, that is for k = 0 to 39, and decision 40 is retried, because the one entry left is being written by decision 39. With writes spaced out, w = 0 and a write goes ahead while F >= 1. Either way the burst is ``MERGE_ENTRIES`` updates, 40 as built, and the last of them takes entry 39, since allocation takes the lowest free entry. The burst case of the testbench's retry_order run measures 40 (``FIGURE burst_without_retry 40``).

Entry room at issue
-------------------

The free-entry rule alone let a full buffer be met at the decision, and a retried snoop then had every later snoop of its bank retried behind it by the retry list while entries freed, and under the bus rules no new snoop came until the re-sends were answered. With three cores receiving updates at 10 entries this cost each core about one line in ten. So the bank holds a bus snoop at issue (a1) unless the merge buffer's room exceeds the claims ahead of it:

* claims: the entry write of the issue clock (the other bank's decision of the clock before, when it queued a message), the other bank's operations at a3 and at a1, and this bank's operation at a2, each a bus snoop. These are exactly the decisions that take an entry before the snoop's own entry write, so a room above the claims leaves the snoop an entry at its decision if the room counted is there.
* room: a register in the merge buffer, loaded each clock with the entries that will be free at the start of the next clock and the entries whose remaining target ports all present, in this clock, a beat of their message other than a first beat that has stood on the pins for a clock or more. With ``coreN_upd_ready`` high a message takes four beats, so such an entry is released at the latest at the a4 edge of a snoop that issues in the next clock, and its decision counts it. A first beat held for a clock means a stalled core, and is left out.
* A snoop with no claim ahead of it issues at once, whatever the room, so a buffer that stays full behind a stalled core still answers RETRY, and a snoop that needs no entry is held only while bus snoops ahead of it are in flight.

A core that drops its ready after a counted beat leaves the room short, and the decision's free-entry rule then retries the snoop, so the buffer never overflows. On the testbench at 10 entries, with three cores receiving and taking every beat, 120 updates to each core start over 478 clocks and no snoop is retried (run retry_rate); with all four receiving at the bus's full rate, 100 updates to each core start over 401 clocks, at 10 entries as at 40, and none is retried (run rate_four_cores; run 024 of the project's records).

Release 1.0 kept a reserve of two instead: a decision went ahead only with k + 2 entries free at a3 (``free_count`` < 3 gave a retry). In the back-to-back burst it went ahead while 41 - k >= 3, so at most 39 messages were held, and with the writes spaced out while F >= 3, so 38 updates went without a retry. Allocation takes the lowest free entry and at least one entry above it stayed free, so entry 39 was never allocated and had no function.

SRAM read path
--------------

The macro's read takes 6.42 ns from ``A_CLK`` to ``A_DOUT`` at slow_1p08V_125C with the smallest load, and about 6.47 ns with one flop and a short wire on each pin. Against the 7.8125 ns period this leaves little.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 7.8125
   * - setup uncertainty
     - -0.25
   * - clock to ``A_DOUT``, 6.47 with 5% late derate
     - -6.79
   * - capture flop setup (sg13g2_sdfrbpq_2, slow)
     - -0.35
   * - macro clocked 0.7 ns early (0.5 ns in release 1.2)
     - +0.70
   * - left for wire and clock skew
     - 1.12

Without the early macro clock only 0.42 ns would remain, and a single ECC decoder (about 1.5 ns) ahead of the flops would make the path fail. So the row is captured in flops at the macro pins with no logic between, and correction happens in the next stage. The early macro clock costs the macro's inputs as much, which the negative setup of ``A_ADDR``, ``A_DIN`` and ``A_BM`` absorbs. ``A_MEN`` and ``A_WEN`` come straight from registers and keep 7.8125 - 0.7 - 1.0 - 0.25 = 5.86 ns for clock-to-output and wire.

The read path set the worst setup slack of release 1.2 (+0.442 ns) and of run 017's first attempts. The tree step leaves each lead within 0.05 ns of its aim at placement estimates, but a moved tap, and then routing, took up to 0.36 ns of it (run 017, attempts a, b and e, whose read paths ended at +0.21 to +0.36 ns). From run 017 on the lead aims at 0.7 ns. The SRAM input paths, which lose what the read path gains, kept +1.19 ns in release 1.2.

The macro's fast view is characterized at fast_1p32V_m55C while the cells' is at fast_1p32V_m40C. We time the fast corner with that pair.

Verification
============

A reference model and a self-checking top-level testbench are written from this specification and the SLA interface by someone other than the RTL's author. Its runs are ``+test=NAME`` with NAME one of workload, idle_latency, lock_race, unlock_drain, retry_order, budgets, ecc, registers, reset_core, reset_reg, reset_both and review_cases. The retry_order run ends with the burst case and the review_cases run with the bank-window case, both below. Outside sign-off's list, ``make sim`` also runs retry_rate and rate_four_cores in a build at 40 and one at 10 entries (the update rate with two and with three cores receiving while the buffer is full, the order of responses to retried snoops under random traffic with stalled cores, and the update rate with all four cores receiving at the bus's full rate). The testbench prints ``FIGURE snoops_per_cycle`` and ``FIGURE update_lines_per_4_cycles`` (the lowest of the four cores) from the workload, ``FIGURE idle_latency_cycles`` (the largest measured) from the idle-latency run, and ``FIGURE burst_without_retry`` (updates accepted before the first RETRY with every core stalled) from the burst case. The reference model applies the free-entry rule of the SLA interface clock by clock, with a range only where a merge is not yet seen at the ports, so a RETRY that the rule does not allow and a decision that it should have retried both fail a run. Every design review finding is covered by a run or a check, as listed in the SLA design review.

* The burst case (run retry_order) sends writes to 48 distinct locked lines back to back with every core stalled and fails unless 40 go ahead, which needs every entry, entry 39 included, and unless every update reaches its cores once they are released. It then has entry 39 released in each of twelve clocks around the decision of an unlock of its line, in each bank, and the unlock must complete.
* The bank-window case (run review_cases) lets the two banks decide in back-to-back clocks, each needing an entry, with one entry free (the second is retried), with two free (both go and a third is retried), and with one free where the first write merges (the second is still retried). Every accepted update must reach its cores exactly once with its merged bytes.

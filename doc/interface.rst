=================
SLA interface
=================

The SLA sits between the coherent bus on the west edge and the four cores on the east edge. It keeps the tags of the shared 256 KB L2 and answers every bus snoop with one response. It forwards a snoop only to the cores that hold the line, and it turns a bus write to a line that is locked and shared into a byte-merged line update for the other sharers. This document defines what is seen at the ports and registers. Timing budgets and the floorplan are in the SLA specification.

All core-domain ports are sampled and driven on the rising edge of ``clk``. The register port is on ``reg_clk``. A transfer on a valid/ready link takes place on a rising edge at which both valid and ready are high. A sender keeps valid and the payload stable until the transfer. Ready may depend on nothing but the block's own state, so a sender must never wait for ready before raising valid.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 128 MHz
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     - register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low, asserted asynchronously
   * - ``bus_req_valid``, ``bus_req_ready``
     - in, out
     - 1, 1
     - snoop request handshake
   * - ``bus_req_cmd``
     - in
     - 64
     - command (see Command format)
   * - ``bus_req_data``
     - in
     - 256
     - write line, byte ``b`` of the line on bits ``8b+7:8b``
   * - ``bus_req_ecc``
     - in
     - 32
     - SEC-DED (72,64) check byte ``w`` for data word ``w`` (bits ``64w+63:64w``)
   * - ``bus_rsp_valid``
     - out
     - 1
     - one-cycle response strobe; the bus always takes it
   * - ``bus_rsp_id``
     - out
     - 8
     - request id of the answered snoop
   * - ``bus_rsp_status``
     - out
     - 4
     - bit 3 tag error flag, bits 2:0 outcome (see Responses)
   * - ``bus_rsp_way``
     - out
     - 3
     - way that hit or was allocated, else 0, and 0 for RETRY
   * - ``bus_rsp_victim``
     - out
     - 34
     - line address (PA[38:5]) of the replaced line for outcome MISS_REPLACE, else 0
   * - ``coreN_upd_valid``, ``coreN_upd_ready``
     - out, in
     - 1, 1
     - beat handshake of core ``N`` (N = 0..3)
   * - ``coreN_upd_kind``
     - out
     - 2
     - message kind (see Core messages)
   * - ``coreN_upd_addr``
     - out
     - 34
     - line address PA[38:5]
   * - ``coreN_upd_beat``
     - out
     - 2
     - beat index, word ``beat`` of the line
   * - ``coreN_upd_data``
     - out
     - 64
     - line word of this beat
   * - ``coreN_upd_mask``
     - out
     - 8
     - bytes of this word that the update carries
   * - ``coreN_upd_ecc``
     - out
     - 8
     - SEC-DED (72,64) check byte of ``coreN_upd_data``
   * - ``coreN_lk_valid``, ``coreN_lk_ready``
     - in, out
     - 1, 1
     - lock command handshake of core ``N``
   * - ``coreN_lk_unlock``
     - in
     - 1
     - 0 lock, 1 unlock
   * - ``coreN_lk_addr``
     - in
     - 34
     - line address PA[38:5]
   * - ``coreN_lk_done``
     - out
     - 1
     - one-cycle completion strobe; the core always takes it
   * - ``coreN_lk_status``
     - out
     - 2
     - result, valid with ``coreN_lk_done``
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register handshake on ``reg_clk``
   * - ``reg_we``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - write data, read data (valid while ``reg_ack`` is high, held until the next access completes)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - eight scan chains

Addresses
=========

Physical addresses are 39 bits and lines are 32 bytes. Ports carry line addresses, PA[38:5]. The bank is PA[5], the set is PA[14:6] and the tag is PA[38:15].

Command format
==============

.. list-table::
   :header-rows: 1

   * - bits of ``bus_req_cmd``
     - field
   * - 3:0
     - opcode
   * - 6:4
     - source agent (0 to 3 are the cores, 4 to 7 are other agents)
   * - 14:7
     - request id
   * - 17:15
     - write size, 2^size bytes, naturally aligned, legal 0 to 5
   * - 56:18
     - byte address PA[38:0]
   * - 63:57
     - reserved, ignored

.. list-table::
   :header-rows: 1

   * - opcode
     - name
   * - 0
     - READ_SHARED
   * - 1
     - READ_UNIQUE
   * - 2
     - WRITE
   * - 3
     - EVICT
   * - 4
     - INVALIDATE
   * - 5 to 15
     - reserved, answered BAD_CMD

The source agent and request id together name a snoop. The bus must not have two snoops with the same name outstanding. Only WRITE uses the size, the data and the check bytes. The bytes that a WRITE carries are those of the aligned block of 2^size bytes that holds the byte address. A WRITE with a size above 5 is answered BAD_CMD. A bad command goes through its bank like any snoop: the retry list retries it, its set sets bit 3 and counts in TAG_UE and TAG_CE, and its row is written back as on a retry, so it takes an armed ERR_INJECT.

Error correction codes
======================

Both codes are extended Hamming codes. The data bits are placed, in order of their index, at the positions 3, 5, 6, 7, 9, 10, ... of the codeword, skipping every power of two. Check bit ``k`` is the exclusive OR of the data bits whose position has bit ``k`` set. The last check bit is the exclusive OR of every data bit and every other check bit.

* Line words: 64 data bits, check bits 0 to 6 and overall parity as bit 7 of the check byte.
* Tag ways: 33 payload bits, check bits 0 to 5 and overall parity as bit 6 of the seven check bits.

A decoder forms the syndrome (the exclusive OR of the positions of the set bits) and the overall parity. Syndrome 0 with even parity is clean. Odd parity is a single error, at the syndrome's position (the parity bit itself if the syndrome is 0), and it is corrected. A syndrome other than 0 with even parity is a double error. The all-zero codeword is valid.

A poisoned beat is sent with the correct check byte of its data, exclusive-ORed with ``8'h03``. Any decoder of this code then sees a double error.

Tag ways
========

Each bank holds 512 sets of 8 ways. A way is 40 bits: payload bits 32:0 and check bits 39:33.

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
   * - 23:0
     - tag, PA[38:15]
   * - 25:24
     - MESI state: 0 I, 1 S, 2 E, 3 M
   * - 26
     - lock
   * - 28:27
     - lock owner
   * - 32:29
     - presence, bit ``n`` for core ``n``

A way is valid when its state is not I. A way with a double error is fenced: it matches no address, it is never chosen as a victim, and every later row write keeps its stored codeword unchanged, so the fence stays until ``rst_n`` clears the tags, as long as ERR_INJECT names no fenced way. A single error is corrected, counted and written back corrected when the row is written.

Responses
=========

Every accepted snoop gets exactly one response. A bank answers its snoops in the order it issued them, and the block sends at most one response per clock. The order between the two banks is free.

.. list-table::
   :header-rows: 1

   * - outcome (``bus_rsp_status[2:0]``)
     - name
     - meaning
   * - 0
     - MISS
     - the line was not present. For a read from a core it was allocated in ``bus_rsp_way`` and no valid line was replaced
   * - 1
     - HIT
     - the line was present and its state was updated as the transition table says
   * - 2
     - UPDATE
     - a WRITE to a locked line with other sharers. A byte-merged update is queued for them
   * - 3
     - LOCKED
     - refused because the line is locked. Nothing changed
   * - 4
     - RETRY
     - refused for now. Nothing changed (tags, entries, budgets). The bus must send the snoop again
   * - 5
     - NO_VICTIM
     - a read from a core missed and the set has no way that may be replaced. Nothing changed and the core must not keep the line
   * - 6
     - BAD_CMD
     - reserved opcode or illegal size. Nothing changed
   * - 7
     - MISS_REPLACE
     - as MISS, but a valid line was replaced. ``bus_rsp_victim`` holds its line address and invalidations were queued for its holders

``bus_rsp_status[3]`` is set when the set held at least one fenced way when the snoop read it. Such a snoop is otherwise carried out as if the fenced ways were absent.

Transitions
===========

``s`` is the source agent, ``P`` the presence bits of the way that hits and ``O = P`` without core ``s`` (all of ``P`` when ``s`` is not a core). A forward goes to the cores in its target set as one message each. A replaced victim with presence ``V`` adds a SNOOP_INVALIDATE with the victim's address for the cores in ``V``.

.. list-table::
   :header-rows: 1

   * - opcode
     - condition
     - outcome
     - new way
     - messages
   * - READ_SHARED
     - hit, state E or M held by a core other than ``s``
     - HIT
     - S, ``P`` plus ``s`` if a core
     - SNOOP_SHARED to ``O``
   * - READ_SHARED
     - hit, otherwise
     - HIT
     - state kept, ``P`` plus ``s`` if a core; state S if ``P`` then has two or more cores
     - none
   * - READ_SHARED
     - miss, ``s`` is a core
     - MISS or MISS_REPLACE
     - allocated: E, ``P = {s}``, unlocked
     - victim invalidation
   * - READ_UNIQUE
     - hit, locked and ``O`` not empty
     - LOCKED
     - unchanged
     - none
   * - READ_UNIQUE
     - hit, otherwise
     - HIT
     - ``s`` a core: M, ``P = {s}``; else I
     - SNOOP_INVALIDATE to ``O``
   * - READ_UNIQUE
     - miss, ``s`` is a core
     - MISS or MISS_REPLACE
     - allocated: M, ``P = {s}``, unlocked
     - victim invalidation
   * - WRITE
     - hit, locked and ``O`` not empty
     - UPDATE
     - unchanged
     - UPDATE to ``O``
   * - WRITE
     - hit, locked and ``O`` empty
     - HIT
     - unchanged
     - none
   * - WRITE
     - hit, unlocked
     - HIT
     - ``P`` keeps only ``s``; M if that leaves ``s``, else I
     - SNOOP_INVALIDATE to ``O``
   * - EVICT
     - hit, ``s`` is the lock owner of a locked way
     - LOCKED
     - unchanged
     - none
   * - EVICT
     - hit, otherwise
     - HIT
     - ``P`` without ``s``; I if ``P`` is then empty
     - none
   * - INVALIDATE
     - hit, locked
     - LOCKED
     - unchanged
     - none
   * - INVALIDATE
     - hit, unlocked
     - HIT
     - I
     - SNOOP_INVALIDATE to ``O``
   * - any other
     - miss (reads from non-core agents included)
     - MISS
     - unchanged
     - none

A way that becomes I keeps its tag bits but has lock 0, owner 0 and presence 0. An allocated way gets the new tag.

Victim choice
-------------

A read miss from a core takes the lowest-numbered way that is invalid and not fenced. If there is none, it takes the first way that is unlocked and not fenced, searching upward from the bank's replacement pointer and wrapping. The pointer moves only when a valid way is replaced, to the way after it. Both pointers are 0 after reset. If every way is locked or fenced, the outcome is NO_VICTIM.

Busy lines and retries
======================

A line is busy while the merge buffer holds an undelivered message (forward or update) for it. The pending targets of a line are the cores that such messages still have to reach. For the snoop whose response is sampled at t, a message keeps its line busy, and its core a pending target, until its last beat to that core has been taken at t - 4 or before. A snoop to a busy line is answered RETRY when:

* it is READ_UNIQUE or INVALIDATE, from any source, or
* its source is a core among the pending targets (READ_SHARED, WRITE, EVICT).

A snoop is also answered RETRY when it needs a merge-buffer entry and all 40 (``MERGE_ENTRIES``) count as taken at its decision, and it gets its entry otherwise. A snoop needs one entry for a forward or update, an update that will merge included, or one for a victim invalidation, and never both. Seen at the pins, count the clock edges and let t be the edge at which ``bus_rsp_valid`` is sampled high with the snoop's response. Taken are:

* one entry for each message of an earlier snoop whose response was sampled at t - 2 or before, unless the message has been delivered to all its target cores with the last beat taken at t - 3 or before (updates merged into one entry count once),
* one entry more when the response sampled at t - 1 queued a message, merged or not, because its entry is written in the clock of this decision.

A RETRY may therefore come while an entry is still free for the snoop's own write only when the message of the response at t - 1 merged. With every target core holding ``coreN_upd_ready`` low, 40 updates to different lines are accepted before the first RETRY, whether they follow each other on the link or not.

When a bank answers RETRY, it lists the name (source and id) of that snoop behind the names that it lists already, unless the name is listed. While names are listed, the bank answers RETRY to every snoop but the one with the oldest listed name, and that name leaves the list when its snoop reaches the decision again and is not retried. All snoops to a bank are therefore decided in the order in which the bus first sent them, whatever the bus does, and a stream of newer writes cannot starve a retried request on a busy line. Lock commands are not affected by the list.

The bus must keep three rules for each bank:

* Once it has sampled a RETRY from the bank, it sends the bank nothing, neither a new snoop nor a re-send, until it has sampled the responses of all snoops that it sent to the bank before that RETRY. A snoop that it presents before it samples the RETRY is allowed.
* It re-sends the bank's retried snoops in the order of the bank's list, which is the order of their first RETRY.
* It sends the bank no new snoop until it has re-sent every retried one.

The responses to listed snoops then come in the order of the list: when a listed snoop is answered, every older listed snoop has an attempt that the bus presented before this snoop's attempt and that was answered at or after the edge at which this snoop's attempt was accepted, or is still unanswered. A re-sent snoop is therefore retried again only when its own decision needs it, or when an older listed snoop was retried again ahead of it. A bus that breaks these rules still gets every snoop decided in first-sending order, but its re-sends can come back out of list order, each snoop re-sent out of turn is retried again and costs another response latency, and the same older snoop can keep the younger ones retried round after round. A bus that keeps the rules never has more than five retried snoops of one bank waiting, which is what each bank can list.

A bank holds a bus snoop back at issue, in its queue, while the merge buffer's room does not exceed the bus snoops ahead of it that can still take an entry before its decision. Those are the bus snoops of both banks that have issued and are not yet decided, counted whether they need an entry or not, and the decision of the clock before when it queued a message. The room is the entries free at the start of the clock and those whose remaining target cores are all presenting, one clock before, a beat of their message other than a first beat that has stood on the pins for a clock or more. A held snoop keeps its place, the bank's lock commands still issue, and ``bus_req_ready`` falls when the bank's queue is full. With no bus snoop ahead of it a snoop issues at once, even into a full buffer, and is retried at its decision if it needs an entry and all count as taken. While the cores that receive updates take every beat at once, the room counted is there at the decision, and the buffer throttles the bus through ``bus_req_ready`` instead of RETRY.

Merging
=======

A WRITE with outcome UPDATE merges into an existing entry of the same line when that entry is an update, has exactly the same target cores, has not been closed, and is the last message queued for every one of its target cores. Otherwise it takes a new entry. Merging writes the new bytes over the entry's bytes and adds them to its byte mask. A word that arrives with a double error is poisoned in the entry. A later write that carries all eight bytes of that word clears the poison. An entry stays open while, for each of its targets, an earlier update to that core has not yet presented its beat 1, or two earlier messages to that core have not yet been presented. After that, whether a later WRITE merges into it or takes a new entry is free. A closed entry takes no merge.

Core messages
=============

.. list-table::
   :header-rows: 1

   * - ``coreN_upd_kind``
     - name
     - beats
   * - 0
     - SNOOP_SHARED
     - one beat, beat 0, data, mask and check byte 0. The core must downgrade the line to shared
   * - 1
     - SNOOP_INVALIDATE
     - one beat, beat 0, data, mask and check byte 0. The core must invalidate the line
   * - 2
     - UPDATE
     - four beats, 0 to 3 in order. ``coreN_upd_mask`` gives the bytes that the core must write into its locked copy
   * - 3
     - reserved, never sent
     -

The four beats of an update are sent in order and may be stretched by ``coreN_upd_ready``. Messages to one core arrive in the order in which the banks decided them. Messages to different cores are not ordered against each other.

Slot budgets
============

A TDMA table of 16 slots caps the messages sent to each core per slot. Slot ``i`` lasts ``SLOT_LENGTH`` + 1 clocks, slots 0 to ``LAST_SLOT`` are used in turn, and at the start of each slot every core's budget is loaded from its field in ``SLOT[i]``. A message to a core may start only while that core's budget is above zero, and its first beat uses one unit. A budget of 0 sends nothing to that core in that slot. The budget is a cap: queued one-beat messages to a core start at most one every two clocks, and a slot's budget is not always used up. The table must give every core a budget above zero in at least one used slot, or messages to that core, and any snoop retried because of them, wait forever.

Queued lines are read for the cores one per clock. Each read goes to the core served least recently among those with budget and room for a line, and a core that refused a line while holding ``coreN_upd_ready`` low has no room until it takes a beat. A core with budget and room that is passed over stays ahead of the core served, so it is passed over in at most three of the clocks in which it has budget and room, whatever the other cores do. A core that keeps ``coreN_upd_ready`` high, with a message waiting and budget in a used slot, therefore starts a message within six periods of the table plus eight clocks. A period is (``LAST_SLOT`` + 1) x (``SLOT_LENGTH`` + 1) clocks. One period passes before its first clock with budget, one covers each of the three clocks in which it can be passed over, one covers a line read late in a slot, which starts in the next slot with budget, and one covers a table write that lands mid-slot.

Lock commands
=============

Each core has its own lock port with a two-entry queue. The commands of one core complete in order, one ``coreN_lk_done`` per accepted command. Lock commands of all cores and bus snoops are ordered by issue at the bank, and the order in which they meet there is free.

.. list-table::
   :header-rows: 1

   * - command
     - condition
     - status
     - effect
   * - lock
     - line absent, or core ``N`` not in its presence
     - 1 ABSENT
     - none
   * - lock
     - locked by another core
     - 2 LOCKED_OTHER
     - none
   * - lock
     - locking would leave no way of the set unlocked and not fenced (not for a lock that core ``N`` already holds, which is GRANTED)
     - 3 LAST_WAY
     - none
   * - lock
     - otherwise (already held by core ``N`` included)
     - 0 GRANTED
     - lock 1, owner ``N``
   * - unlock
     - locked by core ``N``
     - 0 DONE
     - lock 0 at issue. ``done`` waits until every message for the line queued before the unlock has reached all its targets
   * - unlock
     - otherwise
     - 1 NOT_OWNER
     - none

Registers
=========

Registers are 32 bits wide at word addresses. Reads of unused addresses return 0 and writes to them are ignored. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - read
     - 0x534C_4101
     - block identifier
   * - 0x01
     - SLOT_CONFIG
     - read, write
     - 0x0000_000F
     - bits 7:0 ``SLOT_LENGTH``, bits 11:8 ``LAST_SLOT``
   * - 0x02
     - STATUS
     - read
     -
     - bit 0 tag clear done, bit 1 bank 0 retry list not empty, bit 2 bank 1 retry list not empty
   * - 0x03
     - ERR_INJECT
     - read, write
     - 0
     - bits 5:0 first bit, bits 13:8 second bit, bits 18:16 way, bit 20 double, bit 24 armed
   * - 0x04
     - TAG_CE
     - read, write clears
     - 0
     - corrected tag ways, 16 bits, saturating
   * - 0x05
     - TAG_UE
     - read, write clears
     - 0
     - snoops and lock commands that found a fenced way, 16 bits, saturating
   * - 0x06
     - LINE_CE
     - read, write clears
     - 0
     - corrected words that a WRITE carries, counted at each acceptance whatever its outcome, 16 bits, saturating
   * - 0x07
     - LINE_UE
     - read, write clears
     - 0
     - poisoned words that a WRITE carries, counted at each acceptance whatever its outcome, 16 bits, saturating
   * - 0x08
     - RETRIES
     - read, write clears
     - 0
     - RETRY responses, 16 bits, saturating
   * - 0x10 to 0x1F
     - SLOT[0..15]
     - read, write
     - 0x0000_FFFF
     - bits 3:0 core 0 budget, 7:4 core 1, 11:8 core 2, 15:12 core 3

While ERR_INJECT is armed, the next row write of either bank for a snoop or lock command flips the first bit of way ``way`` in the written row, and the second bit too when ``double`` is set. Equal bit numbers flip one bit. The bits count from 0 to 39 within the way, and a bit number of 40 or more flips nothing. ERR_INJECT must not name a way that is already fenced. The armed bit then clears. The tag clear after reset is never affected.

Register handshake
------------------

The register port uses a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid while ``reg_ack`` is high. The master then drops ``reg_req``, and the block drops ``reg_ack``. ``reg_rdata`` changes only in the clock in which ``reg_ack`` rises, and holds its value between accesses. ``reg_rst_n`` clears it to zero. ``reg_ack`` and ``reg_rdata`` change only at rising edges of ``reg_clk``, except that the assertion of ``reg_rst_n`` clears them at once. The master must not raise ``reg_req`` again before ``reg_ack`` is low. Each access crosses into the core domain and back, so it takes a few clocks of each domain.

Reset and start-up
==================

Both resets are asserted asynchronously and released synchronously inside the block. Each must be held low for at least 100 ns, which covers four ``reg_clk`` periods and the reset synchronizers of both domains.

* ``rst_n`` alone clears the whole core domain: tags, merge buffer, scheduler, slot table and slot configuration, error counters, lock queues and the core side of the register handshake. Snoops, lock commands and messages in flight are dropped without a response. After release the block writes every tag row to all-invalid, both banks together, which takes 512 clocks. ``bus_req_ready`` and every ``coreN_lk_ready`` stay low from the assertion of ``rst_n`` until that clear is done. The register side of the handshake learns of the reset through a two-flop synchronizer on ``reg_clk`` and withdraws its request to the core domain at the third rising edge of ``reg_clk`` after ``rst_n`` asserts (the fourth where the assertion falls close to an edge). From that edge until the clear is done ``reg_ack`` does not rise. Before that edge ``reg_ack`` can still rise only for an access that the core domain finished before the reset: a write that the reset has since undone, or a read with its value from before the reset. ``rst_n`` clears neither ``reg_ack`` nor ``reg_rdata``, so an acknowledged access ends as in the handshake, with ``reg_ack`` falling after ``reg_req`` falls, and it is not carried out again. Any other register access in flight when ``rst_n`` asserts is carried out after the clear, once.
* ``reg_rst_n`` alone clears the register side of the handshake. The core side of the handshake is also cleared, at a ``clk`` edge, through a copy of ``reg_rst_n`` synchronized to ``clk``, so no access is repeated or invented and a register write is applied whole or not at all. An access in flight when ``reg_rst_n`` asserts is carried out at most once, provided that the master is reset with ``reg_rst_n`` or drops ``reg_req`` while it is low, since the block takes a request held through the reset for a new one. After release ``reg_ack`` is low until a new ``reg_req``.
* The first cycle after the clear is done (for ``rst_n``) or after release (for ``reg_rst_n``), a transfer can be accepted.

Latency and throughput
======================

Without contention, a snoop accepted at the west pins reaches the east pins within 8 clocks. The latency is counted from the edge at which the snoop is accepted to the edge at which a core takes the first beat of the resulting forward or update (with ``coreN_upd_ready`` high, budget available and no earlier messages queued), for one to four target cores and for either bank phase. The block accepts one snoop per clock when the snoops alternate between the banks. It delivers one update line per four clocks to each core, whatever the number of cores that receive updates at once, at every legal ``MERGE_ENTRIES``, when those cores take every beat at once and the slot budgets allow it (Integration notes, Register programming). The testbench measures 10 and 40 entries: with three cores receiving, in the run retry_rate, and with all four receiving while the bus offers one snoop per clock, in the run rate_four_cores, where each core's 100 updates start over 401 clocks, 396 being one line per four and the rest the clocks by which the bank queues delay the first starts while they fill.

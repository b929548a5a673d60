=====================
SLA protocol models
=====================

Two Murphi models check the coherence, ordering and retry rules of the SLA before the RTL of the tag pipeline and the merge buffer. The message model treats every bank decision as one atomic step and checks the rules of the SLA interface against cores that keep copies of the lines. The pipeline model runs one bank clock by clock, with its registers, its bypass and the merge buffer's own timing. It checks that every decision agrees with the atomic order of the message model. Both run at the smallest size at which requests collide.

``make model`` (model/model.mk) installs rumur from Debian when it is missing, generates the C verifier of each model into build/model, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it with 4 threads and a limit of 300 s. A run fails on a failed assertion or invariant, a read of an undefined field, a deadlock, a crash or the time limit. It runs outside CI.

Results
=======

The figures are from one ``make model`` run on the project machine (rumur 2025.02.02, 4 threads). The logs are build/model/sla_messages.log and build/model/sla_pipeline.log.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - sla_messages
     - 2 cores, bus writer, 1 set of 2 ways, 3 lines, 2 entries
     - 3,471,889
     - 31,527,952
     - 171 s
     - no error found
   * - sla_pipeline
     - 2 cores, bus writer, 1 line in a set of 2 ways, 4 entries, reserve 2, other bank
     - 4,161,745
     - 50,507,347
     - 206 s
     - no error found

Idle fields are undefined, so an idle record never tells two states apart and a read of an idle field is an error. Cores, lines and entries are scalarsets, and the verifier folds states that differ only by their names.

Both models check deadlock freedom with budgets eventually granted in the same way. One rule, enabled in every state with work outstanding, stops new requests and runs the drain inside the rule: deliveries first (every budget granted), then unlock completions, then re-sends of retried snoops, until nothing is outstanding. The drain fails when nothing can complete, when it runs past its bound, or when retried snoops are re-sent more often than the retry queue is long without a delivery in between. The drain's steps are legal steps of the model, so it adds few states. Rumur's own liveness check was tried first and had not finished its proof after 10 minutes, while the drain adds about 40 s to the pipeline run.

Message model
=============

The model holds one bank with one set of two ways and three line addresses, so a third line forces a replacement. Two cores and one writer agent (source 4) send snoops over the bus. The merge buffer has two entries and one delivery queue per core. The slot budgets are a free choice of when to deliver, so any message may wait at any time.

* Each core keeps a MESI state and a data bit for each line. It reads (READ_SHARED, READ_UNIQUE) a line that it holds invalid, and writes, evicts, locks and unlocks a line that it holds. It has one snoop outstanding.
* The writer writes any line, one write at a time.
* The bank applies the transition table, the victim choice, the lock command table, the busy-line rule, the free-entry rule, the retry record and merging exactly as the SLA interface states them.
* The bus keeps one retry queue in response order and re-sends its head.
* An unlock that finds messages for its line completes when the entries that held them at its issue have reached all their targets.

Data is one bit per copy and per entry, current or stale. A write makes every other copy of its line stale, queued updates included, and makes the writer's copy, the new or merged entry and the memory current. This is the two-value form of the usual data abstraction: a copy that missed a write is always seen.

The model checks:

* ownership: at most one core holds an exclusive copy among the cores that have no message pending for the line, an E or M way has one holder, a valid way has a holder, a lock owner is present, one way of the set stays unlocked, every core in a way's presence holds the line, and every copy missing from the presence has an invalidation queued. An invalidation is never queued for a locked way and a locked way is never a victim.
* data: every copy of a line with no undelivered message is current, and an update carries the data of the last write merged into it.
* order: a reference queue per core records every decision in order and the entry that took it. A delivery must take the head of that queue, no later decision may sit in the same entry behind another message, and no decision may be lost when an entry is freed. Snoops must be decided (not retried) in the order in which the bank first accepted them. An unlock completes only when every message for its line decided before it has been delivered.
* unexpected messages: SNOOP_SHARED to a core without an exclusive copy, SNOOP_INVALIDATE or UPDATE to a core without the line, and an invalidation of a core still present in the tag are errors.

Decisions made for the model
----------------------------

* A core applies its own write when the bank decides it. A core that applied it when it issued the write would see an older update overwrite it, whatever the bank does, so the cores must keep a write in a store buffer until the response.
* A core keeps its copy, and takes updates for it, until its EVICT is answered HIT. After LOCKED it keeps the line.
* No row of the transition table tells E from M, so a read miss allocates M and E never occurs. This cut the states from 12.0 M to 3.5 M with no other change.
* "Exactly the same target cores" compares the targets still to be reached. They equal the first targets while the entry is open.
* A snoop never needs two entries: a hit has no victim and a miss has no forward. The model asserts it.
* With two ways, NO_VICTIM cannot occur, because LAST_WAY keeps one way unlocked.
* The bus sends no new snoop to the bank while a retried snoop waits to be re-sent (``RESEND_FIRST``). The interface as written allows it and fails (finding F1).

What it leaves out
------------------

* INVALIDATE, reads from agents other than the cores, BAD_CMD and sizes. The writer's writes follow the same rows as a core's write that is not in the presence.
* More than one snoop outstanding per agent, and the two-entry lock queue (each core has one lock command at a time). The first version, with two writes outstanding at the writer and two lock commands per core, passed 60 M states in 20 minutes without finishing.
* Byte masks, beats, poison and every ECC case. Data is one bit.
* The second bank. Each bank keeps its own record and lines never cross banks.

Pipeline model
==============

The model runs bank 0 clock by clock. The bank issues at even edges. The SRAM samples its address at a1 and its output is captured at a2. At a3 the compare stage takes the row from the update register when the previous decision was at the edge before (the set always matches here) and otherwise the captured row, and it registers the merge buffer's answer (busy, pending targets, matching entries). The answer includes the entry write of this edge. At a4 the bank decides from local registers: retry record, busy answer, and the free-entry reserve of the SLA specification (k + 2 entries free in the registered count). It writes the new row, or the old row on a retry, into the SRAM and the update register and registers the decision. At a5 the merge buffer merges or allocates, and a new entry may go straight into idle core ports whose queues are empty. The scheduler reads one entry per clock for every core whose queue head it is, closes it on the first select, and delays the read by one clock when merged bytes land at that edge. The other bank is a source of one-target allocations that decide on this bank's odd slots under the same reserve and write one clock later.

Every decision is compared with the atomic order at its edge:

* the compare row equals the committed SRAM row (the bypass),
* a busy-line retry that the atomic rule demands is never missed,
* the merge or allocation at a5 equals what the atomic rule gave at a4,
* an unlock waits for exactly the entries that held messages for its line,
* the buffer never overflows and never has fewer than reserve less one entries free,
* merged bytes never land after a core that they are meant for has read the entry,
* snoops are decided in the order of their first acceptance, and the drain ends.

Decisions made for the model
----------------------------

* Cores ask only for what the committed tag allows them: a read of a line they are not present in, a write of a line they are present in, a lock of a line they hold and do not own, an unlock of a line they own. Requests are made before even edges.
* Acceptance and issue are one step, so the off-phase wait is modelled and the ingress queue is not.
* The bus sees a RETRY in time for the next issue slot and re-sends before it sends new snoops, as in the message model.
* Releases at the a3 edge are folded into the answer. A release at the a4 edge is not seen by that decision.

What it leaves out
------------------

The first version with two lines of the bank did not finish in 10 minutes (13.5 M states and rising), so the model keeps one line in the set. The bypass carries the whole row, so a second line adds no path through it, and the message model covers replacements. Also left out are EVICT (it takes the same retry path as READ_SHARED), victims, two-target messages of the other bank, beats and ECC.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - id
     - finding
     - run
     - case
   * - F1
     - The bus may send a new snoop while retried snoops wait, and that snoop is decided ahead of them. The record keeps the order only while it is held. The interface needs: the bus sends no new snoop to a bank while a snoop retried by that bank waits to be re-sent.
     - message model with ``RESEND_FIRST: false``, 126,877 states, 2 s
     - tests/cases/model_resend_order.txt
   * - F2
     - The reserve answers RETRY while up to k + 1 entries are free, which the interface's rule (RETRY when no entry is free) does not allow, so the testbench cannot predict it. A write that would merge is retried too.
     - pipeline model with ``STRICT_SPACE: true``, 2,203 states
     - tests/cases/model_space_margin.txt
   * - F3
     - A reserve of 1 is enough. One decision takes at most one entry, and only one other-bank decision writes between the sampled count and the own write. With the reserve of 2, one entry is never used (the invariant shows at least one free). Reserve 1 with 3 entries gives the same state and rule counts (4,161,745 states, 173 s), and reserve 0 overflows.
     - pipeline model with ``MARGIN: 1``, ``ENTRY_COUNT: 3``, and with ``MARGIN: 0`` (45,244 states, overflow)
     -
   * - F4
     - The busy answer is taken at a3, so a message read in the clock of the decision still makes its line busy. The interface should say at which clock a line stops being busy for the retry rule.
     - pipeline model with ``STRICT_BUSY: true``, 6,312 states
     - tests/cases/model_busy_sample.txt
   * - F5
     - Close-on-select is not needed for coherence. With the one-clock read delay and the last-queued rule, merges into a closed entry never reach a core that has read it. No counterexample was found without the close in either model.
     - both models with ``!entries[e].closed`` removed from the merge rule: no error (pipeline 4,050,716 states)
     -

The traces, shortened:

* F1: core 1 reads A (MISS). Core 0 reads A (HIT, SNOOP_SHARED queued for core 1). Core 1 writes A and gets RETRY, and the record holds it. Core 0 reads line B and gets RETRY behind it. The re-sent write is retried again, so the queue now starts with B. The writer's new WRITE of A is retried. Then the SNOOP_SHARED is delivered, B is re-sent (RETRY by the record), core 1's write is re-sent (HIT, record clear) and the writer's WRITE is re-sent (HIT) while the read of B, accepted before it, still waits. With two writes outstanding at the writer, an earlier version found the harmful form: the writer's second write of A is sent new after the record clears and is decided before the re-send of its first write, so A ends with the older data.
* F2: the other bank holds two of four entries. Core 1 reads A (MISS). Core 0 reads A and needs a SNOOP_SHARED entry, sees 2 free at a3, below 1 + 2, and gets RETRY.
* F4: core 1 reads A. Core 0's READ_UNIQUE queues a SNOOP_INVALIDATE for core 1. Core 1's WRITE of A sees A busy at its a3, and the scheduler reads the invalidation at the WRITE's a4 edge. The WRITE is answered RETRY although no message for A is left.

Seeded faults
=============

Each fault was a one-line change in a copy of a model in build/model, never in model/, and the copy was generated, compiled and run as ``make model`` does. The variant runs under Findings were made the same way, with the named constant changed.

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - fault
     - error reported
     - states
     - case
   * - busy-line retry dropped for EVICT (message model)
     - presence differs from the source core
     - 56
     - tests/cases/model_evict_pending.txt
   * - merge into an entry that is not last for every target (message model)
     - update carries other data than its last write
     - 2,512
     - tests/cases/model_merge_not_last.txt
   * - read not delayed when merged bytes land at the select (pipeline model, DR1)
     - merged bytes land after a target read the line
     - 212,643
     - tests/cases/model_merge_read_same_clock.txt
   * - reserve 0 (pipeline model)
     - merge buffer overflow
     - 45,244
     -

The traces, shortened:

* EVICT: core 1 reads A. Core 0's READ_UNIQUE queues a SNOOP_INVALIDATE for core 1. Core 1's EVICT of A is not retried and reaches the transition while core 1 still holds a copy that the presence no longer lists.
* Merge not last: core 1 reads and locks A. The writer's WRITE queues an update for core 1. Core 0 reads A (SNOOP_SHARED queued for core 1 behind the update) and writes A, which merges into the first update. Core 1 gets the new data before the SNOOP_SHARED.
* Read not delayed: core 1 reads and locks A. The writer's first WRITE makes an update entry at its a5. The second WRITE, accepted four clocks after the first, merges at its a5, and the scheduler first selects the entry at that edge. Core 1 reads the line without the second write's bytes.

Open points
===========

* F1, F2 and F4 change the SLA interface, and the models follow the proposed wording until it is in. F3 is a choice for the SLA specification.
* Interface behaviour outside the models is unchecked by them: INVALIDATE, BAD_CMD, ECC and fenced ways, registers, resets, the two-entry lock queue and more than one snoop per agent.
* The pipeline model covers one line of the bank, and its run takes 206 s of the 300 s limit.

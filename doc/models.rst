=====================
SLA protocol models
=====================

Two Murphi models check the coherence, ordering and retry rules of the SLA before the RTL of the tag pipeline and the merge buffer. The message model treats every bank decision as one atomic step and checks the rules of the SLA interface against cores that keep copies of the lines. The pipeline model runs one bank clock by clock, with its registers, its bypass and the merge buffer's own timing. It checks that every decision agrees with the atomic order of the message model. Both run at the smallest size at which requests collide.

``make model`` (model/model.mk) installs rumur from Debian when it is missing, generates the C verifier of each model into build/model, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it with 4 threads and a limit of 300 s. A run fails on a failed assertion or invariant, a cover that no state reaches, a read of an undefined field, a deadlock, a crash or the time limit. It runs outside CI.

Results
=======

The figures are from ``make model`` on the project machine on 2026-12-28 (run 024; rumur 2025.02.02, 4 threads, beside the layout's views and a partial sign-off), with the retry list, a bus that may send while a RETRY is on its way (``RETRY_LATENCY``), and re-sends in the order of the bank's list. The logs are build/model/sla_messages.log and build/model/sla_pipeline.log.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - sla_messages
     - 2 cores, bus writer, 1 set of 2 ways, 2 lines, 2 entries
     - 5,240,646
     - 39,597,448
     - 198 s
     - no error found
   * - sla_pipeline
     - 2 cores, bus writer, 1 line in a set of 2 ways, 2 entries, other bank
     - 2,719,864
     - 28,555,712
     - 90 s
     - no error found, every entry taken

With re-sends in the order of the responses (release 1.2 and runs 017 to 022), the models gave 6,504,454 states in 260 s and 4,701,002 in 166 s (2026-12-26). Before the free-entry rule counted releases at the decision's edge (run 023), the pipeline model gave 2,781,740 states. The seeded faults of the table below were run on earlier versions of the models, and only those named in the records of runs 023 and 024 on the present ones. With the bus seeing each RETRY before its next snoop, release 1.1's models gave 3,482,633 states in 188 s (message model, 3 lines) and 1,862,518 in 65 s. With ``RETRY_LATENCY`` the message model with 3 lines passed 9.6 M states per thread without finishing in 300 s, so it now holds 2 lines.

Release 1.1 changed both models to the free-entry rule as built (SLA specification, section Sizes and margins). Release 1.0's models gave 3,471,889 and 4,161,745 states. The changes:

* Pipeline model: the reserve ``MARGIN: 2`` is gone. This bank's decision at a4 needs 1 + w entries free in the count registered at a3, where w is 1 when the other bank's decision writes at the same edge. The other bank's decision counts this bank's write at its edge in the same way, a merge included. A cover asks for a state with every entry taken, which release 1.0's reserve never reaches. The buffer went from 4 entries to 2 (see What it leaves out).
* Message model: an update that will merge needs a free entry too (``MERGE_NEEDS_ENTRY``), as the RTL counts it. The message model has no second bank, so w does not appear in it.

Idle fields are undefined, so an idle record never tells two states apart and a read of an idle field is an error. Cores, lines and entries are scalarsets, and the verifier folds states that differ only by their names.

Both models check deadlock freedom with budgets eventually granted in the same way. One rule, enabled in every state with work outstanding, stops new requests and runs the drain inside the rule: deliveries first (every budget granted), then unlock completions, then re-sends of retried snoops, until nothing is outstanding. The drain fails when nothing can complete, when it runs past its bound, or when retried snoops are re-sent more often than the retry queue is long without a delivery in between. The drain's steps are legal steps of the model, so it adds few states. Rumur's own liveness check was tried first and had not finished its proof after 10 minutes, while the drain adds about 40 s to the pipeline run.

Message model
=============

The model holds one bank with one set of two ways and two line addresses. Two cores and one writer agent (source 4) send snoops over the bus. The merge buffer has two entries and one delivery queue per core. The slot budgets are a free choice of when to deliver, so any message may wait at any time.

* Each core keeps a MESI state and a data bit for each line. It reads (READ_SHARED, READ_UNIQUE) a line that it holds invalid, and writes, evicts, locks and unlocks a line that it holds. It has one snoop outstanding.
* The writer writes any line, one write at a time.
* The bank applies the transition table, the victim choice, the lock command table, the busy-line rule, the free-entry rule, the retry list and merging exactly as the SLA interface states them. A message needs a free entry, an update that will merge included (``MERGE_NEEDS_ENTRY``).
* The bus keeps its retried snoops in the order of the bank's list and re-sends the first. It sees each RETRY in a step of its own, and until then it may send new snoops (``RETRY_LATENCY``), as a bus does within one response latency. A snoop retried again goes back to its place ahead of the snoops listed after it, and the bus re-sends nothing and sends no new snoop until it has seen that RETRY.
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
* The bus sends no new snoop to the bank while a retried snoop that it has seen waits to be re-sent (``RESEND_FIRST``). The SLA interface also makes the bus wait, after a RETRY, for the responses of the snoops sent before it. Here a snoop is decided when it is sent, so that wait adds nothing.
* With two entries and merges needing a free entry, a merge always goes into the only other entry, which is then the last one queued for its targets. The last-queued merge rule is therefore reached only with ``MERGE_NEEDS_ENTRY: false``, which lets an update merge with no entry free, and the seeded fault of that rule is run that way.

What it leaves out
------------------

* Replacement: with two lines in two ways no read misses without a free way, so the victim choice, MISS_REPLACE and NO_VICTIM are not reached by either model (three lines did not finish in 300 s with ``RETRY_LATENCY``). The testbench covers them.
* More than one RETRY on its way to the bus: a RETRY is seen at the latest when the bank answers the next one, as in the RTL, where one bank decides every other clock.
* INVALIDATE, reads from agents other than the cores, BAD_CMD and sizes. The writer's writes follow the same rows as a core's write that is not in the presence.
* More than one snoop outstanding per agent, and the two-entry lock queue (each core has one lock command at a time). The first version, with two writes outstanding at the writer and two lock commands per core, passed 60 M states in 20 minutes without finishing.
* Byte masks, beats, poison and every ECC case. Data is one bit.
* The second bank. Each bank keeps its own retry list and lines never cross banks. The other bank's entry write, which the free-entry rule counts, is in the pipeline model only. In this model it would only add a RETRY with one entry free.

Pipeline model
==============

The model runs bank 0 clock by clock. The bank issues at even edges. The SRAM samples its address at a1 and its output is captured at a2. At a3 the compare stage takes the row from the update register when the previous decision was at the edge before (the set always matches here) and otherwise the captured row, and it registers the merge buffer's answer (busy, pending targets, matching entries). The answer includes the entry write of this edge. At a4 the bank decides from local registers: retry list, busy answer, and the free-entry rule of the SLA specification (1 + w entries among those free before a4 and those released at a4, where w is 1 when the other bank writes an entry at this edge). It writes the new row, or the old row on a retry, into the SRAM and the update register and registers the decision. At a5 the merge buffer merges or allocates, and a new entry may go straight into idle core ports whose queues are empty. The scheduler reads one entry per clock for every core whose queue head it is, closes it on the first select, and delays the read by one clock when merged bytes land at that edge. The other bank is a source of one-target allocations. It decides at the even edges under the same rule, counting this bank's write at that edge (a merge included), and writes one clock later.

Every decision is compared with the atomic order at its edge:

* the compare row equals the committed SRAM row (the bypass),
* a busy-line retry that the atomic rule demands is never missed,
* the merge or allocation at a5 equals what the atomic rule gave at a4,
* an unlock waits for exactly the entries that held messages for its line,
* the buffer never overflows, and some state has every entry taken (a cover, which fails the run when no state reaches it),
* merged bytes never land after a core that they are meant for has read the entry,
* snoops are decided in the order of their first acceptance, and the drain ends.

Decisions made for the model
----------------------------

* Cores ask only for what the committed tag allows them: a read of a line they are not present in, a write of a line they are present in, a lock of a line they hold and do not own, an unlock of a line they own. Requests are made before even edges.
* Acceptance and issue are one step, so the off-phase wait is modelled and the ingress queue is not.
* The bus sees a RETRY decided at edge d from the issue slot at d + 3, so it may issue a new snoop at d + 1 (``RETRY_LATENCY``). Once it has seen a RETRY it re-sends before it sends new snoops, in the order of the bank's list, as in the message model. It sends a new snoop as soon as every RETRY that it has seen is re-sent, without the SLA interface's wait for the responses of earlier snoops, and a snoop retried again and put back ahead of seen ones makes it treat those as unseen until it sees them again, so it may send a new snoop then. It is looser than a rule-keeping bus and covers one. The RTL's bus can also send at d + 3, which only the message model's free ordering covers.
* The bank's hold of a bus snoop at issue for merge-buffer room (SLA specification, Entry room at issue) is left out. The bus may leave any issue slot unused, so a held snoop is one of the model's behaviours, and the decision's free-entry rule, which the hold only makes rarer, is modelled.
* Releases at the a3 edge are folded into the answer. A release at the a4 edge is counted by that decision's free-entry rule, as the RTL counts an entry released at the edge that ends its decision clock. The other bank's decisions still count only the entries free before their edge, so the model's other bank allocates a little less often than the RTL's.

What it leaves out
------------------

The first version with two lines of the bank did not finish in 10 minutes (13.5 M states and rising), so the model keeps one line in the set. Acceptance is issue, so the ingress queue is left out. With one snoop per agent the retry list holds at most three names in either model, and the bound of five names of the RTL is not checked here (SLA specification, section Ordering and hazards). The bypass carries the whole row, so a second line adds no path through it, and the message model covers replacements. Also left out are EVICT (it takes the same retry path as READ_SHARED), victims, two-target messages of the other bank, beats and ECC.

The buffer has two entries. Under the release 1.1 rule every entry can be taken, and the state space grows fast with the entry count: three entries gave 9,148,061 states in 352 s, over the 300 s limit, and four had not finished after 10 minutes (12.8 M states). Two entries still hold each case of the rule: one entry free with the other bank's write in the same clock (RETRY), two free with that write (both go, and the next decision is retried), and a full buffer. What two entries leave out:

* a merge into an entry with a later message queued behind it, as in the message model,
* a merge by the other bank, whose decisions here always allocate, so w never counts a merge of the other bank (this bank's merges are counted by the other bank's rule),
* the burst over 40 entries, which the burst case of the testbench's retry_order run covers.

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
     - message model with ``RESEND_FIRST: false``, 44,134 states, 1 s
     - tests/cases/model_resend_order.txt
   * - F2
     - The free-entry rule can answer RETRY while an entry is free at the own write: the write counted as w may have merged (before run 024 a release at a4 was not counted either). An atomic rule (RETRY when no entry is free) cannot predict it, so the SLA interface states the rule as the ports see it.
     - pipeline model with ``STRICT_SPACE: true``, 2,273 states; 112,752 states on run 024's model, where only the merge is left
     - testbench bank-window case (run review_cases)
   * - F3
     - The reserve of two of release 1.0 leaves one entry that is never used. One decision takes at most one entry, and only one other-bank decision writes between the sampled count and the own write, so counting that write when it happens is enough. Release 1.1 does so.
     - pipeline model with the release 1.0 reserve (k + 2 free) and 3 entries: cover "every entry taken" not hit, 724,766 states, 28 s. With w left out: overflow, 5,504 states; on run 024's model, 3,188 states
     - testbench burst case (run retry_order) and bank-window case (run review_cases)
   * - F4
     - The busy answer is taken at a3, so a message read in the clock of the decision still makes its line busy. The interface should say at which clock a line stops being busy for the retry rule.
     - pipeline model with ``STRICT_BUSY: true``, 4,363 states
     - tests/cases/model_busy_sample.txt
   * - F5
     - Close-on-select is not needed for coherence. With the one-clock read delay and the last-queued rule, merges into a closed entry never reach a core that has read it. No counterexample was found without the close in either model.
     - both models of release 1.0 (pipeline with 4 entries and the reserve of two) with ``!entries[e].closed`` removed from the merge rule: no error (pipeline 4,050,716 states)
     -
   * - F6
     - A bank that holds one retried name and clears it when that snoop passes lets a snoop that the bus sent before it saw a RETRY pass ahead of the snoops that the name retried. The bank must keep every retried name in the order of first sending.
     - both models with the single name: message model 1,985 states, pipeline model 9,865 states
     - testbench in-flight case (run retry_order)

The traces, shortened:

* F1: core 1 reads A (MISS). Core 0 reads A (HIT, SNOOP_SHARED queued for core 1). Core 1 writes A and gets RETRY, and the record holds it. Core 0 reads line B and gets RETRY behind it. The re-sent write is retried again, so the queue now starts with B. The writer's new WRITE of A is retried. Then the SNOOP_SHARED is delivered, B is re-sent (RETRY by the record), core 1's write is re-sent (HIT, record clear) and the writer's WRITE is re-sent (HIT) while the read of B, accepted before it, still waits. With two writes outstanding at the writer, an earlier version found the harmful form: the writer's second write of A is sent new after the record clears and is decided before the re-send of its first write, so A ends with the older data.
* F2: the other bank takes one of two entries. Core 1 reads A (MISS). The other bank decides a second allocation with one entry free and writes it at the edge where core 0's read of A decides. That read needs a SNOOP_SHARED entry, sees 1 free at a3 with w = 1 and gets RETRY, while the scheduler reads and frees an entry at the same edge.
* F3, w left out: the other bank takes one of two entries. Both banks then decide at back-to-back edges with one entry free, and the second write finds no entry.
* F4: core 1 reads A. Core 0's READ_UNIQUE queues a SNOOP_INVALIDATE for core 1. Core 1's WRITE of A sees A busy at its a3, and the scheduler reads the invalidation at the WRITE's a4 edge. The WRITE is answered RETRY although no message for A is left.

Seeded faults
=============

Each fault was a change of one line, or of the rule in both banks, in a copy of a model in build/model, never in model/, and the copy was generated, compiled and run as ``make model`` does. The variant runs under Findings were made the same way, with the named constant changed.

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - fault
     - error reported
     - states
     - case
   * - busy-line retry dropped for EVICT (message model)
     - presence differs from the source core
     - 86
     - tests/cases/model_evict_pending.txt
   * - merge into an entry that is not last for every target (message model with ``MERGE_NEEDS_ENTRY: false``)
     - update carries other data than its last write
     - 272
     - tests/cases/model_merge_not_last.txt
   * - read not delayed when merged bytes land at the select (pipeline model, DR1)
     - merged bytes land after a target read the line
     - 106,411
     - tests/cases/model_merge_read_same_clock.txt
   * - the other bank's write not counted, w = 0 in both banks (pipeline model)
     - merge buffer overflow
     - 5,504
     - testbench bank-window case (run review_cases)
   * - retry list cleared when its oldest snoop passes, as the single retry record (both models)
     - snoop decided ahead of an older retried snoop
     - 1,985 and 9,865
     - testbench in-flight case (run retry_order)
   * - reserve of two as in release 1.0, 3 entries (pipeline model)
     - cover "every entry taken" not hit
     - 724,766
     - testbench burst case (run retry_order)

The traces, shortened:

* EVICT: core 1 reads A. Core 0's READ_UNIQUE queues a SNOOP_INVALIDATE for core 1. Core 1's EVICT of A is not retried and reaches the transition while core 1 still holds a copy that the presence no longer lists.
* Merge not last: core 1 reads and locks A. The writer's WRITE queues an update for core 1. Core 0 reads A (SNOOP_SHARED queued for core 1 behind the update) and writes A, which merges into the first update. Core 1 gets the new data before the SNOOP_SHARED.
* Read not delayed: core 1 reads and locks A. The writer's first WRITE makes an update entry at its a5. The second WRITE, accepted four clocks after the first, merges at its a5, and the scheduler first selects the entry at that edge. Core 1 reads the line without the second write's bytes.

Open points
===========

* F1, F4 and F6 are in the SLA interface (Busy lines and retries), and F6 is in the RTL too. F2 and F3 are in the SLA interface and specification of release 1.1.
* The pipeline model closes an entry when the scheduler first selects it. The RTL closes it later, when a port takes its line, which lies between that and the run of F5 without any close.
* Interface behaviour outside the models is unchecked by them: INVALIDATE, BAD_CMD, ECC and fenced ways, registers, resets, the two-entry lock queue and more than one snoop per agent.
* The pipeline model covers one line of the bank and two entries. With three entries it runs past the 300 s limit.

============
SLA releases
============

The SLA has had three releases of one design. Release 1.0 is the first full layout, release 1.1 is a functional ECO on its routed database, and release 1.2 lays release 1.1's function out again. Release 1.2 is the current release and is signed off; release 1.1 is the one before. Release 1.2 misses one of its targets, repair cells, which stands open in signoff/pending with its causes. The candidate for release 1.3 (runs 018 to 023) mends six faults of release 1.2's function and two that its own retry list brought in, and lays the block out again. Its whole sign-off ends SIGNOFF PASS and its own checks pass; it misses the round's cell-area, wire and repair-cell targets, all four cores receiving updates at once get less than one line per four clocks, as in release 1.2, and it has had no ``--release`` run, so it is not released.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layout
     - sign-off
   * - 1.3 candidate (not released)
     - this checkout
     - run 024, with the function fixes
     - SIGNOFF PASS at ``--record`` (run 024); own checks pass; cell-area, wire and repair-cell targets missed; the proof of synthesis against the RTL not decided
   * - 1.2 (current)
     - a55e3ad
     - run 015, attempt g
     - SIGNOFF PASS at ``--record`` (run 015), at ``--release`` and from a clean checkout (run 016); repair cells missed
   * - 1.1
     - 0622b46
     - run 013, ECO on release 1.0's database
     - SIGNOFF PASS (record, release and clean-checkout runs)
   * - 1.0
     - 868ac8f
     - run 010
     - SIGNOFF PASS at ``--release`` (run 012)

The figures below name the run that made them. The run records in the runs folder (`runs table <../runs/README.rst>`_) hold the verdict lines, the diagnosis and the before-and-after tables, which these notes do not repeat.

Release 1.3 candidate
=====================

The candidate for release 1.3 is the layout of run 024 (`run 024 <../runs/024_four_core_rate.rst>`_), made by this checkout's flow (build/flow/main, 5 threads). It mends six faults of release 1.2's function (four in run 018, one found by the review of those changes in run 019, one in run 020) and two that the retry list of run 018 brought in (the update rate at 10 entries while writes are retried, in runs 020 and 023, and the order of responses to retried snoops, in run 023), brings one update line per four clocks to each of four cores receiving at once, which release 1.2 fell short of too (run 024), and lays the block out again with the flow of run 017 and a tree step that keeps clock wires off the SRAMs, evens out the branches it leads round them, and trims the trunk and the leaves. The outline, ports, pins and pin order are release 1.1's. What changes for the chip is in the integration notes (section Release 1.3 candidate).

**The candidate is not released, and release 1.2 stays current.** The whole sign-off of run 024's layout with ``--record`` (build/signoff/record24) ended ``SIGNOFF PASS sla: 31 passed; not applicable: levels, faults, record``, DRC with the kit's extra rules and LVS among the checks, and the own checks pass. The cell area (2.892 mm2 against 2.85 mm2), the wire (14.00 m against 13.5 m) and the repair cells miss their targets, and no ``--release`` run was made. The views of run 024's layout are in views/1.3.

.. figure:: layout_1_3.png

   Placement of the release 1.3 candidate by unit (run 024)

What changed
------------

* Retries: each bank lists up to five retried snoop names and decides a bank's snoops in the order of first sending, so a snoop that the bus presented before it sampled a RETRY no longer passes older retried ones (SLA interface, Busy lines and retries).
* Delivery: a port that refused a line read is held out of the selection until a beat moves, the read goes to the port served least recently among those with budget and room, so a ready core with a message and budget starts one within six periods of the slot table plus eight clocks whatever the other cores do (run 020), and an entry closes only when a port takes its line (SLA interface, Slot budgets and Merging).
* Bus rule: after a RETRY from a bank the bus sends that bank nothing, re-sends included, until every snoop sent before the RETRY has been answered, re-sends the retried snoops in the order of the bank's list, and sends no new snoop until each has been re-sent, so the responses to retried snoops come in the order of the list (runs 020 and 023; SLA interface, Busy lines and retries).
* Merge-buffer room: a bank holds a bus snoop at issue while the merge buffer has no room for it, counting the entries that the cores are about to release, so a full buffer lowers ``bus_req_ready`` instead of answering RETRY while the cores take their beats (run 023). A decision counts the entries released at its own edge, the room counts a first beat in the clock it arrives, and the ingress frees the slot of a decision that passes its snoop while the bank lists no name at that decision's edge, so each core gets one update line per four clocks at 10 and at 40 entries with all four receiving at once (run 024; specification, Sizes and margins, Entry room at issue).
* Register handshake: each domain's reset reaches the other's handshake flops through a two-flop synchronizer and withdraws the request level at that domain's clock edge, so ``reg_rst_n`` alone applies a write whole or not at all and ``reg_ack`` and ``reg_rdata`` change only at ``reg_clk`` edges. ``rst_n`` alone leaves ``reg_ack`` to fall with ``reg_req`` and keeps ``reg_rdata``, so a write acknowledged before it is not started again and the next one is not lost (review case N2, run 019; SLA interface, Register handshake and Reset and start-up).
* Constraints: the flow's comment on ``scan_en`` claimed that shift times its setup. Neither mode does, and the integration notes say so.
* Flow: the tree step keeps clock wires off the SRAMs (specification, section Clock tree), which brings the slew at every tree pin within 150 ps, and evens out the branches that it leads round them, which brings the spread of clock arrival within 0.25 ns (run 019). It then sizes the clock trunk and drops a stage at the pin and at a corner on the trunk, which brings the mean arrival within 2.2 ns, and resizes the leaves furthest from the median, each within the slew target on its own loads and on the net that feeds it (runs 020 and 021). Data pins are held within 1.0 ns of slew at slow, so that the timing models follow the sign-off timer (run 022). An SRAM's clock tap may take a net that carries the clock inverted, through an inverter, so each macro keeps its planned lead where the tree has several inverting stages in a row (run 023). A late corner whose next stage is an inverter takes that inverter's place, and the slew repair's split buffers are paired as corners are (run 024). The routed tree repair is no longer run. Scan stitching no longer ends the register-port chain on a synchronizer's first stage. The routed netlist is proved equal to synthesis's netlist, which is proved equal to the RTL.
* Documents: eleven places of the SLA interface and the integration notes where a reader had to guess now give the rule, and two that the design did not keep are corrected (the merge rule of an open entry, the budget per slot for one update line per four clocks; run 020).

.. list-table::
   :header-rows: 1

   * - figure
     - target of the round
     - candidate (run 024)
     - release 1.2
   * - setup, hold, every mode and corner
     - +0.39 ns, 0
     - +0.643, +0.065 ns
     - +0.442, +0.117 ns
   * - clock insertion, skew, port skew
     - 2.2, 0.25, 0.5 ns
     - 2.047, 0.206, 0.093 ns
     - 2.123, 0.152, 0.086 ns
   * - tree cells, slew at every tree pin and corner
     - fewer than 9,185, 150 ps
     - 6,340, 141.6 ps
     - 6,698, 142.8 ps
   * - power at the workload, IR drop
     - 238 mW, 3%
     - 226.0 mW, 0.13%
     - 227.0 mW, 0.18%
   * - cell area, routed wire
     - 2.85 mm2, 13.5 m
     - **2.892 mm2**, **14.00 m**
     - 2.902 mm2, 15.37 m
   * - repair and port cells
     - 16,000
     - **22,947**
     - 28,161
   * - timing models against the flat block
     - 10 ps
     - 5.5 / 4.0 / 2.7 ps
     - 7.7 / 3.1 / 2.7 ps
   * - snoops, update lines per clock; idle latency; burst
     - 1.0, 1.0; 8 clocks; 40
     - 1.000, 1.000; 7; 40
     - same
   * - one update line per four clocks to each core with the buffer full
     - every core receiving
     - four cores: 401 clocks for 100 lines (396 is the rate) at 10 and 40 entries; three: 478 for 120
     - **four: 450 clocks for 100 lines** (its RTL on run 024's bench)
   * - coverage, mutants
     - 90%; 85% and 70%
     - 99.7% / 99.3%; 96.7% / 100%
     - 99.7% / 99.3%; 96.7% / 100%
   * - DRC, LVS, views
     - clean, equal
     - 0 markers with the extra rules, clean, views/1.3 equal
     - 0 markers, clean, equal

Open in the candidate
---------------------

* With all four cores receiving at the bus's full rate, the bank queues delay the first starts by a few clocks while they fill, which is never won back: 401 clocks for 100 lines where 396 is the rate. The bench's rate_four_cores allows 8 clocks for it and asks for no gap over four clocks after the first 20 starts (run 024).
* Cell area (2.892 mm2 against 2.85 mm2), wire (14.00 m against 13.5 m) and repair cells (22,947 against 16,000), as above and in signoff/pending.
* The free-entry rule's count of the other bank's write is applied at every decision and checked by the reference model, but with the room hold at issue no bench case is known to reach a decision that it retries (run 023; not looked at again in run 024).
* Of the protocol models' seeded faults, the w fault and ``STRICT_SPACE`` were run on run 024's pipeline model and the retry-list fault on run 023's models; the rest were not run on the present models. The pipeline model's other bank counts only the entries free before its edge.
* The flow's correlation with sign-off is not measured on the layouts of runs 018 to 024: on run 021's, ``make measure-correlation`` stopped at its first test, where the open timer read the worst setup slack 0.3 ps from sign-off's.
* The bound on the line reads is argued in the SLA interface and checked in every run of the bench, not proved.
* The routed netlist is proved equal to synthesis's netlist. The proof of synthesis's netlist against the RTL ends without an answer on three bits of the merge buffer's room count (``u_merge_buf.room_count[3:5]``) at 900 s and at 3,600 s (run 024), where run 023's RTL was proved; it is left out of CI as a listed miss (``make equivalence``; signoff/pending). Sign-off's rtl check leaves all six bits of the room count to random cycles, and finds no difference in 64 runs of 20,000 cycles. The proof in one step ended without an answer in run 018 and was not tried again.

Release 1.2
===========

Release 1.2 is the layout of run 015, attempt g (`run 015 <../runs/015_release_1_2_closure.rst>`_), made by this checkout's flow (build/flow/main, 5 threads). It keeps release 1.1's outline, ports, pins and pin order, and was laid out again for timing margin, a shallower clock tree and placement by the data flow. Its function is release 1.1's. The RTL adds clock gates for power (below), and tb/ equals the locked testbench. Its first layout was run 014, attempt 33 (`run 014 <../runs/014_release_1_2_layout.rst>`_), whose figures follow in their own table.

**Release 1.2 is the current release, commit a55e3ad.** Attempt g passed the whole sign-off with ``--record`` (``SIGNOFF PASS sla: 31 passed``, build/signoff/record12g, 2026-12-26 01:11 to 02:48 UTC, run 015) and meets the targets on setup margin, clock insertion, skew, power and clock-tree slew, but misses the one on repair cells. Run 016 brought its timing models within the views check's 10 ps, and then signed it off at ``--release`` and from a clean checkout (section Release in run 016). It takes release 1.1's place: the chip-side changes are in the integration notes, section Release 1.2.

.. figure:: layout_1_2.png

   Placement of the release 1.2 layout by unit

Closure in run 015
------------------

Run 015 measured three things on attempt 33 and acted on what they found: the flow read 322 ps more setup slack than sign-off on average, because its estimates and extraction left out the slow corner's 1.12 capacitance and took 2 ohm a via against the LEF's 20; the skew grew from 0.12 to 0.68 ns in the tree step's own slew repair and SRAM taps, not in routing; and the extra wire sat mostly in logic that the over-aimed repair rebuilt outside the regions. The flow now takes sign-off's wire values at every step, aims its repair at the target, keeps the tree step's edits to what the slew limit needs, taps the SRAM clocks at the tapped net's driver and checks every lead after each repair (specification, sections Clock tree and Parasitics; design review, section Release 1.2 closure plan).

CI on a clean clone of commit 4fdb49c passed in 17 min 41 s and rebuilt attempt g with a byte-equal DEF. The figures of attempt g are from its whole sign-off (``signoff run signoff/sla.toml --record``, build/signoff/record12g), ``make measure`` (build/measure/release_1_2_g) and the own checks, all in run 015.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2 target
     - release 1.2, attempt g (run 015)
     - attempt 33 (run 014)
     - release 1.1
   * - setup slack at slow, every mode
     - at least +0.39 ns
     - +0.442 ns
     - +0.173 ns
     - +0.012 ns
   * - hold slack, every corner
     - at least 0
     - +0.117 ns
     - +0.089 ns
     - +0.079 ns
   * - clock insertion (sign-off's mean arrival)
     - at most 2.2 ns
     - 2.123 ns
     - 2.313 ns
     - 3.190 ns
   * - clock skew
     - at most 0.25 ns
     - 0.152 ns
     - 0.681 ns
     - 0.536 ns
   * - port skew
     - reported
     - 0.086 ns
     - 0.414 ns
     - 0.248 ns
   * - tree cells (clk and reg_clk)
     - fewer than 9,185
     - 6,698
     - 6,583
     - 9,400
   * - slew at every tree pin, every corner
     - at most 150 ps
     - 142.8 ps (slow), 118.0 ps (typical), 103.7 ps (fast)
     - 121.8 ps
     - 125.9 ps
   * - repair and port cells
     - at most 16,000
     - **28,161, missed** (16,662 buffers and delay cells, 11,499 repair inverters)
     - 27,533
     - 24,085
   * - hold chains over 1 ns
     - only for real requirements
     - **8**, 2 asked for by the shift constraints' hold from ``reg_clk`` to ``clk``, 6 met without their cells (+0.02 to +0.03 ns) and padded to the flow's 0.1 ns margin
     - 1
     - 34
   * - power at the sign-off workload
     - at most 238 mW
     - 227.0 mW
     - 226.9 mW
     - 250.9 mW
   * - routed wire
     - toward release 1.1's
     - 15.37 m
     - 15.19 m
     - 11.48 m
   * - flow against sign-off, 100 worst func endpoints
     - within 30 ps
     - within 17.9 ps
     - 700 ps
     -
   * - static IR drop, DRC, LVS, views
     - 3%, clean, equal
     - 0.18% (2.17 mV), DRC with the kit's extra rules clean, LVS clean, views/1.2 equal
     - 0.22%, clean, equal
     - 0.12%, clean, equal

Release in run 016
------------------

Run 016 (`run 016 <../runs/016_release_1_2.rst>`_) changed neither the layout nor the RTL, the flow's settings, the ports or the testbench. This checkout's flow rebuilt attempt g's DEF byte-equal.

* Timing models. The views check found the slow and typical models 15.1 and 13.3 ps pessimistic on ``scan_in[2]`` setup. The model writer carries an ideal edge from each input port through the port's wire with a rule that adds about 1.39 Elmore delays of the wire to the slew, where the block behind its driving cell grows the slew by 3 ps; ``scan_in[2]`` has a 585 ohm, 0.093 pF wire to a hold delay cell. The models are now written with the input wires free of resistance and each input's measured wire delay added to its check arcs. The check passes at all three corners, largest difference 7.7 / 3.1 / 2.7 ps at slow / typical / fast, and still fails on its bad input.
* Release run. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=release`` on commit a55e3ad (2026-12-26 04:22 to 04:51 UTC): ``SIGNOFF PASS sla: 32 passed; not applicable: levels, faults``, the record check holding all 19 figures to run 015's, and ``own checks: exit 0`` with each bad-input run failing as it must. At ``--release`` sign-off leaves out the kit's extra DRC rules on a block of over 10,000 cells; the record run of run 015 and the clean-checkout run below passed them.
* Clean checkout. ``make release-1.2`` exported commit a55e3ad into build/releases/1.2 and ran its own ``make signoff`` there: ``SIGNOFF PASS sla: 31 passed; not applicable: lock, levels, faults`` and ``own checks: exit 0`` (05:03 to 06:51 UTC, 107 min 21 s). The lock check has nothing to compare there, since the export has no locked copy beside it. The DEF, the final netlist, the LEF and the three timing models, and the placement picture came out byte-equal to this checkout's; the figures equal the release run's (setup +0.442 ns, hold +0.117 ns, power 227.0 mW, clock latency 2.123 ns, skew 0.152 ns, port skew 0.086 ns, static drop 0.18%); DRC ran the kit's extra rules (0 markers, 5,618 s); and the views check gave the same 7.7 / 3.1 / 2.7 ps.
* CI on a clean clone of commit a08e138 passed in 19 min 11 s and rebuilt the DEF byte-equal.

First layout: run 014, attempt 33
---------------------------------

What changed in the first layout:


* Each unit is placed in a region of its own, from the data flow (specification, section Placement): ingress in the west column, the tag pipelines in their channels, the merge buffer in the center band, the scheduler at its east end, each core port and lock port in its band of the east column, the register interface under the north pins. Port registers lie at their pins (floorplan check: all met).
* The RTL gates the clock of 6,536 more registers that held their value by an enable (ingress bank slots, delivery queues, merge entries' message and flags), with 880 new gates and 2,392 in all. ``make measure`` on the first layout found them and estimated the saving. The change passes the locked testbench, coverage, mutants and equivalence, and took power from 261.4 to 226.9 mW.
* The clock gates' lanes are placed together, the tree builder aims at the clock slew target itself, and each SRAM clock pin is tapped up its branch for its 0.5 ns lead, by a buffer beside the pin that is checked again after the slew repair. The flow holds clock paths to the limit over sign-off's slow capacitance.
* ``reg_clk`` is delayed at its root to ``clk``'s mean arrival. The shift constraints hold both resets inactive, and ``scan_in[7]`` is timed on ``reg_clk``, the clock of its chain's head flop. Of release 1.1's 34 hold chains over 1 ns, none remains.
* The layout tool prices speed higher than its default, and a last repair runs on extracted parasitics of the routed layout (tools/README.rst).

Attempt 33: targets and results
-------------------------------

The release 1.2 figures are from the whole sign-off of attempt 33 (``signoff run signoff/sla.toml --record``, signoff 1.6d, 2026-12-25 20:27 to 21:58 UTC, build/signoff/record12), ``make measure`` (build/measure/release_1_2_a33) and the own checks (build/checks/own_checks.log), all in run 014. The release 1.1 figures are from run 013's sign-off record and from ``make measure`` on its layout in run 014. Release 1.2's first layout, attempt 14, is in run 014.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2 target
     - release 1.2, attempt 33 (run 014)
     - release 1.1 (runs 013 and 014)
     - check
   * - setup slack at slow, every mode, ports and ``scan_in`` included
     - at least +0.39 ns
     - **+0.173 ns, missed** (scheduler read select through the merge buffer's read port to a core port)
     - +0.012 ns
     - sign-off slack, goals
   * - hold slack, every corner
     - at least 0
     - +0.089 ns
     - +0.079 ns
     - sign-off slack
   * - clock mean arrival at the registers, slow
     - at most 2.2 ns
     - **2.313 ns, missed** (2.190 ns with derates at 1)
     - 3.190 ns
     - sign-off clocks, goals; make check-clock-tree
   * - clock skew at slow
     - at most 0.25 ns
     - **0.681 ns, missed**
     - 0.536 ns
     - sign-off clocks, goals
   * - tree cells
     - fewer than 9,185
     - 6,550
     - 9,400
     - make measure
   * - slew at every tree pin, every corner
     - at most 150 ps
     - 121.8 ps (slow)
     - 125.9 ps
     - make check-clock-tree
   * - repair and port cells, counted by cause
     - at most 16,000
     - **27,566 with the 12,651 repair inverters, missed** (14,915 buffers and delay cells)
     - 24,085 (14,987 and 9,098)
     - make measure
   * - hold repair only for real requirements
     - no chain for a check that is not one
     - **one chain over 1 ns remains** (2 cells, 1.38 ns at slow), asked for by the shift constraints' hold from ``reg_clk`` to ``clk`` at the request synchronizer's first stage, which sign-off's shift mode times though the flop then loads its scan input
     - 34 chains
     - make measure
   * - power at the sign-off workload
     - at most 238 mW
     - 226.9 mW
     - 250.9 mW
     - sign-off power, goals
   * - each unit in its region, port registers within 0.5 mm
     - yes, and fails on a bad placement
     - met (250 um legalisation tolerance); scan pins reported apart
     - not met
     - make check-floorplan, check-floorplan-fails
   * - outline, ports, pins, pin order
     - release 1.1's
     - equal
     -
     - sign-off frozen
   * - static IR drop
     - 3%
     - 0.22% (2.62 mV)
     - 0.12%
     - sign-off ir
   * - DRC, LVS
     - clean
     - DRC with the kit's extra rules clean, LVS clean; router DRC 0
     - clean
     - sign-off drc, lvs
   * - off-list cells
     - 0
     - 0
     - 0
     - make check-audit, sign-off
   * - function, coverage, mutants
     - as release 1.1
     - bench 16 of 16, gate-level runs 24 of 24, coverage and mutants pass
     - same
     - sign-off bench, gatesim, coverage, mutants
   * - equivalence
     - proved
     - synthesized and routed netlists equal to the RTL
     - same
     - sign-off equiv, rtl, make equivalence
   * - hand-off views
     - equal to the rebuilt ones
     - views/1.2 equal
     -
     - sign-off rebuilt

Against release 1.1, attempt 33 is worse in skew (0.681 against 0.536 ns), port skew (0.414 against 0.248 ns, limit 0.5), repair cells and wire length (15.19 against 11.48 m). It is better in setup margin, clock arrival, tree cells, power (226.9 against 250.9 mW) and hold repair.

Attempt 33: sign-off
--------------------

The whole sign-off of attempt 33 with ``--record`` ended ``SIGNOFF OPEN sla (not signed off): 30 passed; open: goals; not applicable: levels, faults, record`` (90 min 32 s, DRC with the kit's extra rules passed in 5,422 s). The three missed goals stand in signoff/pending. The run read the pending list as committed before it, whose setup row named an earlier layout's worst paths. The row now names attempt 33's.

No ``--release`` run and no clean-checkout ``make signoff`` were made, because the goals are open.

The own checks (``make own-checks-log``, 7 min 33 s, build/checks/own_checks.log) exit 0, and each was also seen to fail on its bad input. Their first run beside the sign-off failed only in the worst-path report, which required a timed reset path in shift, where the constraints hold both resets inactive. The report now searches that class there without requiring it.

CI on clean clones of commits 9efbe3c and a5eca85 passed in 18 min 44 s and 15 min 52 s, and each rebuilt the layout with a byte-equal DEF.

Release 1.1
===========

Release 1.1, the release before 1.2, is commit 0622b46. It changes the merge buffer's free-entry rule by a functional ECO on the routed layout of release 1.0, as a chip team takes a fix after hand-off (`run 013 <../runs/013_release_1_1.rst>`_). Release 1.0 let a decision go ahead only with two entries free beyond its own, so entry 39 was never allocated (mutant 12 of run 011). Release 1.1 counts the entries free at the start of the decision's clock less the other bank's entry write in that clock, and goes ahead with one left. A snoop now waits for merge-buffer space only when the last free entry is being written by the other bank, so every one of the 40 entries can be allocated. The derivation is in the specification (section Free entries and the burst) and the rule at the ports in the interface (section Busy lines and retries). Six cells were added and three removed, and no other cell moved.

.. figure:: eco.png

   The ECO area: the six added cells and the wires of the nets they touch

How the ECO is built
--------------------

* The RTL and testbench changes are patches in eco/ (``eco/rtl.patch``, ``eco/tb.patch``) that make applies to a copy under build/eco. ``eco/design.json`` describes the patched copy. Release 1.0's rtl/, tb/, constraints and flow scripts are unchanged, so make still rebuilds release 1.0's database. Rebuilt after a change of the tool rules, its DEF and netlist were byte-equal to those of run 010, and its GDS differed only in record dates (run 013).
* The patched RTL is synthesized by release 1.0's script. The equivalence check of release 1.0's final netlist against it fails and names the differing points and suspect cells. ``eco/patch_logic.py`` compares the two netlists and finds the net to rectify (release 1.0's ``free_count`` < 3 comparison, shared by both tag pipelines). It copies the new comparison's fan-in cone from the new netlist, sweeps the dead gates and writes the patched netlist, which is proved equal to the patched RTL before any layout work.
* ``eco/layout.tcl`` applies the patch to release 1.0's routed database. Fill is removed, the three cells are removed, and six cells are added at the centre of their pins and legalised with every start cell locked. The touched nets are rerouted by incremental global and detailed routing, antennas are checked (none), and fill is placed again. No repair was needed. The flow's final report and GDS merge finish the ECO as a variant of its own. The clock tree and scan chains are untouched, since the change adds no register.
* ``signoff/sla_eco.toml`` is the ECO's own configuration. It includes the same locked limits, and holds ports, pins, pin order, outline, placement and clock tree frozen against release 1.0's final DEF with only the three removed cells excepted. It sets goals on ``bench_burst_without_retry`` (at least 40) and ``cells_added`` (at most 6). Its pending rows would be keyed ``sla_eco:``, and there are none.
* The own checks run on the ECO layout with ``make own-checks-log-eco``.

In release 1.1's commit, ``make signoff`` rebuilds release 1.0, then the ECO, and signs off release 1.1. This checkout has release 1.1's patches folded into rtl/ and tb/, and its eco/ stages wait for a new patch.

Targets and results
-------------------

The figures come from the whole sign-off of the ECO configuration in run 013: ``make signoff-whole-eco SIGNOFF_FLAGS=--record SIGNOFF_RUN=record`` (``signoff run signoff/sla_eco.toml --record``, signoff 1.6d, 2026-12-25, 09:58 to 12:00 UTC) on the ECO layout that make built from release 1.0's database in the same build, and from the own checks on that layout (``make own-checks-log-eco``). Release 1.0's figures are in run 012, and those that the ECO changed are given in brackets.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1 (run 013)
     - check
   * - core clock at slow_1p08V_125C
     - 7.8125 ns
     - setup slack +0.012 ns; hold slack +0.079 ns (worst, fast corner); func and shift at slow, typical and fast
     - sign-off slack
   * - register-port clock
     - 20 ns, asynchronous
     - met in the same run
     - sign-off slack
   * - scan shift
     - 25 MHz, eight chains
     - 8 chains, 23,253 shift stages and one lockup flop at the chain 7 junction, as in release 1.0; shift simulation passes on the ECO netlist
     - make check-scan, make check-floorplan
   * - port budgets and port skew
     - 3.1 / 3.5 / 4.3 / 3.9 / 8 ns
     - met; port skew 0.248 ns
     - sign-off sdc, constrained, slack
   * - clock-pin slew
     - 150 ps
     - 67.1 ps at register clock pins (typical); every tree pin at most 125.9 ps at slow, 81.6 ps at typical, 56.2 ps at fast
     - sign-off clocks, make check-clock-tree
   * - clock insertion and skew
     - none given
     - 3.190 ns latency, 0.536 ns skew (sign-off figures)
     - sign-off clocks
   * - snoops per clock
     - 1.0
     - 1.000
     - sign-off bench, goals
   * - update lines per 4 clocks per core
     - 1.0
     - 1.000
     - sign-off bench, goals
   * - idle latency, accept to first beat
     - at most 8 clocks
     - 7
     - sign-off bench, goals; the testbench fails over 8
   * - locked-line updates absorbed without a bus retry
     - 40 at 40 entries (specification, section Free entries and the burst)
     - 40 (release 1.0, by the same derivation: 38 spaced out, 39 back to back)
     - sign-off bench, goals
   * - ECO size
     - the cells that the change needs
     - 6 cells added, 3 removed, 0 moved, 0 resized, 20 nets rerouted
     - sign-off frozen, goals
   * - outline
     - die 7,162,000 to 7,162,700 um2
     - 7,162,322 um2 (3371.52 x 2124.36 um)
     - sign-off goals, make check-floorplan
   * - static IR drop per rail
     - 3%
     - 0.12% (1.45 mV) worst rail at 250.9 mW of workload power
     - sign-off ir, power
   * - off-list cells
     - 0
     - 0 in the synthesized, final and hand-off netlists and GDS
     - make check-audit, check-audit-views
   * - equivalence
     - proved
     - the patched RTL's synthesized netlist, the patched netlist and the ECO's final netlist equal to the patched RTL
     - make eco-equivalence; sign-off equiv
   * - size
     - ceiling 220,000 cells
     - 88,696 logic cells at MERGE_ENTRIES = 40, 105,500 as the size check counts
     - sign-off size
   * - utilization
     - 61% at the frozen outline
     - 64.4% after the tree and repair
     - sign-off placement
   * - coverage, mutants
     - 90% lines and branches; 85% and 70%
     - 99.7% and 99.3%; 96.7% and 100% control (release 1.0: 93.3%)
     - sign-off coverage, mutants
   * - timing models
     - within 10 ps of the block
     - 10.0 / 4.0 / 2.3 ps at slow / typical / fast
     - make check-liberty-views
   * - hand-off views
     - equal to the rebuilt ones
     - LEF and three timing models of views/1.1 equal
     - sign-off rebuilt, make check-lef-pins
   * - DRC, LVS
     - clean
     - DRC 0 markers with the kit's extra rules, LVS clean (SRAMs as the kit's black boxes)
     - sign-off drc, lvs

Sign-off
--------

**Release 1.1 is signed off: SIGNOFF PASS** for ``sla_eco`` in build/eco/signoff/record (run 013). 31 checks passed in func and shift at slow, typical and fast, frozen and goals included, with DRC on the kit's extra rules. Not applicable were levels, faults, and record, which this run wrote. Its pending list is empty. The own checks on the ECO layout all passed, and each was also seen to fail on its bad input (build/eco/checks/own_checks.log).

The release run ``make signoff-whole-eco SIGNOFF_FLAGS=--release SIGNOFF_RUN=release`` (``signoff run signoff/sla_eco.toml --release``, 12:01 to 12:29 UTC, same build) then gave **SIGNOFF PASS** with 32 checks passed, ``release: true``, nothing left out, and the record check holding all figures equal to the rows just written. At a release of over 10,000 cells the command leaves out the kit's extra DRC rules, which ran with 0 markers in the record run.

Rebuilt from its commit
-----------------------

``make release-1.1`` rebuilt release 1.1 from its commit in a fresh clone with only the tool locations in its environment (``git clone``, then ``make release-1.1``, 2026-12-25 14:01 to 16:00 UTC, 118 min 52 s, run 014). Its flow, ECO, views, own checks (exit 0) and whole sign-off gave **SIGNOFF PASS** (31 passed). Not applicable were lock, which has no locked copy beside the export, levels and faults. Its ECO DEF was byte-equal to run 013's. That is the clean-checkout ``make signoff`` of release 1.1.

Release 1.0
===========

Release 1.0 is commit 868ac8f with the layout of run 010. ``signoff run signoff/sla.toml --release`` passed on it with nothing open (`run 012 <../runs/012_release.rst>`_: setup +0.012 ns, hold +0.079 ns, IR 0.12% at 250.9 mW, coverage 99.7% and 99.3%, mutants 93.3% and 100% control). At a release of over 10,000 cells the command leaves out the kit's extra DRC rules. On this same layout they ran in run 010 with 0 markers.

Its committed LEF and timing models are in views/1.0. In release 1.1's commit ``make views-1.0`` writes them again and ``make signoff-1.0`` rebuilds and signs off release 1.0 alone. ``make release-1.0`` exports and signs off release 1.0 from its own commit, and was not run in release 1.2's round.

A first release run on commit f275a90, the same build with the earlier testbench, also passed (31 checks, 2026-12-25 02:46 to 03:09 UTC). The testbench cases of run 011 came after it, so it is superseded.

The README's picture (layout.png) shows the placement of release 1.0's final layout by unit, with routing hidden. Release 1.1 differs from it by six small cells, which the picture of the ECO area shows. The routed view and a map of routed wire against track capacity are below. ``make pictures`` draws all three from the final DEF (scripts/pictures.py).

.. figure:: layout_routed.png

   The routed release 1.0 layout

.. figure:: congestion.png

   Routed wire against track capacity, release 1.0

Sign-off notes
==============

* The latency goal now names ``bench_idle_latency_cycles``, the figure that the idle-latency run prints (``FIGURE idle_latency_cycles``). The old name, ``bench_max_idle_latency_cycles``, is no fault of the command. Sign-off derives ``bench_min_`` and ``bench_max_`` figures over the testbench runs that print a figure, and the earlier goal compared that derived maximum (7 against at most 8 in run 007). The testbench also fails any run in which a core waits more than 8 clocks from accept to first beat.
* The outline is a goal now (``die_area_um2`` between 7,162,000 and 7,162,700 um2), and the floorplan takes the frozen die and core as coordinates.
* The ``cells`` value of the locked limits (220,000) is a ceiling for the size check, twice the plan's estimate of about 110,000, because synthesis settings alone move the count by half. The measured size of release 1.0 is 88,830 logic cells at ``MERGE_ENTRIES`` = 40, as the specification now gives it.
* Sign-off's design check allows at most 12 testbench runs, so release 1.1's two new cases run inside existing runs. The burst case runs at the end of ``retry_order`` (it prints ``FIGURE burst_without_retry``) and the bank-window case at the end of ``review_cases``.
* runs/signoff.csv holds rows of both configurations: ``sla`` (release 1.0 in run 010, now release 1.2 in run 014) and ``sla_eco`` (release 1.1, run 013).
* The record check compares the main figures with runs/signoff.csv. The layout changed on purpose in run 009 (clock slew repair, port cells at their pins), which moved setup slack from +0.240 to +0.012 ns, more than 2% of the period. Run 010 was therefore made with ``--record`` and wrote the new runs/signoff.csv (the record of run 010 compares the old and new rows). The release run's record check held every figure equal to it.

Hand-off views by release
=========================

The LEF and the three timing models of each release are committed in views/1.0, views/1.1 and views/1.2, and each release's ``rebuilt`` check holds its own equal to the rebuilt ones. ``make views`` writes the views of this checkout's layout (release 1.2) into build/views, with one timing session per corner. Release 1.0's, 1.1's and 1.2's views are rebuilt by ``make release-1.0``, ``make release-1.1`` and ``make release-1.2``. Release 1.2's timing models start each input's arcs at the first cell and add the pin's wire delay (run 016; integration notes, section Accuracy of release 1.2's models). Release 1.1's LEF and pin order equal release 1.0's. Release 1.2's LEF has the same pins and obstructions, and only the antenna figures of its pins differ.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS, with the ten SRAM layouts merged in by the flow
     - sla.gds
   * - LEF: signal pins on Metal2 (north) and Metal3 (west, east), VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1, nothing on TopMetal2
     - sla.lef
   * - timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each written with only its corner loaded and without a port driving cell
     - sla_CORNER.lib
   * - final netlist with scan
     - sla.v
   * - parasitics per corner, maximum RC at slow and minimum at fast
     - sla_CORNER.spef
   * - constraints for func and shift
     - sla_func.sdc, sla_shift.sdc
   * - pin order
     - sla_pins.txt

The integration notes (section Hand-off views) give what chip integration needs: outline, pins, supply straps and feed points, clock insertion delay and skew per corner, resets, test mode and the eight chains, port budgets, what the block leaves to the chip and the cell-list set-up.

Closed and open
===============

Closed in release 1.2's round:

* release 1.1's patches folded into rtl/ and tb/, which equal the locked testbench;
* the targets that rebuild releases 1.0 and 1.1 from their commits (``make release-1.0``, ``make release-1.1``), and release 1.1's clean-checkout sign-off run once whole (SIGNOFF PASS);
* the measurement of a layout by step, cause and group (``make measure``), and of release 1.1;
* the plan of release 1.2's layout and its separate review (13 findings);
* release 1.2's layout with regions by the data flow, lanes placed together, SRAM clock taps, port registers at their pins, and a floorplan check that holds them;
* release 1.2's power target (226.9 mW against 238, with clock gates in the RTL that the measurement found the cause for) and its clock-tree slew target (121.8 ps at slow);
* release 1.2's whole sign-off with the kit's extra DRC rules (30 passed, goals open).
* in run 016: release 1.2's timing models within the views check's 10 ps at all three corners, its ``--release`` run and its clean-checkout ``make signoff`` (``make release-1.2``), both SIGNOFF PASS;
* in run 015: the three measurements (correlation with sign-off, skew growth by stage, wire by unit connection), the closure plan and its separate review (8 findings), the flow's parasitics set to sign-off's (flow within 30 ps on the 100 worst functional endpoints of attempt g), and release 1.2's setup (+0.442 ns), clock insertion (2.123 ns) and skew (0.152 ns) targets on attempt g.

Closed before: release 1.1, release 1.0, the tests for mutants 12, 90 and 99, the fixed outline, the clock-path limit and its check at every tree pin, the timing models within 10 ps of the block, the committed hand-off views, the pictures and the clean-checkout sign-off of run 010.

Open:

* Release 1.2, the current release, misses two of its targets. They stand in signoff/pending with their figures (rows that sign-off does not judge), and runs 014 and 015 give the attempts, at least three for each:

  * repair and port cells 28,161 against 16,000 on attempt g (16,662 buffers and delay cells, 11,499 repair inverters); design repair nearer the limits, a lower price of speed and setup repair without rebuilt logic did not bring them down (run 015, attempts g to i);
  * hold chains over 1 ns on the register interface: 8 on attempt g, 2 asked for by the shift constraints' hold from ``reg_clk`` to ``clk``, 6 met without their cells and padded to the flow's hold margin.

* In release 1.2 ``scan_in[0]`` to ``scan_in[3]`` reach hold delay cells over long wires (0.032 to 0.095 pF at the pin at slow), where the other inputs carry at most 0.019 pF. Their timing models are right (run 016), but the chip's driver sees the wire as load.
* Release 1.2 is worse than release 1.1 in repair cells and wire length (15.37 against 11.48 m). The region changes that the wire measurement points to (an issue box per tag pipeline, the lane stores beside the scheduler, the ingress box cut to its data pins) were not made (design review C6).
* In shift the flow reads up to 150 ps from sign-off on the 20 worst endpoints, because it loads both corners for the port budgets. The flow's one extraction times the fast corner at 1.12 times the capacitance, where sign-off takes 0.88 (design review C4); hold at the fast corner met by +0.117 ns.
* Some of release 1.2's scan chain ends lie over 500 um from their pins, which the floorplan check reports but does not judge. A stitch that met the 0.5 mm rule gave a layout that missed setup (run 014, attempt 12).
* Merge-buffer gates can lie up to 250 um outside their region after legalisation, which the floorplan check allows.
* ``make release-1.0`` was not run in release 1.2's rounds.
* The README's earlier lines that the flow reads up to 0.3 ns more setup slack than sign-off and that the SRAM clock leads range from 0.23 to 0.58 ns were of attempt 33 (runs 014 and 015); on attempt g the flow reads within 17.9 ps (run 015). The SRAM clock taps are chosen on placement estimates and checked again after each repair. On attempt g the routed leads range from 0.40 to 0.53 ns around the planned 0.5 ns (``make measure``).
* The layouts of attempts 8 to 12 held cells of the smallest drives put in by the routed repair. CI's audit caught it, and attempt 14 has none. No sign-off check looks at the cell list.
* The ECO stages in eco/ have no patch to run on and are outside CI.
* The DRC run notes that density was not checked (metal fill is left to the chip), and the SRAMs are black boxes in DRC and LVS (the kit's views).
* The sign-off's rtl check is not a full proof: about 2,900 compare points at SRAM data pins rest on 20,000 random cycles. The equivalence proofs in tools/ cover them, with x in the RTL taken as don't-care (tools/README.rst gives what that leaves unproved).
* Mutant survivor 18 stays (run 011): a macro read during a write is replaced before any stage uses it.
* The release 1.1 rule counts a pending write that will merge as taking an entry, so a snoop can be retried with one entry free when the other bank's write merges (the interface states it). The exact count would put a 40-entry compare into the retry path.
* The release 1.1 change had no separate review by reviewers outside its work (design review, case 7). The pipeline model runs at 2 entries only (3 took 352 s, over the 5-minute limit), and neither model reaches a merge into an entry with a later message behind it under the new rule (protocol models).
* The burst case's check that entry 39 is released in the right clock around an unlock relies on a fixed clock offset that an RTL timing change could move.
* Release 1.1, the release before, keeps its thin setup margin (+0.012 ns at the slow corner, ``scan_in[7]``) and its deep tree (sign-off clock latency 3.190 ns, skew 0.536 ns).
* Release 1.1's slow timing model differs from the block by up to 10.0 ps (``scan_out[4]``), on the view check's 10 ps bound, and releases 1.0 and 1.1 write input arcs from the pin. Release 1.2's models keep within 7.7 ps.
* The timing models do not represent the ``rst_n`` and ``scan_in[7]`` paths, which are timed under a maximum delay that ignores clock latency. The chip must constrain them from the block's own constraints (integration notes). In release 1.2 ``scan_in[7]`` is timed on ``reg_clk`` and only ``rst_n`` remains so; its models overstate the setup slack of ``rst_n`` by 1.53 ns at slow (view check of run 016).

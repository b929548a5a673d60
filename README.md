# SLA: L2 snoop and lock agent

The SLA sits between the coherent bus and the four cores of a quad-core avionics processor. It keeps the tags of the shared 256 KB L2 in two banks of ten 512x64 SRAMs, answers one bus snoop per clock, forwards a snoop only to the cores that hold the line, and turns a bus write to a line that is locked and shared into a byte-merged line update, so locked lines stay resident in every sharer. The block is hardened in IHP SG13G2 at 128 MHz as one flat level, from an approved subset of the kit's cells.

Release 1.2 (commit a55e3ad) is the current release and is signed off: its `--release` run and its clean-checkout `make signoff` (`make release-1.2`) both end SIGNOFF PASS ([run 016](runs/016_release_1_2.rst)). This checkout builds the candidate for release 1.3 ([run 024](runs/024_four_core_rate.rst), on runs [023](runs/023_room_at_issue.rst), [022](runs/022_data_slew_limit.rst), [021](runs/021_leaf_feed_slew.rst), [020](runs/020_starved_core_and_retry_rate.rst), [019](runs/019_clock_skew_and_n2.rst) and [018](runs/018_function_fixes.rst)): release 1.2's function with six faults mended (retry order, a core starved behind stalled ports or by cores that take lines in its slot, two reset crossings of the register handshake, and a write repeated after `rst_n` alone), two faults that the candidate's retry list brought in mended (the update rate at 10 merge-buffer entries while writes are retried, by a hold at issue for merge-buffer room, and the order of responses to retried snoops, by a stricter bus rule), one line per four clocks to each of four cores receiving updates at once (short in release 1.2 too), and a new layout. Its whole sign-off with `--record` ends SIGNOFF PASS, and the own checks pass. It is not released: it misses the round's cell-area, wire and repair-cell targets, and no `--release` run was made. The proof of its synthesized netlist against the RTL ends without an answer on three bits of one register and is out of CI (open items below). Release 1.1 (commit 0622b46) came before 1.2.

![Placement of release 1.2 by unit](doc/layout_1_2.png)

Placement of release 1.2 by unit, routing hidden (run 015, attempt g); the legend counts cells as `make measure` does. Bank 0's SRAMs lie in the north, bank 1's in the south, each tag pipeline beside its row; the merge buffer fills the centre, ingress the west column, the scheduler and ports the east.

## Targets and results

Release 1.2: run 016's `--release` sign-off, own checks and run 015's `make measure`. Candidate 1.3: run 024's `--record` sign-off (build/signoff/record24), own checks and `make measure`; repair and tree cells from its picture's legend, counted as `make measure` does.

| target | specification | release 1.2 | candidate 1.3 | run |
| --- | --- | --- | --- | --- |
| core clock, slow_1p08V_125C | 7.8125 ns, setup margin 0.39 ns | setup +0.442 ns, hold +0.117 ns | +0.643 ns, +0.065 ns | 016 release, 024 |
| register-port clock, scan shift | 20 ns asynchronous; 25 MHz, 8 chains | met; shift simulation passes | met; passes | 016, 024 |
| port budgets, port skew | 3.1 / 3.5 / 4.3 / 3.9 / 8 ns | met, 0.086 ns | met, 0.093 ns | 016 release, 024 |
| clock insertion, skew | 2.2 ns, 0.25 ns | 2.123 ns, 0.152 ns | 2.047 ns, 0.206 ns | 016 release, 024 |
| clock-pin slew | 150 ps at every tree pin | 142.8 ps (slow) | 141.6 ps (slow) | 016, 024 own checks |
| tree cells | fewer than 9,185 | 6,698 | 6,340 | 015, 024 |
| repair and port cells | 16,000 | **28,161, missed** | **22,947, missed** | 015, 024 |
| cell area | 2.85 mm2 (round of 1.3) | 2.902 mm2 | **2.892 mm2, missed** | 016, 024 |
| routed wire | 13.5 m (round of 1.3) | 15.37 m | **14.00 m, missed** | 015, 024 |
| hold chains over 1 ns | only where a check asks | **8**, 2 needed | 31, all needed | 015, 024 |
| power at the workload | 238 mW | 227.0 mW, drop 0.18% | 226.0 mW, drop 0.13% | 016 release, 024 |
| snoops, updates per clock; latency, burst | 1.0, 1.0; 8 clocks, 40 | 1.000, 1.000; 7, 40 | same | 016, 024 |
| one update line per 4 clocks to each core, buffer full | with every core receiving | **four cores: 450 clocks for 100 lines, missed** (its RTL on this bench) | four cores: 401 clocks for 100 lines at 10 and 40 entries (396 is the rate); three at 10 entries: 478 for 120 | 024 |
| outline, pins | 7,162,000 to 7,162,700 um2 | 7,162,322 um2, release 1.1's pins | same | 016, 024 |
| off-list cells, equivalence | 0, proved | 0; proved | 0; routed netlist proved equal to synthesis's, **synthesis to RTL not decided** | 016, 024 |
| size, utilization | 220,000 cells; 61% | 84,497 logic cells; 63.7% | 85,021; 63.5% | 016, 024 |
| coverage, mutants | 90%; 85% and 70% | 99.7% / 99.3%; 96.7% / 100% | 99.7% / 99.3%; 96.7% / 100% | 016, 024 |
| timing models | within 10 ps | 7.7 / 3.1 / 2.7 ps | 5.5 / 4.0 / 2.7 ps | 016, 024 own checks |
| views, DRC, LVS | equal, clean | equal, 0 markers, clean | views/1.3 equal, 0 markers, clean | 016 release, 024 |
| flow against sign-off | within 30 ps | 17.9 ps | not measured | 015, 021 |

**SIGNOFF PASS** for release 1.2: the release run passed 32 checks (`release: true`), and `make release-1.2` rebuilt the commit and passed again. The candidate's `--record` run (run 024) gave SIGNOFF PASS sla: 31 passed; not applicable: levels, faults, record. signoff/pending holds the project's open rows, which sign-off does not judge. Releases: [doc/releases.rst](doc/releases.rst).

## Closed and open

Closed: releases 1.0 to 1.2 signed off and rebuilt by `make release-NAME`; the measurement of release 1.2's repair cells (run 017); in the candidate, four faults of release 1.2's function, each with a test that failed before its mend, the `scan_en` constraint note, the clock-pin slew of that layout, and eleven places of the interface and integration notes that left a reader guessing (run 018); the review's case N2, a write repeated after `rst_n` alone, with a test that failed before the mend; the clock-skew goal (0.400 to 0.244 ns) and the slow timing model within its bound again (run 019); a core starved by cores that take lines in its slot, and the update rate at 10 merge-buffer entries while writes are retried, each with a test that failed before the mend, and two sentences of the interface and integration notes that the design did not keep (run 020); the clock-tree slew of the net that feeds a resized leaf (run 021); the slow timing model within its bound again, by a 1.0 ns limit on data slew (run 022); the update rate with three cores receiving at 10 entries while the buffer is full, and the order of responses to retried snoops, each with a test that failed before the mend (run 023); the update rate with all four cores receiving at once, at 10 and at 40 entries, with a test that failed before the mend, and the clock skew of the layout that it needed (run 024).

Open, in full in [doc/releases.rst](doc/releases.rst):

- Repair and port cells: 28,161 in release 1.2, 22,947 in the candidate, against 16,000. The fanout limit alone asks for about 10,100, and setup repair bridges the wire between units: the synthesis-to-layout gap is wire, not logic (run 017), and no synthesis setting helped.
- Candidate 1.3: cell area 2.892 against 2.85 mm2 and wire 14.00 against 13.5 m (run 024). With all four cores receiving at the bus's full rate the bank queues cost 5 clocks of start-up that are never won back (401 clocks for 100 lines, 396 being the rate); the bench allows 8. The free-entry rule's count of the other bank's write is checked at every decision by the reference model, but no bench case is known to reach a decision that it retries. Of the protocol models' seeded faults, two were run on run 024's pipeline model and one on run 023's models. The flow's correlation with sign-off is not measured on the layouts of runs 018 to 024: on run 021's layout `make measure-correlation` stopped where the open timer read the worst setup slack 0.3 ps from sign-off's. The bound on the line reads (six periods of the slot table plus eight clocks) is argued and checked in simulation, not proved. The routed netlist is proved equal to synthesis's netlist, but the proof of synthesis's netlist against the RTL ends without an answer on three bits of the merge buffer's room count (`u_merge_buf.room_count[3:5]`, a sum of two counts over the 40 entries), at 900 s in CI and at 3,600 s by hand (run 024), where run 023's RTL was proved; it is a listed miss, out of CI (`make equivalence`). Sign-off's rtl check does not prove the room count either: it finds no difference in 64 random runs of 20,000 cycles. The proof in one step was not tried again.
- Release 1.2: 8 hold chains over 1 ns, 2 needed in shift; `scan_in[0]` to `scan_in[3]` reach hold delay cells over long wires; in shift the flow reads up to 141 ps less slack than sign-off; the flow extracts the fast corner at 1.12 times the capacitance.
- All releases: the timing models leave out the `rst_n` path (1.53 ns optimistic at slow in release 1.2), which the chip constrains from the SDC; one mutant survives, a macro's read enable during a write (number 17 from run 018 on, 18 before; run 011). Not checked: metal density and the SRAMs' insides. Sign-off's rtl check rests on random cycles at about 2,700 SRAM data points, which the proofs in tools/ cover. At `--release` sign-off skips the kit's extra DRC rules at this size; the record runs and `make release-1.2` passed them.
- `make release-1.0` was not run in the rounds of releases 1.2 and 1.3; the ECO stages in eco/ have no patch.

## Using the repository

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 kit, OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with NumPy and the team's own synthesis, layout, simulation and equivalence tools. Which tool runs each step, and their versions, are in [tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command that `.ci/run` calls: function checks (lock, design, bench, coverage, mutants), the testbench runs of `make sim`, the reset-crossing listing with its bad input, synthesis, the flow to GDS, flow check, early sign-off, floorplan check with its bad input, cell audit, equivalence of the routed netlist to synthesis's |
| `make sim` | the fourteen testbench runs with the checks bound into the RTL, and the retry-rate and four-core rate runs at 10 merge-buffer entries; sign-off's bench runs twelve of them |
| `make synth`, `make flow` | synthesis, and the flow to GDS with the equivalence of the final netlist |
| `make equivalence` | the proof of synthesis's netlist against the RTL; on this candidate it ends without an answer (a listed miss, out of CI) |
| `make views` | hand-off views of this checkout's layout in build/views |
| `make pictures` | the three layout pictures in build/pictures |
| `make own-checks`, `make own-checks-log` | the project's own checks of the final layout, each with its bad-input run |
| `make measure` | buffers by step and cause, hold chains, power by group, clock insertion and skew per corner, utilization and wire length (build/measure/current); `make measure-fault` sees it fail on bad inputs |
| `make measure-correlation`, `measure-skew`, `measure-wire` | the flow's slack against sign-off's, clock arrivals by stage, wire by unit pair; each has a `-fault` target |
| `make measure-gap`, `measure-nets` | synthesis-to-layout gap by path class with repair cells booked to classes; repair buffers by net class, hold cells by class; each has a `-fault` target |
| `make worst-paths` | the worst paths by class at slow (setup) and fast (hold), in both modes |
| `make signoff` | everything from a clean checkout: the flow, views and pictures, then the own checks beside the whole sign-off of `signoff/sla.toml` |
| `make release-1.0`, `release-1.1`, `release-1.2` | export the release's commit into build/releases/NAME and run its own `make signoff` there |
| `make eco-synth`, `make eco-patch`, `make eco-layout`, `make eco-flow` | the ECO stages, for patches in eco/patches (none now) |
| `make reset-crossings` | registers that take data from a register cleared by the other domain's reset, in the RTL; `make reset-crossings-fault` sees it fail on a bad design |
| `make model` | the two protocol models (outside CI) |

CI leaves out the whole sign-off, the own checks other than the flow check, floorplan check and audit, the views, the release exports and, while it ends without an answer, the proof of synthesis's netlist against the RTL. Stages are redone when the content of their inputs changes.

The own checks are the cell audit of the final and hand-off netlists and GDS (`check-audit`, `check-audit-views`), the flow check, the floorplan and scan-chain check, the scan shift simulation, the four-state reset run, the TopMetal2 check, the clock-tree slew check at every pin of both trees at three corners in both modes (`check-clock-tree`), the comparison of each timing model with the flat block (`check-liberty-views`, 10 ps) and the LEF pin check (`check-lef-pins`). Each has a target that sees it fail on a bad input.

`make views` writes GDS (SRAMs merged), LEF, a timing model and SPEF per corner, the final netlist, SDC for func and shift, and the pin order. The LEF and timing models of each release are committed in [views/](views/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with pipeline, latency, floorplan and placement regions, clock tree, repair, power grid and the derivation of the main sizes and the outline.
- [doc/interface.rst](doc/interface.rst): ports, command and message formats, state transitions, retries, registers and resets.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with what changed in releases 1.1 and 1.2.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them, the review of release 1.2's layout plan among them.
- [doc/models.rst](doc/models.rst): the protocol models.
- [doc/releases.rst](doc/releases.rst): releases 1.2, 1.1 and 1.0 and the release 1.3 candidate, their figures, sign-off notes and open items.
- [runs/README.rst](runs/README.rst): the runs table and records. Run 023 is the hold at issue for merge-buffer room, the bus rule for re-sends in list order and the candidate's layout, 022 the data-slew limit, 021 the slew of the net that feeds a resized clock leaf, 020 the starved core, the retry rate at 10 entries and the candidate's layout with the clock trunk and leaf steps, 019 the review's case N2 and the clock skew round the SRAMs, 018 the function fixes and the candidate's first new layout, 017 the repair-cell measurement of release 1.3's round, 016 release 1.2's release, 015 its closure, 014 its first layout, 013 the release 1.1 ECO.

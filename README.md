# SLA: L2 snoop and lock agent

The SLA sits between the coherent bus and the four cores of a quad-core avionics processor. It keeps the tags of the shared 256 KB L2 in two banks of ten 512x64 SRAMs, answers one bus snoop per clock, forwards a snoop only to the cores that hold the line, and turns a bus write to a line that is locked and shared into a byte-merged line update, so locked lines stay resident in every sharer. The block is hardened in IHP SG13G2 at 128 MHz as one flat level, from an approved subset of the kit's cells.

Release 1.1, the current release, is a functional ECO on the routed layout of release 1.0: a snoop now waits for merge-buffer space only when the last free entry is being written by the other bank, so every one of the 40 entries can be allocated. Six cells were added and three removed, and no other cell moved.

Release 1.2 lays the same function out again, with release 1.1's outline, ports, pins and pin order, for timing margin, a shallower clock tree and placement by the data flow. **Release 1.2 is not signed off**: it meets its power target with new clock gates in the RTL, but misses its targets on setup margin, clock insertion and skew, and repair cells (section Release 1.2), so release 1.1 stays the current release.

![Placement of the routed SLA by unit](doc/layout.png)

The picture shows the placement of release 1.0's final layout by unit, with routing hidden (release 1.1 differs by six small cells, which the picture of the ECO area below shows). Bank 0's five SRAMs are in the north and bank 1's in the south, and each bank's tag pipeline lies in the channel between its two rows. The merge buffer fills the centre band and the west column, ingress sits in the south-west, and the scheduler and register interface in the north-east. The routed view and a map of routed wire against track capacity are [doc/layout_routed.png](doc/layout_routed.png) and [doc/congestion.png](doc/congestion.png). `make pictures` draws all three from the final DEF (scripts/pictures.py).

## Targets and results

The figures are those of release 1.1, from the whole sign-off of the ECO configuration recorded in [runs/013_release_1_1.rst](runs/013_release_1_1.rst): `make signoff-whole-eco SIGNOFF_FLAGS=--record SIGNOFF_RUN=record` (`signoff run signoff/sla_eco.toml --record`, signoff 1.6d, 2026-12-25, 09:58 to 12:00 UTC) on the ECO layout that make built from release 1.0's database in this build, and the own checks on that layout (`make own-checks-log-eco`). Release 1.0's figures are in runs/012_release.rst; those that the ECO changed are given in brackets.

| target | specification | measured (release 1.1) | check |
| --- | --- | --- | --- |
| core clock at slow_1p08V_125C | 7.8125 ns | setup slack +0.012 ns; hold slack +0.079 ns (worst, fast corner); func and shift at slow, typical and fast | sign-off slack |
| register-port clock | 20 ns, asynchronous | met in the same run | sign-off slack |
| scan shift | 25 MHz, eight chains | 8 chains, 23,253 shift stages and one lockup flop at the chain 7 junction, as in release 1.0; shift simulation passes on the ECO netlist | make check-scan, make check-floorplan |
| port budgets and port skew | 3.1 / 3.5 / 4.3 / 3.9 / 8 ns | met; port skew 0.248 ns | sign-off sdc, constrained, slack |
| clock-pin slew | 150 ps | 67.1 ps at register clock pins (typical); every tree pin at most 125.9 ps at slow, 81.6 ps at typical, 56.2 ps at fast | sign-off clocks, make check-clock-tree |
| clock insertion and skew | none given | 3.190 ns latency, 0.536 ns skew (sign-off figures) | sign-off clocks |
| snoops per clock | 1.0 | 1.000 | sign-off bench, goals |
| update lines per 4 clocks per core | 1.0 | 1.000 | sign-off bench, goals |
| idle latency, accept to first beat | at most 8 clocks | 7 | sign-off bench, goals; the testbench fails over 8 |
| locked-line updates absorbed without a bus retry | 40 at 40 entries (specification, section Free entries and the burst) | 40 (release 1.0, by the same derivation: 38 spaced out, 39 back to back) | sign-off bench, goals |
| ECO size | the cells that the change needs | 6 cells added, 3 removed, 0 moved, 0 resized, 20 nets rerouted | sign-off frozen, goals |
| outline | die 7,162,000 to 7,162,700 um2 | 7,162,322 um2 (3371.52 x 2124.36 um) | sign-off goals, make check-floorplan |
| static IR drop per rail | 3% | 0.12% (1.45 mV) worst rail at 250.9 mW of workload power | sign-off ir, power |
| off-list cells | 0 | 0 in the synthesized, final and hand-off netlists and GDS | make check-audit, check-audit-views |
| equivalence | proved | the patched RTL's synthesized netlist, the patched netlist and the ECO's final netlist equal to the patched RTL | make eco-equivalence; sign-off equiv |
| size | ceiling 220,000 cells | 88,696 logic cells at MERGE_ENTRIES = 40, 105,500 as the size check counts | sign-off size |
| utilization | 61% at the frozen outline | 64.4% after the tree and repair | sign-off placement |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.7% and 99.3%; 96.7% and 100% control (release 1.0: 93.3%) | sign-off coverage, mutants |
| timing models | within 10 ps of the block | 10.0 / 4.0 / 2.3 ps at slow / typical / fast | make check-liberty-views |
| hand-off views | equal to the rebuilt ones | LEF and three timing models of views/1.1 equal | sign-off rebuilt, make check-lef-pins |
| DRC, LVS | clean | DRC 0 markers with the kit's extra rules, LVS clean (SRAMs as the kit's black boxes) | sign-off drc, lvs |

**Release 1.1 is signed off: SIGNOFF PASS** for `sla_eco` in build/eco/signoff/record (31 checks passed in func and shift at slow, typical and fast, frozen and goals included, DRC with the kit's extra rules; N/A: levels, faults, and record, which this run wrote). Its pending list is empty. The own checks on the ECO layout all passed, each also seen to fail on its bad input (build/eco/checks/own_checks.log). The release run `make signoff-whole-eco SIGNOFF_FLAGS=--release SIGNOFF_RUN=release` (`signoff run signoff/sla_eco.toml --release`, 12:01 to 12:29 UTC, same build) then gave **SIGNOFF PASS** with 32 checks passed, `release: true`, nothing left out, and the record check holding all figures equal to the rows just written; at a release of over 10,000 cells the command leaves out the kit's extra DRC rules, which ran with 0 markers in the record run.

## Release 1.2

Release 1.2 is the layout of run 014, attempt 33 ([runs/014_release_1_2_layout.rst](runs/014_release_1_2_layout.rst)), made by this checkout's flow (build/flow/main, 5 threads). Its function is release 1.1's; the RTL adds clock gates for power (below), and tb/ equals the locked testbench. What changed:

![Placement of the release 1.2 layout by unit](doc/layout_1_2.png)

- Each unit is placed in a region of its own, from the data flow (specification, section Placement): ingress in the west column, the tag pipelines in their channels, the merge buffer in the center band, the scheduler at its east end, each core port and lock port in its band of the east column, the register interface under the north pins. Port registers lie at their pins (floorplan check: all met).
- The RTL gates the clock of 6,536 more registers that held their value by an enable (ingress bank slots, delivery queues, merge entries' message and flags; 880 gates, 2,392 in all). `make measure` on the first layout found them and estimated the saving; the change passes the locked testbench, coverage, mutants and equivalence, and took power from 261.4 to 226.9 mW.
- The clock gates' lanes are placed together, the tree builder aims at the clock slew target itself, and each SRAM clock pin is tapped up its branch for its 0.5 ns lead, by a buffer beside the pin that is checked again after the slew repair. The flow holds clock paths to the limit over sign-off's slow capacitance.
- `reg_clk` is delayed at its root to `clk`'s mean arrival. The shift constraints hold both resets inactive, and `scan_in[7]` is timed on `reg_clk`, the clock of its chain's head flop. Of release 1.1's 34 hold chains over 1 ns, none remains.
- The layout tool prices speed higher than its default, and a last repair runs on extracted parasitics of the routed layout (tools/README.rst).

The figures below are from the whole sign-off of this layout (`signoff run signoff/sla.toml --record`, signoff 1.6d, 2026-12-25 20:27 to 21:58 UTC, build/signoff/record12), `make measure` (build/measure/release_1_2_a33) and the own checks (build/checks/own_checks.log). Release 1.2's first layout, attempt 14, is in the run record.

| target | release 1.2 target | release 1.2 (attempt 33) | release 1.1 | check |
| --- | --- | --- | --- | --- |
| setup slack at slow, every mode, ports and `scan_in` included | at least +0.39 ns | **+0.173 ns, missed** (scheduler read select through the merge buffer's read port to a core port) | +0.012 ns | sign-off slack, goals |
| hold slack, every corner | at least 0 | +0.089 ns | +0.079 ns | sign-off slack |
| clock mean arrival at the registers, slow | at most 2.2 ns | **2.313 ns, missed** (2.190 ns with derates at 1) | 3.190 ns | sign-off clocks, goals; make check-clock-tree |
| clock skew at slow | at most 0.25 ns | **0.681 ns, missed** | 0.536 ns | sign-off clocks, goals |
| tree cells | fewer than 9,185 | 6,550 | 9,400 | make measure |
| slew at every tree pin, every corner | at most 150 ps | 121.8 ps (slow) | 125.9 ps | make check-clock-tree |
| repair and port cells, counted by cause | at most 16,000 | **27,566 with the 12,651 repair inverters, missed** (14,915 buffers and delay cells) | 24,085 (14,987 and 9,098) | make measure |
| hold repair only for real requirements | no chain for a check that is not one | **one chain over 1 ns remains** (2 cells, 1.38 ns at slow), asked for by the shift constraints' hold from `reg_clk` to `clk` at the request synchronizer's first stage, which sign-off's shift mode times though the flop then loads its scan input | 34 chains | make measure |
| power at the sign-off workload | at most 238 mW | 226.9 mW | 250.9 mW | sign-off power, goals |
| each unit in its region, port registers within 0.5 mm | yes, and fails on a bad placement | met (250 um legalisation tolerance); scan pins reported apart | not met | make check-floorplan, check-floorplan-fails |
| outline, ports, pins, pin order | release 1.1's | equal | | sign-off frozen |
| static IR drop | 3% | 0.22% (2.62 mV) | 0.12% | sign-off ir |
| DRC, LVS | clean | DRC with the kit's extra rules clean, LVS clean; router DRC 0 | clean | sign-off drc, lvs |
| off-list cells | 0 | 0 | 0 | make check-audit, sign-off |
| function, coverage, mutants | as release 1.1 | bench 16 of 16, gate-level runs 24 of 24, coverage and mutants pass | same | sign-off bench, gatesim, coverage, mutants |
| equivalence | proved | synthesized and routed netlists equal to the RTL | same | sign-off equiv, rtl, make equivalence |
| hand-off views | equal to the rebuilt ones | views/1.2 equal | | sign-off rebuilt |

**Release 1.2 is not signed off.** The whole sign-off of attempt 33 with `--record` ended `SIGNOFF OPEN sla (not signed off): 30 passed; open: goals; not applicable: levels, faults, record` (90 min 32 s; DRC with the kit's extra rules passed in 5,422 s), with the three missed goals in signoff/pending; the run read the pending list as committed before it, whose setup row named an earlier layout's worst paths (the row now names attempt 33's). No `--release` run and no clean-checkout `make signoff` were made, because the goals are open. The own checks (`make own-checks-log`, 7 min 33 s, build/checks/own_checks.log) exit 0, each also seen to fail on its bad input; their first run beside the sign-off failed only in the worst-path report, which required a timed reset path in shift, where the constraints hold both resets inactive; the report now searches that class there without requiring it. CI on clean clones of commits 9efbe3c and a5eca85 passed in 18 min 44 s and 15 min 52 s, each rebuilding the layout with a byte-equal DEF.

`make release-1.1` rebuilt release 1.1 from its commit in a fresh clone with only the tool locations in its environment (`git clone`, then `make release-1.1`, 2026-12-25 14:01 to 16:00 UTC, 118 min 52 s): its flow, ECO, views, own checks (exit 0) and whole sign-off gave **SIGNOFF PASS** (31 passed; N/A: lock, which has no locked copy beside the export, levels and faults), with its ECO DEF byte-equal to run 013's. That is the clean-checkout `make signoff` of release 1.1. `make release-1.0` exports and signs off release 1.0 the same way; it was not run in this round.

## Release 1.1

Release 1.1 changes the merge buffer's free-entry rule by a functional ECO on release 1.0's routed database, as a chip team takes a fix after hand-off. Release 1.0 let a decision go ahead only with two entries free beyond its own, so entry 39 was never allocated (mutant 12 of run 011). Release 1.1 counts the entries free at the start of the decision's clock less the other bank's entry write in that clock, and goes ahead with one left. The derivation is in the specification (section Free entries and the burst) and the rule at the ports in the interface (section Busy lines and retries).

![The ECO area: the six added cells and the wires of the nets they touch](doc/eco.png)

- The RTL and testbench changes are patches in eco/ (`eco/rtl.patch`, `eco/tb.patch`) that make applies to a copy under build/eco. `eco/design.json` describes the patched copy, and release 1.0's rtl/, tb/, constraints and flow scripts are unchanged, so make still rebuilds release 1.0's database. Rebuilt after a change of the tool rules, its DEF and netlist were byte-equal to those of run 010, and its GDS differed only in record dates (run 013).
- The patched RTL is synthesized by release 1.0's script. The equivalence check of release 1.0's final netlist against it fails and names the differing points and suspect cells. `eco/patch_logic.py` compares the two netlists, finds the net to rectify (release 1.0's `free_count` < 3 comparison, shared by both tag pipelines), copies the new comparison's fan-in cone from the new netlist, sweeps the dead gates and writes the patched netlist, which is proved equal to the patched RTL before any layout work.
- `eco/layout.tcl` applies the patch to release 1.0's routed database: fill removed, the three cells removed, six cells added at the centre of their pins and legalised with every start cell locked, the touched nets rerouted by incremental global and detailed routing, antennas checked (none), and fill placed again. No repair was needed. The flow's final report and GDS merge finish the ECO as a variant of its own. The clock tree and scan chains are untouched, since the change adds no register.
- `signoff/sla_eco.toml` is the ECO's own configuration. It includes the same locked limits, holds ports, pins, pin order, outline, placement and clock tree frozen against release 1.0's final DEF with only the three removed cells excepted, and sets goals on `bench_burst_without_retry` (at least 40) and `cells_added` (at most 6). Its pending rows would be keyed `sla_eco:`; there are none.
- The own checks run on the ECO layout with `make own-checks-log-eco`.

## Release 1.0

Release 1.0 is commit 868ac8f with the layout of run 010. `signoff run signoff/sla.toml --release` passed on it with nothing open (runs/012_release.rst: setup +0.012 ns, hold +0.079 ns, IR 0.12% at 250.9 mW, coverage 99.7% and 99.3%, mutants 93.3% and 100% control). At a release of over 10,000 cells the command leaves out the kit's extra DRC rules; on this same layout they ran in run 010 with 0 markers. Its committed LEF and timing models are in views/ and `make views-1.0` writes them again; `make signoff-1.0` rebuilds and signs off release 1.0 alone. A first release run on commit f275a90, the same build with the earlier testbench, also passed (31 checks, 2026-12-25 02:46 to 03:09 UTC); the testbench cases of run 011 came after it, so it is superseded.

## Sign-off notes

- The latency goal now names `bench_idle_latency_cycles`, the figure that the idle-latency run prints (`FIGURE idle_latency_cycles`). The old name, `bench_max_idle_latency_cycles`, is no fault of the command: sign-off derives `bench_min_` and `bench_max_` figures over the testbench runs that print a figure, and the earlier goal compared that derived maximum (7 against at most 8 in run 007). The testbench also fails any run in which a core waits more than 8 clocks from accept to first beat.
- The outline is a goal now (`die_area_um2` between 7,162,000 and 7,162,700 um2), and the floorplan takes the frozen die and core as coordinates.
- The `cells` value of the locked limits (220,000) is a ceiling for the size check, twice the plan's estimate of about 110,000, because synthesis settings alone move the count by half. The measured size is 88,830 logic cells at `MERGE_ENTRIES` = 40, as the specification now gives it.
- Sign-off's design check allows at most 12 testbench runs, so release 1.1's two new cases run inside existing runs: the burst case at the end of `retry_order` (it prints `FIGURE burst_without_retry`) and the bank-window case at the end of `review_cases`.
- runs/signoff.csv holds rows of both configurations: `sla` (release 1.0, run 010) and `sla_eco` (release 1.1, run 013).
- The record check compares the main figures with runs/signoff.csv. The layout changed on purpose in run 009 (clock slew repair, port cells at their pins), which moved setup slack from +0.240 to +0.012 ns, more than 2% of the period, so run 010 was made with `--record` and wrote the new runs/signoff.csv (the record of run 010 compares the old and new rows). The release run's record check held every figure equal to it.

## Using the repository

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 kit, OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with NumPy and the team's own synthesis, layout, simulation and equivalence tools. Which tool runs each step, and their versions, are in [tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), synthesis and its equivalence, the flow at full size to GDS, flow check, early sign-off, floorplan check and its bad input, cell audit and the equivalence of the routed netlist |
| `make sim` | the twelve testbench runs |
| `make synth`, `make flow` | synthesis, and the flow to GDS with the equivalence of the final netlist |
| `make views` | hand-off views of this checkout's layout in build/views (below) |
| `make pictures` | the three layout pictures in build/pictures |
| `make own-checks`, `make own-checks-log` | the project's own checks of the final layout, each with its bad-input run |
| `make measure` | buffers by step and cause, hold chains and their checks, power by group, clock insertion and skew per corner, utilization and wire length of a layout (build/measure/current); `make measure-fault` sees it fail on bad inputs |
| `make worst-paths` | the worst paths by class at slow (setup) and fast (hold), in both modes |
| `make signoff` | everything from a clean checkout: the flow, views and pictures, then the own checks beside the whole sign-off of `signoff/sla.toml` |
| `make release-1.0`, `make release-1.1` | export the release's commit into build/releases/NAME and run its own `make signoff` there |
| `make eco-synth`, `make eco-patch`, `make eco-layout`, `make eco-flow` | the ECO stages, for patches in eco/patches (none now) |
| `make model` | the two protocol models (outside CI) |

CI leaves out the whole sign-off, the own checks other than the flow check, floorplan check and audit, the views and the release exports. On a clean clone of commit 204a62f with an empty HOME, `.ci/run` passed in 16 min 55 s (and on a30745e in 20 min 20 s), and its final DEF was byte-equal to this build's; the commits after it change the README only.

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their inputs changes.

The own checks are the cell audit of the final and hand-off netlists and GDS (`check-audit`, `check-audit-views`), the flow check, the floorplan and scan-chain check, the scan shift simulation, the four-state reset run, the TopMetal2 check, the clock-tree slew check at every pin of both trees at three corners in both modes (`check-clock-tree`), the comparison of each timing model with the flat block (`check-liberty-views`, 10 ps) and the LEF pin check (`check-lef-pins`). Each has a target that sees it fail on a bad input.

## Hand-off views

`make views` writes the views of this checkout's layout (release 1.2) into build/views, with one timing session per corner. Release 1.0's and 1.1's views are rebuilt by `make release-1.0` and `make release-1.1`.

| view | file |
| --- | --- |
| GDS, with the ten SRAM layouts merged in by the flow | sla.gds |
| LEF: signal pins on Metal2 (north) and Metal3 (west, east), VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1, nothing on TopMetal2 | sla.lef |
| timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each written with only its corner loaded and without a port driving cell | sla_CORNER.lib |
| final netlist with scan | sla.v |
| parasitics per corner, maximum RC at slow and minimum at fast | sla_CORNER.spef |
| constraints for func and shift | sla_func.sdc, sla_shift.sdc |
| pin order | sla_pins.txt |

The LEF and the three timing models are also committed in [views/](views/README.rst): views/1.0, views/1.1 and views/1.2, and each release's `rebuilt` check holds its own equal to the rebuilt ones. Release 1.1's LEF and pin order equal release 1.0's; release 1.2's LEF has the same pins and obstructions, and only the antenna figures of its pins differ. [doc/integration.rst](doc/integration.rst) gives what chip integration needs: outline, pins, supply straps and feed points, clock insertion delay and skew per corner, resets, test mode and the eight chains, port budgets, what the block leaves to the chip and the cell-list set-up.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with pipeline, latency, floorplan and placement regions, clock tree, repair, power grid and the derivation of the main sizes and the outline.
- [doc/interface.rst](doc/interface.rst): ports, command and message formats, state transitions, retries, registers and resets.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them, the review of release 1.2's layout plan among them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with what changed in releases 1.1 and 1.2.
- [doc/models.rst](doc/models.rst): the protocol models.
- [runs/](runs/README.rst): the runs table and records; 014 the release 1.2 layout with its measurement and attempts, 013 the release 1.1 ECO, 008 lists the worst paths by class and the margin that each class keeps, 009 the closure of clock slew and port timing.

## Closed and open

Closed in this round: release 1.1's patches folded into rtl/ and tb/, which equal the locked testbench; releases 1.0 and 1.1 rebuilt from their commits (`make release-1.0`, `make release-1.1`), and release 1.1's clean-checkout sign-off run once whole (SIGNOFF PASS); the measurement of a layout by step, cause and group (`make measure`) and of release 1.1; the plan of release 1.2's layout and its separate review (13 findings); release 1.2's layout with regions by the data flow, lanes placed together, SRAM clock taps, port registers at their pins, and a floorplan check that holds them; release 1.2's power target (226.9 mW against 238, with clock gates in the RTL that the measurement found the cause for) and its clock-tree slew target (121.8 ps at slow); release 1.2's whole sign-off with the kit's extra DRC rules (30 passed, goals open). Closed before: release 1.1, release 1.0, the tests for mutants 12, 90 and 99, the fixed outline, the clock-path limit and its check at every tree pin, the timing models within 10 ps of the block, the committed hand-off views, the pictures and the clean-checkout sign-off of run 010.

Open:

- Release 1.2 is not signed off. Its missed targets stand in signoff/pending with their figures (run 014 gives the attempts, at least three for each): setup slack +0.173 ns against 0.39 (the scheduler's read select through the merge buffer's 40-entry read port to the core ports, and tag-pipeline and ingress paths across the die to the core ports); mean clock arrival 2.313 ns against 2.2 (the clock pin sits in the north-east corner, 4.9 mm from the farthest register; 2.190 ns without the derate); skew 0.681 ns against 0.25 (the builder's 0.14 ns becomes 0.65 ns after routing); repair and port cells 27,566 against 16,000 when the 12,651 repair inverters are counted as release 1.1's were (14,915 buffers and delay cells alone); one hold chain over 1 ns that the shift constraints ask for at the register request's synchronizer.
- Release 1.2 is worse than release 1.1 in skew (0.681 against 0.536 ns), port skew (0.414 against 0.248 ns, limit 0.5), repair cells and wire length (15.19 against 11.48 m), and better in setup margin, clock arrival, tree cells, power (226.9 against 250.9 mW) and hold repair.
- Release 1.2's scan chain ends: some lie over 500 um from their pins, which the floorplan check reports but does not judge; a stitch that met the 0.5 mm rule gave a layout that missed setup (run 014, attempt 12).
- Merge-buffer gates can lie up to 250 um outside their region after legalisation, which the floorplan check allows.
- On release 1.2's layout no `--release` run and no clean-checkout `make signoff` were made, because its targets are missed; `make release-1.0` was not run in this round.
- The SRAM clock taps are chosen on placement estimates: after the tree the macros' leads at slow range from 0.23 to 0.58 ns around the planned 0.5 ns (the flow's log of attempt 33), and the routed layout keeps 0.372 ns on average (`make check-clock-tree`); the read paths of the macros with the smallest lead are among the worst.
- The layouts of attempts 8 to 12 held cells of the smallest drives put in by the routed repair; CI's audit caught it, and attempt 14 has none. No sign-off check looks at the cell list.
- The ECO stages in eco/ have no patch to run on and are outside CI.
- The flow's final timing reads more setup slack than sign-off's extraction (0.15 ns on attempt 33, up to 0.3 ns on others of run 014), since the flow's extraction takes nominal capacitance and sign-off's slow corner 1.12 times it.
- The DRC run notes that density was not checked (metal fill is left to the chip), and the SRAMs are black boxes in DRC and LVS (the kit's views).
- The sign-off's rtl check is not a full proof: about 2,900 compare points at SRAM data pins rest on 20,000 random cycles. The equivalence proofs in tools/ cover them, with x in the RTL taken as don't-care (tools/README.rst gives what that leaves unproved).
- Mutant survivor 18 stays (runs/011_mutant_tests.rst): a macro read during a write is replaced before any stage uses it.
- The release 1.1 rule counts a pending write that will merge as taking an entry, so a snoop can be retried with one entry free when the other bank's write merges (the interface states it). The exact count would put a 40-entry compare into the retry path.
- The release 1.1 change had no separate review by reviewers outside its work (doc/design_review.rst, case 7). The pipeline model runs at 2 entries only (3 took 352 s, over the 5-minute limit), and neither model reaches a merge into an entry with a later message behind it under the new rule (doc/models.rst).
- The burst case's check that entry 39 is released in the right clock around an unlock relies on a fixed clock offset that an RTL timing change could move.
- Release 1.1, the current release, keeps its thin setup margin (+0.012 ns at the slow corner, `scan_in[7]`) and its deep tree (sign-off clock latency 3.190 ns, skew 0.536 ns).
- The slow timing model's largest difference from the block (10.0 ps, `scan_out[4]`) sits on the view check's 10 ps bound, in both releases.
- The timing models do not represent the `rst_n` and `scan_in[7]` paths, which are timed under a maximum delay that ignores clock latency; the chip must constrain them from the block's own constraints (doc/integration.rst). In release 1.2 `scan_in[7]` is timed on `reg_clk` and only `rst_n` remains so.

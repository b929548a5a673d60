# SLA: L2 snoop and lock agent

The SLA sits between the coherent bus and the four cores of a quad-core avionics processor. It keeps the tags of the shared 256 KB L2 in two banks of ten 512x64 SRAMs, answers one bus snoop per clock, forwards a snoop only to the cores that hold the line, and turns a bus write to a line that is locked and shared into a byte-merged line update, so locked lines stay resident in every sharer. The block is hardened in IHP SG13G2 at 128 MHz as one flat level, from an approved subset of the kit's cells.

Release 1.2 (commit a55e3ad) is the current release and is signed off: its `--release` run and its clean-checkout `make signoff` (`make release-1.2`) both end SIGNOFF PASS ([run 016](runs/016_release_1_2.rst)). It lays release 1.1's function out again with release 1.1's outline, pins and pin order, for setup margin, a shallower clock tree and less power; it misses the repair-cell target. Release 1.1 (commit 0622b46), an ECO on release 1.0's layout, is the one before; `make release-1.1` rebuilds it.

![Placement of release 1.2 by unit](doc/layout_1_2.png)

Placement of release 1.2 by unit, routing hidden (run 015, attempt g; redrawn byte-equal in run 016). The legend counts cells as `make measure` does. Bank 0's SRAMs lie in the north and bank 1's in the south, each bank's tag pipeline beside its SRAM row. The merge buffer fills the centre, ingress the west column, the scheduler and register interface the east, and the core and lock ports the east edge.

## Targets and results

Release 1.2's figures: run 016's `signoff run signoff/sla.toml --release` (release; run 015's `--record` figures) and own checks, and run 015's `make measure` (measure) on the same layout.

| target | specification | release 1.2 | run |
| --- | --- | --- | --- |
| core clock, slow_1p08V_125C | 7.8125 ns, setup margin 0.39 ns | setup +0.442 ns, hold +0.117 ns (fast), func and shift at three corners | 016 release |
| register-port clock | 20 ns, asynchronous | met | 016 release |
| scan shift | 25 MHz, eight chains | 8 chains, shift simulation passes | 016 own checks |
| port budgets, port skew | 3.1 / 3.5 / 4.3 / 3.9 / 8 ns | met, port skew 0.086 ns | 016 release |
| clock insertion, skew | 2.2 ns, 0.25 ns | 2.123 ns, 0.152 ns | 016 release |
| clock-pin slew | 150 ps | 69.5 ps at register clock pins (typical); tree pins at most 142.8 ps (slow) | 016 release, own checks |
| tree cells | fewer than 9,185 | 6,698 | 015 measure |
| repair and port cells | 16,000 | **28,161, missed** | 015 measure |
| hold chains over 1 ns | only where needed | **8**, 2 needed in shift | 015 measure |
| power at the workload | 238 mW | 227.0 mW, static drop 0.18% | 016 release |
| snoops per clock, updates per 4 clocks | 1.0, 1.0 | 1.000, 1.000 | 016 release |
| idle latency, burst without retry | at most 8 clocks, 40 | 7, 40 | 016 release |
| outline | 7,162,000 to 7,162,700 um2 | 7,162,322 um2, release 1.1's pins | 016 release |
| off-list cells, equivalence | 0, proved | 0 in netlists and GDS; proved | 016 own checks, release |
| size, utilization | 220,000 cells; 61% | 84,497 logic cells; 63.7% | 016 release |
| coverage, mutants | 90%; 85% and 70% | 99.7% / 99.3%; 96.7% / 100% | 016 release |
| timing models | within 10 ps | 7.7 / 3.1 / 2.7 ps (slow / typ / fast) | 016 own checks |
| hand-off views, DRC, LVS | equal, clean | views/1.2 equal, 0 DRC markers, LVS clean | 016 release |
| flow against sign-off | within 30 ps | within 17.9 ps (100 worst func endpoints) | 015 |

**SIGNOFF PASS**: the release run passed 32 checks (`release: true`), and `make release-1.2` rebuilt the commit and passed again. signoff/pending holds only the project's rows for repair cells and hold chains, which sign-off does not judge. Releases 1.1 and 1.0: [doc/releases.rst](doc/releases.rst).

## Closed and open

Closed: releases 1.0, 1.1 and 1.2 signed off, each rebuilt from its commit by `make release-NAME` (1.1 and 1.2 run once whole, SIGNOFF PASS); release 1.2's setup, clock insertion, skew, power and tree-slew targets; its timing models within 10 ps at all three corners, with input arcs that start at the first cell.

Open, in full in [doc/releases.rst](doc/releases.rst):

- Release 1.2: 28,161 repair and port cells against 16,000 (16,662 buffers and delay cells, 11,499 repair inverters); three attempts at measured causes failed; the next cause is the synthesized netlist (setup -1.19 ns at global route without rebuilt logic, run 015).
- Release 1.2: 8 hold chains over 1 ns on the register interface, 2 of them needed by the shift constraints' hold from `reg_clk` to `clk`.
- Release 1.2: 15.37 m of wire against 11.48 m in release 1.1; the region changes that the wire measurement asks for were not made.
- Release 1.2: `scan_in[0]` to `scan_in[3]` reach hold delay cells over long wires (up to 0.095 pF at the pin), and some scan chain ends lie over 500 um from their pins. In shift the flow reads up to 141 ps less slack than sign-off, and its one extraction times the fast corner at 1.12 times the capacitance (hold met by +0.117 ns).
- All releases: the timing models leave out the `rst_n` path (release 1.2's slow model overstates its setup by 1.53 ns), which the chip constrains from the block's SDC; mutant survivor 18 (96.7% caught). Releases 1.1 and 1.2: the retry rule had no separate review. Not checked: metal density (left to the chip) and the SRAMs' insides (black boxes). Sign-off's rtl check rests on random cycles at about 2,700 SRAM data points, which the proofs in tools/ cover with x as don't-care. At `--release` sign-off skips the kit's extra DRC rules on a block this size; run 015's record run and `make release-1.2` passed them.
- Release 1.0: `make release-1.0` was not run in release 1.2's rounds. All releases: the ECO stages in eco/ have no patch and are outside CI.

## Using the repository

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 kit, OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with NumPy and the team's own synthesis, layout, simulation and equivalence tools. Which tool runs each step, and their versions, are in [tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command that `.ci/run` calls: function checks (lock, design, bench, coverage, mutants), synthesis and its equivalence, the flow to GDS, flow check, early sign-off, floorplan check with its bad input, cell audit, equivalence of the routed netlist |
| `make sim` | the twelve testbench runs |
| `make synth`, `make flow` | synthesis, and the flow to GDS with the equivalence of the final netlist |
| `make views` | hand-off views of this checkout's layout in build/views |
| `make pictures` | the three layout pictures in build/pictures |
| `make own-checks`, `make own-checks-log` | the project's own checks of the final layout, each with its bad-input run |
| `make measure` | buffers by step and cause, hold chains, power by group, clock insertion and skew per corner, utilization and wire length (build/measure/current); `make measure-fault` sees it fail on bad inputs |
| `make measure-correlation`, `measure-skew`, `measure-wire` | the flow's slack against sign-off's, clock arrivals by stage, wire by unit pair; each has a `-fault` target |
| `make worst-paths` | the worst paths by class at slow (setup) and fast (hold), in both modes |
| `make signoff` | everything from a clean checkout: the flow, views and pictures, then the own checks beside the whole sign-off of `signoff/sla.toml` |
| `make release-1.0`, `release-1.1`, `release-1.2` | export the release's commit into build/releases/NAME and run its own `make signoff` there |
| `make eco-synth`, `make eco-patch`, `make eco-layout`, `make eco-flow` | the ECO stages, for patches in eco/patches (none now) |
| `make model` | the two protocol models (outside CI) |

CI leaves out the whole sign-off, the own checks other than the flow check, floorplan check and audit, the views and the release exports. Stages are redone when the content of their inputs changes.

The own checks are the cell audit of the final and hand-off netlists and GDS (`check-audit`, `check-audit-views`), the flow check, the floorplan and scan-chain check, the scan shift simulation, the four-state reset run, the TopMetal2 check, the clock-tree slew check at every pin of both trees at three corners in both modes (`check-clock-tree`), the comparison of each timing model with the flat block (`check-liberty-views`, 10 ps) and the LEF pin check (`check-lef-pins`). Each has a target that sees it fail on a bad input.

`make views` writes GDS (SRAMs merged), LEF, a timing model and SPEF per corner, the final netlist, SDC for func and shift, and the pin order. The LEF and timing models of each release are committed in [views/](views/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with pipeline, latency, floorplan and placement regions, clock tree, repair, power grid and the derivation of the main sizes and the outline.
- [doc/interface.rst](doc/interface.rst): ports, command and message formats, state transitions, retries, registers and resets.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with what changed in releases 1.1 and 1.2.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them, the review of release 1.2's layout plan among them.
- [doc/models.rst](doc/models.rst): the protocol models.
- [doc/releases.rst](doc/releases.rst): releases 1.2, 1.1 and 1.0, their figures, sign-off notes and open items.
- [runs/README.rst](runs/README.rst): the runs table and records. Run 016 is release 1.2's release, 015 its closure (correlation, skew growth and wire measurements, attempts a to i), run 014 its first layout, 013 the release 1.1 ECO, 008 the worst paths by class and the margin that each class keeps, 009 the closure of clock slew and port timing.

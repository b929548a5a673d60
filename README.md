# SLA: L2 snoop and lock agent

The SLA sits between the coherent bus and the four cores of a quad-core avionics processor. It keeps the tags of the shared 256 KB L2 in two banks of ten 512x64 SRAMs, answers one bus snoop per clock, forwards a snoop only to the cores that hold the line, and turns a bus write to a line that is locked and shared into a byte-merged line update, so locked lines stay resident in every sharer. The block is hardened in IHP SG13G2 at 128 MHz as one flat level, from an approved subset of the kit's cells.

![Placement of the routed SLA by unit](doc/layout.png)

The picture shows the placement of the final layout by unit, with routing hidden. Bank 0's five SRAMs are in the north and bank 1's in the south, and each bank's tag pipeline lies in the channel between its two rows. The merge buffer fills the centre band and the west column, ingress sits in the south-west, and the scheduler and register interface in the north-east. The routed view and a map of routed wire against track capacity are [doc/layout_routed.png](doc/layout_routed.png) and [doc/congestion.png](doc/congestion.png). `make pictures` draws all three from the final DEF (scripts/pictures.py).

## Targets and results

All figures come from the release run of commit 868ac8f (record [runs/012_release.rst](runs/012_release.rst)): `make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=release` as one command (2026-12-25, 03:30 to 04:02 UTC), in the clean checkout whose build a fresh clone of commit 30b647e had made from an empty folder in run 010 ([runs/010_clean_signoff.rst](runs/010_clean_signoff.rst)). Between the two commits only the testbench, documents and records changed. Every stage was found up to date by the content of its inputs, the views were written again and equal the committed ones, and the own checks and the whole sign-off (`signoff run signoff/sla.toml --release`, signoff 1.6d) ran on that build into build/signoff/release.

| target | specification | measured | check |
| --- | --- | --- | --- |
| core clock at slow_1p08V_125C | 7.8125 ns | setup slack +0.012 ns; hold slack +0.079 ns (worst, fast corner); func and shift at slow, typical and fast | sign-off slack |
| register-port clock | 20 ns, asynchronous | met in the same run | sign-off slack |
| scan shift | 25 MHz, eight chains | 8 chains, 23,253 shift stages and one lockup flop at the chain 7 junction; shift simulation passes | make check-scan, make check-floorplan |
| port budgets and port skew | 3.1 / 3.5 / 4.3 / 3.9 / 8 ns | met; port skew 0.248 ns | sign-off sdc, constrained, slack |
| clock-pin slew | 150 ps | 67.1 ps at register clock pins (typical); every tree pin at most 125.9 ps at slow, 81.6 ps at typical, 56.2 ps at fast | sign-off clocks, make check-clock-tree |
| clock insertion and skew | none given | 3.190 ns latency, 0.536 ns skew (sign-off figures) | sign-off clocks |
| snoops per clock | 1.0 | 1.000 | sign-off bench, goals |
| update lines per 4 clocks per core | 1.0 | 1.000 | sign-off bench, goals |
| idle latency, accept to first beat | at most 8 clocks | 7 | sign-off bench, goals; the testbench fails over 8 |
| outline | die 7,162,000 to 7,162,700 um2 | 7,162,322 um2 (3371.52 x 2124.36 um) | sign-off goals, make check-floorplan |
| static IR drop per rail | 3% | 0.12% (1.45 mV) worst rail at 250.9 mW of workload power | sign-off ir, power |
| off-list cells | 0 | 0 in the synthesized, final and hand-off netlists and GDS | make check-audit, check-audit-views |
| equivalence | proved | synthesized and routed netlists equal to the RTL | make equivalence (synth and final); sign-off equiv |
| size | ceiling 220,000 cells | 88,830 logic cells at MERGE_ENTRIES = 40, 105,669 as the size check counts | sign-off size |
| utilization | 61% at the frozen outline | 64.4% after the tree and repair | sign-off placement |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.7% and 99.3%; 93.3% and 100% control | sign-off coverage, mutants |
| timing models | within 10 ps of the block | 10.0 / 4.0 / 2.3 ps at slow / typical / fast | make check-liberty-views |
| hand-off views | equal to the rebuilt ones | LEF and three timing models equal | sign-off rebuilt, make check-lef-pins |
| DRC, LVS | clean | DRC 0 markers (main rules in this run, the extra rules too in run 010 on the same layout), LVS clean (SRAMs as the kit's black boxes) | sign-off drc, lvs |

**The block is signed off and released: SIGNOFF PASS** at `--release` in build/signoff/release of that run (31 checks passed in func and shift at slow, typical and fast, record included; N/A: frozen, levels, faults), with signoff/pending empty and no check left out. The project's own checks ran beside it in the same command and all passed, each also seen to fail on its bad input (build/checks/own_checks.log of that run). CI (`.ci/run` with an empty HOME) passed on a clean clone of commit 6d89010 in 17 min 11 s.

## Release 1.0

Release 1.0 is commit 868ac8f with the layout of run 010. `signoff run signoff/sla.toml --release` passed on it with nothing open, as above. At a release of over 10,000 cells the command leaves out the kit's extra DRC rules; on this same layout they ran in run 010 with 0 markers. The hand-off views are those of `make views` in that build (listed below), and the committed LEF and timing models equal them. A first release run on commit f275a90, the same build with the earlier testbench, also passed (31 checks, 2026-12-25 02:46 to 03:09 UTC); the testbench cases of run 011 came after it, so it is superseded.

## Sign-off notes

- The latency goal now names `bench_idle_latency_cycles`, the figure that the idle-latency run prints (`FIGURE idle_latency_cycles`). The old name, `bench_max_idle_latency_cycles`, is no fault of the command: sign-off derives `bench_min_` and `bench_max_` figures over the testbench runs that print a figure, and the earlier goal compared that derived maximum (7 against at most 8 in run 007). The testbench also fails any run in which a core waits more than 8 clocks from accept to first beat.
- The outline is a goal now (`die_area_um2` between 7,162,000 and 7,162,700 um2), and the floorplan takes the frozen die and core as coordinates.
- The `cells` value of the locked limits (220,000) is a ceiling for the size check, twice the plan's estimate of about 110,000, because synthesis settings alone move the count by half. The measured size is 88,830 logic cells at `MERGE_ENTRIES` = 40, as the specification now gives it.
- The record check compares the main figures with runs/signoff.csv. The layout changed on purpose in run 009 (clock slew repair, port cells at their pins), which moved setup slack from +0.240 to +0.012 ns, more than 2% of the period, so run 010 was made with `--record` and wrote the new runs/signoff.csv (the record of run 010 compares the old and new rows). The release run's record check held every figure equal to it.

## Using the repository

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 kit, OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with NumPy and the team's own synthesis, layout, simulation and equivalence tools. Which tool runs each step, and their versions, are in [tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks of the sign-off command (bench, coverage, mutants), synthesis and equivalence, the flow at full size to GDS, the flow check, the early sign-off, the floorplan check, the cell audit and equivalence of the routed netlist |
| `make sim` | the twelve testbench runs |
| `make synth`, `make flow` | synthesis, and the flow to GDS with equivalence of the final netlist |
| `make views` | hand-off views in build/views (below) |
| `make pictures` | the three layout pictures in build/pictures |
| `make own-checks` | the project's own checks of the final layout, each with its bad-input run |
| `make worst-paths` | the worst paths by class at slow (setup) and fast (hold), in both modes |
| `make signoff` | everything from a clean checkout: flow, views, pictures, then the own checks beside the whole sign-off |
| `make model` | the two protocol models (outside CI) |

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their inputs changes.

The own checks are the cell audit of the final and hand-off netlists and GDS (`check-audit`, `check-audit-views`), the flow check, the floorplan and scan-chain check, the scan shift simulation, the four-state reset run, the TopMetal2 check, the clock-tree slew check at every pin of both trees at three corners in both modes (`check-clock-tree`), the comparison of each timing model with the flat block (`check-liberty-views`, 10 ps) and the LEF pin check (`check-lef-pins`). Each has a target that sees it fail on a bad input.

## Hand-off views

`make views` writes into build/views, from the final layout, with one timing session per corner:

| view | file |
| --- | --- |
| GDS, with the ten SRAM layouts merged in by the flow | sla.gds |
| LEF: signal pins on Metal2 (north) and Metal3 (west, east), VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1, nothing on TopMetal2 | sla.lef |
| timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each written with only its corner loaded and without a port driving cell | sla_CORNER.lib |
| final netlist with scan | sla.v |
| parasitics per corner, maximum RC at slow and minimum at fast | sla_CORNER.spef |
| constraints for func and shift | sla_func.sdc, sla_shift.sdc |
| pin order | sla_pins.txt |

The LEF and the three timing models are also committed in [views/](views/README.rst), and sign-off's `rebuilt` check holds them equal to the rebuilt ones. [doc/integration.rst](doc/integration.rst) gives what chip integration needs: outline, pins, supply straps and feed points, clock insertion delay and skew per corner, resets, test mode and the eight chains, port budgets, what the block leaves to the chip and the cell-list set-up.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with pipeline, latency, floorplan, clocking, power grid and the derivation of the main sizes and the outline.
- [doc/interface.rst](doc/interface.rst): ports, command and message formats, state transitions, retries, registers and resets.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/models.rst](doc/models.rst): the protocol models.
- [runs/](runs/README.rst): the runs table and records; 008 lists the worst paths by class and the margin that each class keeps, 009 the closure of clock slew and port timing.

## Closed and open

Closed in this round: release 1.0, tests that catch mutants 90 and 99 (run 011), the fixed outline, the clock-path limit in the constraints and its check at every tree pin, the timing models within 10 ps of the block, the hand-off views committed and held by sign-off, the pictures, the specification's size and outline, and the clean-checkout sign-off above. The lockup stage of the chain 7 junction is built (run 006) and no document lists it as open.

Open:

- The DRC run notes that density was not checked (metal fill is left to the chip), and the SRAMs are black boxes in DRC and LVS (the kit's views).
- The sign-off's rtl check is not a full proof: about 2,900 compare points at SRAM data pins rest on 20,000 random cycles. The equivalence proof in tools/ covers them, with x in the RTL taken as don't-care (tools/README.rst gives what that leaves unproved).
- Mutant survivors 12 and 18 stay (runs/011_mutant_tests.rst). Entry 39 of the merge buffer can never be allocated under the two-entry reserve, so its cells serve no function (mutant 12), and a macro read during a write is replaced before any stage uses it (mutant 18). Mutants 90 and 99 now have tests that catch them.
- Setup margin is thin (+0.012 ns at the slow corner). The clock slew repair added about 0.45 ns of insertion delay (sign-off clock latency 3.190 ns, skew 0.536 ns), and the `scan_in[7]` and core-port paths now bind (runs 008 and 009).
- The slow timing model's largest difference from the block (10.0 ps, `scan_out[4]`) sits on the view check's 10 ps bound.
- The timing models do not represent the `rst_n` and `scan_in[7]` paths, which are timed under a maximum delay that ignores clock latency; the chip must constrain them from the block's own constraints (doc/integration.rst).

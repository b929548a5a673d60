# SLA: L2 snoop and lock agent

The SLA sits between the coherent bus and the four cores of a quad-core avionics processor. It keeps the tags of the shared 256 KB L2 in two banks of ten 512x64 SRAMs, answers one bus snoop per clock, forwards a snoop only to the cores that hold the line, and turns a bus write to a line that is locked and shared into a byte-merged line update, so locked lines stay resident in every sharer. The block is hardened in IHP SG13G2 at 128 MHz as one flat level, from an approved subset of the kit's cells.

![Routed SLA, build/flow/main](doc/layout.png)

The picture shows the routed block (build/flow/main): bank 0's five SRAMs in the north, bank 1's in the south, each bank's tag pipeline in the channel between its two rows, and the 256-bit streams running west to east through the centre band.

## Targets and results

Figures come from the runs named in the last column (build folders of the commit that carries this README; runs/ keeps the records).

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at slow_1p08V_125C | 7.8125 ns | setup slack +0.240 ns, hold slack +0.079 ns (all modes and corners) | build/signoff/main1 (signoff run --only timing,layout,decks,logic on build/flow/main) |
| register-port clock | 20 ns, asynchronous | met in the same run | build/signoff/main1 (signoff run --only timing,layout,decks,logic on build/flow/main) |
| scan shift | 25 MHz, eight chains | 8 chains of 2,906 or 2,907 flops, shift simulation passes | make check-floorplan, make check-scan |
| port budgets | 3.1 / 3.5 / 4.3 / 3.9 / 8 ns | sdc and constrained pass | build/signoff/main1 (signoff run --only timing,layout,decks,logic on build/flow/main) |
| snoops per clock | 1.0 | 1.000 | make sim, +test=workload |
| update lines per 4 clocks per core | 1.0 | 1.000 | make sim, +test=workload |
| idle latency, accept to first beat | at most 8 clocks | 7 | make sim, +test=idle_latency |
| static IR drop per rail | 3% | not yet measured (power did not run in that sign-off) | build/signoff/main1 (signoff run --only timing,layout,decks,logic on build/flow/main) |
| off-list cells | 0 | 0 in the synthesized netlist; 545 in the layout of build/flow/main, added by repair (pending, cause not yet found) | make check-audit |
| size | about 110,000 cells | 88,840 logic cells at MERGE_ENTRIES = 40, 105,679 with ties and buffers | make synth |
| utilization at start | 61% | 61.0% (core 3327.36 x 2079.00 um) | build/flow/main floorplan |
| DRC, LVS | clean | DRC 0 markers, LVS clean (SRAMs as the kit's black boxes) | build/signoff/main1 (signoff run --only timing,layout,decks,logic on build/flow/main) |

**The block is not signed off.** No whole sign-off run has given SIGNOFF PASS yet. The last layout sign-off (build/signoff/main1) passed timing in both modes at all three corners, clocks (clock-pin slew 71.9 ps at typical, skew 0.364 ns), electrical, sdc, constrained, exceptions, placement, grid, macros, routing, antenna, DRC, LVS, size, equiv and rtl. Structure and crossings failed on entries that are now listed in signoff/sla.toml; power and ir did not run. The function checks pass on the current bench: bench, coverage and mutants (28 of 30, 18 of 20 control, build/signoff/mut_h2). The RTL is ready to freeze with the outline of build/flow/main: die 3371.52 x 2124.36 um, core 3327.36 x 2079.00 um (6.918 mm2), sized at 61% from 4.22 mm2 of cells and macros at the floorplan of that run.

## Using the repository

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, OpenROAD, KLayout, Python 3 and the team's own synthesis, layout, simulation and equivalence tools. Which tool runs each step, and their versions, are in [tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks of the sign-off command, synthesis and equivalence, the flow at full size to GDS, the flow check, the early sign-off, the floorplan check, the cell audit and equivalence of the routed netlist |
| `make sim` | the twelve testbench runs |
| `make synth`, `make flow` | synthesis, and the flow to GDS with equivalence of the final netlist |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty and SPEF per corner, netlist, DEF, SDC by mode, pin order |
| `make signoff` | everything from a clean checkout, the project's own checks and the whole sign-off |
| `make model` | the two protocol models (outside CI) |

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with pipeline, latency, floorplan, clocking, power grid and the derivation of the main sizes.
- [doc/interface.rst](doc/interface.rst): ports, command and message formats, state transitions, retries, registers and resets.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/models.rst](doc/models.rst): the protocol models.
- [runs/](runs/README.rst): the runs table and records.

## Open items

- Whole sign-off with power, ir and gatesim: not yet run (signoff/pending).
- The layout of build/flow/main holds 545 off-list cells (sg13g2_inv_1, sg13g2_and3_1) from timing repair. Passing the dont-use list on make's command line made it far worse (87,269 off-list instances, build/flow/fix) and was reverted; the cause is open (signoff/pending, key audit).
- Equivalence with the team's tool gives no answer on the current netlist (signoff/pending, key eqcheck); sign-off's own equiv and rtl checks pass on build/flow/main. CI runs it and reports the result without failing while the row stands.
- The locked limits give the planned size as 220,000 cells; the requirements give about 110,000. The size check passes either way, and the difference is reported here rather than changed.
- Merge-entry survivors 12 (entry 39 cannot be allocated under the two-entry reserve), 18, 90 and 99 are unreachable or unobservable from the ports, as explained in runs/005_mutants.rst.
- Second-review case 6 (lockup stage at the chain 7 junction) is not built; shift hold at the junction is met at block level only.
- The specification's grid section gives 100 um TopMetal1 strap pitch; the built grid uses 75.6 um straps of 2.2 um. The drop estimate there is superseded once ir runs.

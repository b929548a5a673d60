# SLA: L2 snoop and lock agent

The SLA sits between the coherent bus and the four cores of a quad-core avionics processor. It keeps the tags of the shared 256 KB L2 in two banks of ten 512x64 SRAMs, answers one bus snoop per clock, forwards a snoop only to the cores that hold the line, and turns a bus write to a line that is locked and shared into a byte-merged line update, so locked lines stay resident in every sharer. The block is hardened in IHP SG13G2 at 128 MHz as one flat level, from an approved subset of the kit's cells.

![Routed SLA, build/flow/main](doc/layout.png)

The picture shows the routed block (build/flow/main): bank 0's five SRAMs in the north, bank 1's in the south, each bank's tag pipeline in the channel between its two rows, and the 256-bit streams running west to east through the centre band.

## Targets and results

Figures come from the runs named in the last column (build folders of the commit that carries this README; runs/ keeps the records). build/signoff/sla is one whole sign-off run (`signoff run signoff/sla.toml`, signoff 1.6d) on the layout of build/flow/main.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at slow_1p08V_125C | 7.8125 ns | setup slack +0.240 ns; hold slack +0.053 ns (worst, fast corner); func and shift at slow, typical and fast | build/signoff/sla |
| register-port clock | 20 ns, asynchronous | met in the same run | build/signoff/sla |
| scan shift | 25 MHz, eight chains | 8 chains of 2,906 or 2,907 shift stages, one lockup flop at the chain 7 junction; shift simulation passes | make check-scan, make check-floorplan |
| port budgets and port skew | 3.1 / 3.5 / 4.3 / 3.9 / 8 ns | sdc, constrained and clocks pass, port skew 0.080 ns | build/signoff/sla |
| clock-pin slew, skew | 150 ps | 77.1 ps, skew 0.220 ns | build/signoff/sla |
| snoops per clock | 1.0 | 1.000 | build/signoff/sla (bench), make sim |
| update lines per 4 clocks per core | 1.0 | 1.000 | build/signoff/sla (bench), make sim |
| idle latency, accept to first beat | at most 8 clocks | 7 | build/signoff/sla (bench), make sim |
| static IR drop per rail | 3% | 0.15% (1.83 mV) worst rail, at 248.7 mW of workload power | build/signoff/sla |
| off-list cells | 0 | 0 in the synthesized netlist, the final netlist and the GDS | make synth, make check-audit |
| equivalence | proved | synthesized and routed netlists equal to the RTL | make equivalence (build/synth/equivalence/synth and final) |
| size | about 110,000 cells | 88,830 logic cells at MERGE_ENTRIES = 40, 105,669 with ties and buffers | build/signoff/sla (size) |
| utilization at start | 61% | 61.0% (core 3327.36 x 2079.00 um), 64.1% after the tree and repair | build/flow/main floorplan, build/signoff/sla |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.7% and 99.3%; 93.3% and 90.0% | build/signoff/sla |
| DRC, LVS | clean | DRC 0 markers with the extra rules, LVS clean (SRAMs as the kit's black boxes) | build/signoff/sla |

**The block is signed off: SIGNOFF PASS** in build/signoff/sla_rec (`signoff run signoff/sla.toml --record`, signoff 1.6d), a whole run on the layout of build/flow/main in both modes at every corner, with nothing pending. It wrote runs/signoff.csv, against which later runs' main figures are held within 2%. The figures above come from the run before it, build/signoff/sla, on the same layout, which gave the same figures and failed only `record` because that file did not exist yet. The project's own checks (`make own-checks`) pass on the same layout: cell audit, flow check, floorplan and scan-chain check, scan shift simulation, four-state reset simulation and the TopMetal2 check, each also seen to fail on its bad input.

The block is one flat level, so flat timing across a hierarchy does not apply. The SDC sets no clock-path slew limit, so there is no own clock-slew script. The 150 ps clock-pin target is a setting of the tree step, and the sign-off's clocks check measures it.

The RTL is ready to freeze with the outline of build/flow/main: die 3371.52 x 2124.36 um (7.162 mm2), core 3327.36 x 2079.00 um (6.918 mm2), sized at 61% from 4.22 mm2 of cells and macros at the floorplan of that run.

## Using the repository

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, OpenROAD, KLayout, Python 3 and the team's own synthesis, layout, simulation and equivalence tools. Which tool runs each step, and their versions, are in [tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks of the sign-off command (bench, coverage, mutants), synthesis and equivalence, the flow at full size to GDS, the flow check, the early sign-off, the floorplan check, the cell audit and equivalence of the routed netlist |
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

- The DRC run notes that density was not checked, and the SRAMs are black boxes in DRC and LVS (the kit's views).
- The sign-off's rtl check is not a full proof: 2,909 of 73,175 compare points, at SRAM data pins, rest on 20,000 random cycles. The equivalence proof in tools/ covers them, with x in the RTL taken as don't-care (tools/README.rst gives what that leaves unproved).
- The locked limits give the planned size as 220,000 cells; the requirements give about 110,000. The size check passes either way, and the difference is reported here rather than changed.
- Mutant survivors 12 (entry 39 cannot be allocated under the two-entry reserve), 18, 90 and 99 are unreachable or unobservable from the ports, as explained in runs/005_mutants.rst.

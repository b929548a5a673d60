# SLA: L2 snoop and lock agent

The SLA sits between the coherent bus and the four cores of a quad-core avionics processor. It keeps the tags of the shared 256 KB L2 in two banks of ten 512x64 SRAMs, answers one bus snoop per clock, forwards a snoop only to the cores that hold the line, and turns a bus write to a line that is locked and shared into a byte-merged line update, so locked lines stay resident in every sharer. The block is hardened in IHP SG13G2 at 128 MHz as one flat level, from an approved subset of the kit's cells.

![Routed SLA, build/flow/main](doc/layout.png)

The picture shows the routed block (build/flow/main): bank 0's five SRAMs in the north, bank 1's in the south, each bank's tag pipeline in the channel between its two rows, and the 256-bit streams running west to east through the centre band.

## Targets and results

Figures come from the runs named in the last column (build folders of the commit that carries this README; runs/ keeps the records).

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at slow_1p08V_125C | 7.8125 ns | setup slack @SETUP@ ns, hold slack @HOLD@ ns (all modes and corners) | @SIGNOFF_RUN@ |
| register-port clock | 20 ns, asynchronous | met in the same run | @SIGNOFF_RUN@ |
| scan shift | 25 MHz, eight chains | 8 chains of 2,906 or 2,907 flops, shift simulation passes | make check-floorplan, make check-scan |
| port budgets | 3.1 / 3.5 / 4.3 / 3.9 / 8 ns | sdc and constrained pass | @SIGNOFF_RUN@ |
| snoops per clock | 1.0 | 1.000 | make sim, +test=workload |
| update lines per 4 clocks per core | 1.0 | 1.000 | make sim, +test=workload |
| idle latency, accept to first beat | at most 8 clocks | 7 | make sim, +test=idle_latency |
| static IR drop per rail | 3% | @IR@ | @SIGNOFF_RUN@ |
| off-list cells | 0 | 0 in netlist and GDS | make check-audit |
| size | about 110,000 cells | 88,840 logic cells at MERGE_ENTRIES = 40, 105,679 with ties and buffers | make synth |
| utilization at start | 61% | 61.0% (core 3327.36 x 2079.00 um) | build/flow/main floorplan |
| DRC, LVS | clean | @DECKS@ | @SIGNOFF_RUN@ |

@VERDICT@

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

@OPEN@

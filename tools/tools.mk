# TOOL RULES
# Everything that names the synthesis, layout, simulation and equivalence tools is kept in this folder.
# DESIGN_JSON names the design description that gives the RTL files (the ECO's patched copy, say).
DESIGN_JSON ?= design.json

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/four_state.mk
include tools/eco.mk

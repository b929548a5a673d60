# TOOL RULES
# Everything that names the synthesis, layout, simulation and equivalence tools is kept in this folder.
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/four_state.mk

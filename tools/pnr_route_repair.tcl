# TIMING REPAIR ON THE ROUTED LAYOUT
# The flow's estimates before detailed routing read about 0.5 ns more setup slack at the slow corner than
# sign-off's extraction (run 014), so timing and limits are repaired once more on extracted parasitics,
# with both modes loaded, and the changed nets are routed again. The tree is left as the tree step built it:
# the routed tree repair counts the SRAM clock pins' planned lead as skew, and the one round that it kept
# (run 020) resized 807 clock cells, took the trunk down a size and spread the register arrivals from 0.24 to
# 0.30 ns at sign-off. Repair keeps each port's own buffer, which
# sign-off asks for, and draws only from the approved cells: the flow's route stage sets no cell list, and
# a first repair there used 6,599 cells of the smallest drives.
source $::env(FLOW_SCRIPTS)/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_port_buffers 1
set extract_args "-ext_model_file $::env(RCX_SLOW_RULES)"
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args $extract_args -more_rounds

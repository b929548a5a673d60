# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again once it stands, after
# the tree and before global routing. The functional constraints become mode func, which drops those read
# before.
set ::clock_tree_built 1
set_mode func
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# CLOCK SLEW ON THE FLOW'S WIRES
# The flow's wire values carry sign-off's slow-corner capacitance (flow/layer_rc.tcl), so the clock paths
# are held to the 0.150 ns limit less a small guard.
proc flow_clock_slew_limit {} {
  set_max_transition $::env(FLOW_CLOCK_SLEW_LIMIT) -clock_path [all_clocks]
}
flow_clock_slew_limit

# HOLD MARGIN BY CLASS
# Repair keeps HOLD_SLACK_MARGIN on every hold check. The SRAM inputs keep SRAM_HOLD_EXTRA more, through
# the hold uncertainty at the macros' clock pins, because the flow's one extraction times the fast corner
# at the slow corner's capacitance and read their hold up to 54 ps more optimistic than sign-off. The
# 0.05 ns is the constraints' own hold uncertainty, which a pin's value replaces.
proc flow_sram_hold_margin {} {
  set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"] -filter "name == A_CLK"]
  set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_EXTRA)}] $sram_clock_pins
}
flow_sram_hold_margin

# SCAN SHIFT MODE
# In shift both clocks come from one tester source, so the passage from the register-port flops to the
# core flops in the last chain is timed there. Repairs after the tree see both modes.
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
flow_clock_slew_limit
flow_sram_hold_margin
set_mode func
estimate_parasitics -placement

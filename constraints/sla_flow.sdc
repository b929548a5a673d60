# CLOCKS
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_en is left free, so that placement and routing repair hold on the chains together with the
# functional paths. Its setup is timed in no mode, since func holds it at 0 and shift at 1, so the
# flow does not repair for it either. The integration notes state that its arrival is not timed.
set_false_path -setup -from [get_ports scan_en]

# test_mode only selects the reset synchronizer bypass and disables the SRAMs. Holding it at 0 keeps
# the raw resets out of the flops' reset pins, where functional mode never lets them reach.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# DERATES AND LIMITS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# CLOCK PATHS
# The tree is built to the 150 ps clock-pin slew of the specification at the slow corner, the worst one.
set_max_transition 0.150 -clock_path [all_clocks]

# DATA PATHS
# Data pins are held within 1.0 ns of slew at the slow corner. With the library's own limit alone the
# routed block had 2,093 data pins between 1.0 and 2.13 ns, and on such wires the layout tool that writes
# the timing models reads up to 8 ps less wire delay than the sign-off timer, which took the slow model
# 11.8 ps past the views check's bound on one input hold (run 021).
set_max_transition 1.0 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# BUS REQUEST
set bus_request_in [get_ports {bus_req_valid bus_req_cmd* bus_req_data* bus_req_ecc*}]
set_input_delay {*}$core -min 0.0 $bus_request_in
set_input_delay {*}$core -max 3.1 $bus_request_in
set_output_delay {*}$core -min 0.0 [get_ports bus_req_ready]
set_output_delay {*}$core -max 3.1 [get_ports bus_req_ready]

# SNOOP RESPONSE
set_output_delay {*}$core -min 0.0 [get_ports bus_rsp_*]
set_output_delay {*}$core -max 3.5 [get_ports bus_rsp_*]

# CORE UPDATE PORTS
set update_out [get_ports {core*_upd_valid core*_upd_kind* core*_upd_addr* core*_upd_beat* core*_upd_data* core*_upd_mask* core*_upd_ecc*}]
set_input_delay {*}$core -min 0.0 [get_ports core*_upd_ready]
set_input_delay {*}$core -max 4.3 [get_ports core*_upd_ready]
set_output_delay {*}$core -min 0.0 $update_out
set_output_delay {*}$core -max 4.3 $update_out

# LOCK PORTS
set lock_in [get_ports {core*_lk_valid core*_lk_unlock core*_lk_addr*}]
set lock_out [get_ports {core*_lk_ready core*_lk_done core*_lk_status*}]
set_input_delay {*}$core -min 0.0 $lock_in
set_input_delay {*}$core -max 3.9 $lock_in
set_output_delay {*}$core -min 0.0 $lock_out
set_output_delay {*}$core -max 3.9 $lock_out

# REGISTER PORT
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -min 0.0 $register_in
set_input_delay {*}$register_side -max 8.0 $register_in
set_output_delay {*}$register_side -min 0.0 $register_out
set_output_delay {*}$register_side -max 8.0 $register_out

# SCAN AND TEST
# A scan input's budget counts from the clock of the flop that it enters. Chain 7 starts on a
# register-port flop, so scan_in[7] is timed on reg_clk, and the other chains start on core flops.
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 $test_in
set_input_delay {*}$core -max 3.9 $test_in
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_side -max 3.9 [get_ports {scan_in[7]}]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core -max 3.9 [get_ports scan_out*]

# RESETS
# rst_n has no budget of its own. It is asserted asynchronously and, with test_mode at 0, reaches
# only reset synchronizers, so its delay is bounded to one core clock period and its hold is not timed.
# In shift both resets are held inactive by case analysis, as the tester holds them.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$register_side -min 0.0 [get_ports reg_rst_n]
set_input_delay {*}$register_side -max 8.0 [get_ports reg_rst_n]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every path between them ends in a synchronizer, in a reset
# synchronizer or in handshake data that is held stable while the request level crosses, so its
# delay is bounded to one core clock period and its hold is not timed. Hold between the two trees is
# timed in the shift constraints, which the flow reads as a second mode once the tree is built.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

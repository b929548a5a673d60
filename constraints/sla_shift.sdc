# CLOCKS
# Both clocks come from one tester source in scan shift, so they share one waveform and every path
# between them is timed, among them the chain that passes from the register-port flops to core flops.
create_clock -name clk -period 40.0 -waveform {0.0 20.0} [get_ports clk]
create_clock -name reg_clk -period 40.0 -waveform {0.0 20.0} [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop loads its scan input, clock gates are forced open through their test
# enable, and test_mode bypasses the reset synchronizers and holds the SRAMs disabled. Both are
# constants here, so the budgets below time no path from them.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The resets bypass their synchronizers in shift, so the tester holds both inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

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

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# CORE CLOCK PORTS
set core_in [get_ports {rst_n scan_en test_mode scan_in* bus_req_valid bus_req_cmd* bus_req_data* bus_req_ecc*
                        core*_upd_ready core*_lk_valid core*_lk_unlock core*_lk_addr*}]
set core_out [get_ports {scan_out* bus_req_ready bus_rsp_* core*_upd_valid core*_upd_kind* core*_upd_addr* core*_upd_beat*
                         core*_upd_data* core*_upd_mask* core*_upd_ecc* core*_lk_ready core*_lk_done core*_lk_status*}]
set_input_delay {*}$core -min 0.0 $core_in
set_input_delay {*}$core -max 10.0 $core_in
set_output_delay {*}$core -min 0.0 $core_out
set_output_delay {*}$core -max 10.0 $core_out

# REGISTER CLOCK PORTS
set register_in [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -min 0.0 $register_in
set_input_delay {*}$register_side -max 10.0 $register_in
set_output_delay {*}$register_side -min 0.0 $register_out
set_output_delay {*}$register_side -max 10.0 $register_out

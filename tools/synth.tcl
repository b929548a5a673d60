set options [dict create {*}$argv]
set out [dict get $options out]
set top [dict get $options top]
file mkdir $out

proc lines_of {path} {
  set channel [open $path r]
  set words [split [string trim [read $channel]] "\n"]
  close $channel
  return $words
}

# LIBRARIES
# The standard-cell view shows the approved scan flops as plain flops, so that every register maps
# straight onto one. Their scan pins are tied after synthesis.
set_thread_count [dict get $options threads]
foreach library [dict get $options libs] {
  read_liberty $library
}
read_lef [dict get $options lefs]

# APPROVED CELLS ONLY
set_dont_use [lines_of [dict get $options dont_use]]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the RTL stays, with its stored polarity, so that the register-by-register
# comparison with the RTL finds each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Cells are grouped into their RTL modules for the per-unit counts, while logic is still optimised
# across module borders.
set_keep_hierarchy -all -across

# DESIGN
set read_options [list -top $top]
foreach folder [dict get $options include] {
  lappend read_options -include $folder
}
read_rtl {*}$read_options [lines_of [dict get $options sources]]
read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]

# SYNTHESIS
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.mapped.v
write_netlist $out/$top.hier.v

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.txt

foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(FAULT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAULT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_verilog $::env(FAULT_NETLIST)
link_design sla
read_spef -corner slow $::env(FAULT_SLOW_SPEF)
read_spef -corner fast $::env(FAULT_FAST_SPEF)

# FAST VIEW WITH BOTH CORNERS LOADED
set ::clock_tree_built 1
read_sdc $::env(FAULT_SDC)
write_timing_model -scene fast -library_name sla_fast_1p32V_m40C -cell_name sla $::env(FAULT_OUT)

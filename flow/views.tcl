# HAND-OFF VIEWS OF ONE CORNER
# Run once per corner in a session of its own: with several corners loaded the fast view would get the
# slow corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# PARASITICS
# The kit's extraction rules hold one nominal model, so every corner's SPEF carries nominal parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $out/sla_$corner.spef
read_spef $out/sla_$corner.spef

# CONSTRAINTS
# The view is written from the functional constraints without their set_driving_cell line, which names
# the slow library and would add the port driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# TIMING MODEL AND ABSTRACT
write_timing_model -library_name sla_$corner -cell_name sla $out/sla_$corner.lib
if {$::env(VIEW_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/sla.lef
  write_verilog $out/sla.v
  write_def $out/sla.def
}

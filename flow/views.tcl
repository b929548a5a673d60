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
# The kit's extraction rules hold one nominal model. The slow corner is timed with maximum and the fast
# corner with minimum RC, taken as the nominal capacitance scaled by 1.12 and 0.88 as timing sign-off
# does; the kit's own maximum and minimum rule decks lie about 15% either side of nominal.
set cap_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $out/sla_$corner.spef
exec sed -i "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $cap_scale PF/" $out/sla_$corner.spef
if {[exec sed -n {1,20{/^\*C_UNIT/p}} $out/sla_$corner.spef] ne "*C_UNIT $cap_scale PF"} {
  error "capacitance unit of $out/sla_$corner.spef not set to $cap_scale PF"
}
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

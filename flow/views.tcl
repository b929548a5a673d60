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

# TIMING MODEL WITH ITS INPUT WIRES
# The model's input arcs start at the first cell behind each input (flow/port_wires.py tells why). It is
# written with the input wires free of resistance (capacitance kept); then, on the extracted wires again,
# each input's wire delay is measured with the constraints' derates as the arrival at its timed loads less
# the arrival at the port, and goes back into the model's check arcs. For the measurement every input gets
# a delay with no clock, no case analysis and no path exception: the constraints of this session serve
# nothing after it.
proc arrival {object key} {
  set value [get_property $object $key]
  if {![string is double -strict $value] || abs($value) >= 1e20} { return "" }
  return $value
}
set model_dir $out/model
set port_wires [file join [file dirname [file normalize [info script]]] port_wires.py]
file mkdir $model_dir
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set handle [open $model_dir/sla_$corner.ports w]
foreach port $inputs { puts $handle [get_full_name $port] }
close $handle
exec python3 $port_wires spef --input $out/sla_$corner.spef --ports $model_dir/sla_$corner.ports \
  --output $model_dir/sla_$corner.free.spef >@ stdout
read_spef $model_dir/sla_$corner.free.spef
write_timing_model -library_name sla_$corner -cell_name sla $model_dir/sla_$corner.raw.lib

read_spef $out/sla_$corner.spef
unset_case_analysis $inputs
unset_path_exceptions -from $inputs
set_input_delay 0 $inputs
set wire_lines {}
set untimed {}
foreach port $inputs {
  set name [get_full_name $port]
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    if {[llength [get_timing_edges -from $pin]] || [llength [get_timing_edges -to $pin]]} { lappend loads $pin }
  }
  if {![llength $loads]} {
    lappend untimed $name
    continue
  }
  set line "port $name"
  foreach key {max_rise max_fall min_rise min_fall} {
    set start [arrival $port arrival_$key]
    set wire ""
    foreach pin $loads {
      set end [arrival $pin arrival_$key]
      if {$start eq "" || $end eq ""} { error "input $name: no $key arrival at [get_full_name $pin]" }
      set delay [expr {$end - $start}]
      if {$wire eq "" || ([string match max* $key] ? $delay > $wire : $delay < $wire)} { set wire $delay }
    }
    append line [format " %.6f" $wire]
  }
  lappend wire_lines $line
}
puts "views: [llength $wire_lines] input wires measured, [llength $untimed] inputs drive no timed pin: [join $untimed { }]"
set handle [open $model_dir/sla_$corner.wires w]
puts $handle [join $wire_lines \n]
close $handle
exec python3 $port_wires lib --input $model_dir/sla_$corner.raw.lib --wires $model_dir/sla_$corner.wires \
  --output $out/sla_$corner.lib >@ stdout

# ABSTRACT
if {$::env(VIEW_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/sla.lef
  write_verilog $out/sla.v
  write_def $out/sla.def
}

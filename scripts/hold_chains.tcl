set started [clock milliseconds]
proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc fail {message} {
  puts "NETS FAIL: $message"
  exit 1
}

foreach name {NETS_LIBS NETS_NETLIST NETS_SPEF NETS_SDC NETS_HOLD_CELLS NETS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set paths_per_chain [expr {[info exists ::env(NETS_PATHS)] ? $::env(NETS_PATHS) : 10}]
source [file join [file dirname [info script]] spef_coverage.tcl]
foreach file [concat $::env(NETS_LIBS) $::env(NETS_NETLIST) $::env(NETS_SPEF) $::env(NETS_SDC) $::env(NETS_HOLD_CELLS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DESIGN
foreach lib $::env(NETS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETS_NETLIST)
link_design sla
read_spef $::env(NETS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NETS_SDC)
set_cmd_units -time ns -capacitance pF
puts "loaded in [elapsed]"
if {[catch {spef_coverage_misses} missing]} {
  fail $missing
}
if {$missing} {
  fail "$missing driver pins with loads have no parasitics in $::env(NETS_SPEF)"
}

set results [open $::env(NETS_OUT) w]
proc record {args} {
  puts $::results [join $args \t]
}

# HOLD CELLS
set hold_cells {}
set handle [open $::env(NETS_HOLD_CELLS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  set name [lindex [split $line \t] 0]
  set instance [get_cells -quiet $name]
  if {[llength $instance] != 1} {
    fail "hold cell $name is not in the netlist"
  }
  dict set hold_cells $name $instance
}
close $handle
if {![dict size $hold_cells]} {
  fail "no hold cells in $::env(NETS_HOLD_CELLS)"
}

proc pin_of {instance direction} {
  set pins [get_pins -of_objects $instance -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    fail "[get_full_name $instance] has [llength $pins] $direction pins"
  }
  return $pins
}

proc worst_edge {from to} {
  set edge [get_timing_edges -from $from -to $to]
  if {[llength $edge] != 1} {
    fail "no timing edge from [get_full_name $from] to [get_full_name $to]"
  }
  expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}
}

# CELL DELAYS
# Each hold cell's own delay, input to output, at the minimum delays of this corner without derates.
dict for {name instance} $hold_cells {
  set delay [worst_edge [pin_of $instance input] [pin_of $instance output]]
  record cell $name [get_property $instance ref_name] [format %.4f $delay]
}
puts "[dict size $hold_cells] cell delays ([elapsed])"

# PATHS THROUGH EACH CHAIN
# A chain starts at a hold cell whose input net is not driven by another hold cell. The worst
# minimum-delay paths through its first input are searched. The step into and out of every hold cell on
# a path is its padding, and the path that keeps the least slack without it is the one reported.
proc padding_on {path} {
  set padding 0.0
  set previous_owner ""
  set previous_time ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set owner [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
    if {$previous_time ne "" && ([dict exists $::hold_cells $owner] && $owner eq $previous_owner
                                 || [dict exists $::hold_cells $previous_owner] && $owner ne $previous_owner)} {
      set padding [expr {$padding + $time - $previous_time}]
    }
    set previous_owner $owner
    set previous_time $time
  }
  return $padding
}

set chains 0
dict for {name instance} $hold_cells {
  set input [pin_of $instance input]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] && [dict exists $hold_cells [get_full_name [get_cells -of_objects $driver]]]} {
    continue
  }
  incr chains
  set paths [find_timing_paths -path_delay min -through $input -group_path_count $paths_per_chain \
    -endpoint_path_count 2 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    record path $name none
    continue
  }
  set best ""
  foreach path $paths {
    set slack [get_property $path slack]
    set padding [padding_on $path]
    set without [expr {$slack - $padding}]
    if {$best ne "" && $without >= [lindex $best 2]} continue
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    }
    set best [list [format %.4f $slack] [format %.4f $padding] [format %.4f $without] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] {*}$clocks]
  }
  record path $name {*}$best
}
puts "$chains chains searched ([elapsed])"
record done [elapsed]
close $results
puts "NETS DONE: hold chains in [elapsed]"
exit 0

set started [clock milliseconds]
proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc fail {message} {
  puts "CLASS GAP FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# INPUTS
set mode [setting GAP_MODE]
set out [setting GAP_OUT]
set count [setting GAP_COUNT 20]
set threads [setting GAP_THREADS 4]
file mkdir $out
set_thread_count $threads
source [file join [file dirname [info script]] path_classes.tcl]
source [file join [file dirname [info script]] spef_coverage.tcl]

# DESIGN
# The placed layout is timed as the flow's later stages time it: both corners loaded, the fitted layer
# values and placement estimates, ideal clocks. The final layout is timed on the hand-off netlist and the
# extracted slow SPEF with propagated clocks, as sign-off times it.
switch $mode {
  placed {
    define_corners slow fast
    foreach lib [setting GAP_SLOW_LIBS] {
      read_liberty -corner slow $lib
    }
    foreach lib [setting GAP_FAST_LIBS] {
      read_liberty -corner fast $lib
    }
    read_db [setting GAP_ODB]
    read_sdc [setting GAP_SDC]
    # GAP_WIRES=0 leaves the wires out, so that nets carry their pin loads alone.
    if {[setting GAP_WIRES 1]} {
      source [setting GAP_LAYER_RC]
      estimate_parasitics -placement
    }
    set placed 1
    set corner_option {-corner slow}
  }
  final {
    foreach lib [setting GAP_SLOW_LIBS] {
      read_liberty $lib
    }
    read_verilog [setting GAP_NETLIST]
    link_design sla
    read_spef [setting GAP_SPEF]
    set ::clock_tree_built 1
    read_sdc [setting GAP_SDC]
    set placed 0
    set corner_option {}

    if {[catch {spef_coverage_misses} missing]} {
      fail $missing
    }
    if {$missing} {
      fail "$missing driver pins with loads have no parasitics in [setting GAP_SPEF]"
    }
    puts "parasitics cover every driver with a load"
  }
  netlist {
    foreach lib [setting GAP_SLOW_LIBS] {
      read_liberty $lib
    }
    read_verilog [setting GAP_NETLIST]
    link_design sla
    read_sdc [setting GAP_SDC]
    set placed 0
    set corner_option {}
  }
  default {
    fail "GAP_MODE is $mode, not placed, final or netlist"
  }
}
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
puts "loaded $mode in [elapsed]"

# OBJECTS
set macros {}
set flops {}
foreach cell [all_registers] {
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    lappend flops $cell
  } else {
    lappend macros $cell
  }
}
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *]
lappend flops {*}$gates
set functional_pins {}
set scan_pins {}
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "SCD"} {
    dict lappend scan_pins [get_full_name [$pin instance]] $pin
  } elseif {$name ni {SCE RESET_B SET_B}} {
    dict lappend functional_pins [get_full_name [$pin instance]] $pin
  }
}
puts "objects: [llength $macros] macros, [llength $flops] flops and gates, [dict size $scan_pins] scan flops"

proc named {objects pattern} {
  set found {}
  foreach object $objects {
    if {[regexp $pattern [flat_name [get_full_name $object]]]} {
      lappend found $object
    }
  }
  return $found
}

proc members {term {pin ""}} {
  lassign $term kind pattern
  switch $kind {
    port { return [named [concat [all_inputs] [all_outputs]] $pattern] }
    macro { return [named $::macros $pattern] }
    flop { return [named $::flops $pattern] }
    ends {
      set pins {}
      if {$pin eq "SCD"} {
        upvar #0 scan_pins table
      } else {
        upvar #0 functional_pins table
      }
      foreach flop [named $::flops $pattern] {
        set name [get_full_name $flop]
        if {[dict exists $table $name]} {
          lappend pins {*}[dict get $table $name]
        }
      }
      return $pins
    }
  }
}

# Searches of one class, as in scripts/worst_paths.tcl
proc searches {class} {
  switch [dict get $class kind] {
    reset { return [list [list -to [all_registers -async_pins]]] }
    either {
      set objects [members [list flop [dict get $class pattern]]]
      if {![llength $objects]} { return {} }
      return [list [list -from $objects] [list -to $objects]]
    }
    crossing {
      set found {}
      foreach launch [all_clocks] {
        foreach capture [all_clocks] {
          if {$launch eq $capture} { continue }
          set pins {}
          foreach cell [all_registers -clock $capture] {
            set name [get_full_name $cell]
            if {[dict exists $::functional_pins $name]} {
              lappend pins {*}[dict get $::functional_pins $name]
            }
          }
          lappend found [list -from [all_registers -clock $launch] -to $pins]
        }
      }
      return $found
    }
  }
  set search {}
  if {[llength [dict get $class from]]} {
    lappend search -from [members [dict get $class from]]
  }
  set to [dict get $class to]
  if {[lindex $to 0] eq "flop" || (![llength $to] && [dict get $class pin] ne "")} {
    set pattern [expr {[llength $to] ? [lindex $to 1] : "."}]
    lappend search -to [members [list ends $pattern] [dict get $class pin]]
  } elseif {[llength $to]} {
    lappend search -to [members $to]
  }
  foreach {option objects} $search {
    if {![llength $objects]} { return {} }
  }
  return [list $search]
}

# PATH FIGURES
proc ns {seconds} {
  expr {$seconds * 1e9}
}

proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[lsearch -exact $::macros [$pin instance]] >= 0} {
    return macro
  }
  return flop
}

# Location of a pin's instance or port, in um
proc location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[lindex [[$::block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [expr {[$box xCenter] / $::units}] [expr {[$box yCenter] / $::units}]]
  }
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [list [expr {[$box xCenter] / $::units}] [expr {[$box yCenter] / $::units}]]
}

# Load pins and bounding-box length of the net that a pin drives
proc net_figures {pin} {
  if {!$::placed} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      return {0 0}
    }
    return [list [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] 0]
  }
  if {[$pin is_top_level_port]} {
    set net [[$::block findBTerm [get_full_name $pin]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL" || $net eq ""} {
    return {0 0}
  }
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  set length 0.0
  if {$::placed && [llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::units}]
  }
  return [list $loads $length]
}

# Start, end, slack and class of a path end, and with stages 1 its cells: wire delay into each cell,
# cell delay, fanout and length of the net it drives.
proc describe {end {stages 0}} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set figures [dict create start [owner $start] end [owner $finish] start_kind [kind_of $start] \
    end_kind [kind_of $finish] role [$end check_role] slack [ns [$end slack]] \
    end_pin [expr {[$finish is_top_level_port] ? "" : [get_property $finish lib_pin_name]}]]
  foreach key {start_clock end_clock} property {startpoint_clock endpoint_clock} {
    set clock [get_property $end $property]
    dict set figures $key [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
  }
  dict set figures class [classify_path $figures]
  if {!$stages} {
    return $figures
  }
  set points [get_property $end points]
  set previous_pin [get_property [lindex $points 0] pin]
  set previous_time [get_property [lindex $points 0] arrival]
  set wire_in 0.0
  set rows {}
  set cell_time 0.0
  set wire_time 0.0
  set length 0.0
  lassign [net_figures $previous_pin] fanout net_length
  lappend rows [list [owner $previous_pin] [expr {[$previous_pin is_top_level_port] ? "port" : [get_property [$previous_pin instance] ref_name]}] \
    0.0 $previous_time $fanout $net_length]
  set length [expr {$length + $net_length}]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set step [expr {$time - $previous_time}]
    if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
        && [$pin instance] eq [$previous_pin instance]} {
      lassign [net_figures $pin] fanout net_length
      lappend rows [list [get_full_name [$pin instance]] [get_property [$pin instance] ref_name] $wire_in $step \
        $fanout $net_length]
      set cell_time [expr {$cell_time + $step}]
      set length [expr {$length + $net_length}]
      set wire_in 0.0
    } else {
      set wire_in [expr {$wire_in + $step}]
      set wire_time [expr {$wire_time + $step}]
    }
    set previous_pin $pin
    set previous_time $time
  }
  dict set figures distance 0.0
  if {$::placed} {
    lassign [location $start] x0 y0
    lassign [location $finish] x1 y1
    dict set figures distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  dict set figures cells [expr {[llength $rows] - 1}]
  dict set figures cell_time $cell_time
  dict set figures wire_time $wire_time
  dict set figures length $length
  dict set figures arrival [ns [$end data_arrival_time]]
  dict set figures required [ns [$end data_required_time]]
  dict set figures stages $rows
  set pins {}
  foreach point $points {
    lappend pins [get_full_name [get_property $point pin]]
  }
  dict set figures pins $pins
  return $figures
}

# CLASS SEARCHES
# Each class's own search, its worst endpoints with one path each, every path classed by the first match.
# The worst five of each search are written stage by stage.
set table [open $out/endpoints.tsv w]
puts $table [join {class search rank slack start start_kind end end_kind end_pin first_class arrival required \
  cells cell_time wire_time length distance} "\t"]
set path_table [open $out/paths.tsv w]
set stage_table [open $out/stages.tsv w]
puts $stage_table [join {class search rank step instance cell wire_in cell_delay fanout net_length} "\t"]
set index 0
foreach class $path_classes {
  incr index
  set name [dict get $class name]
  set number 0
  foreach search [searches $class] {
    incr number
    set ends [find_timing_paths -path_delay max {*}$corner_option {*}$search -group_path_count [expr {$count * 2}] \
      -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end $ends {
      incr rank
      set figures [describe $end 1]
      puts $table [join [list $name $number $rank [format %.4f [dict get $figures slack]] [dict get $figures start] \
        [dict get $figures start_kind] [dict get $figures end] [dict get $figures end_kind] [dict get $figures end_pin] \
        [dict get $figures class] [format %.4f [dict get $figures arrival]] [format %.4f [dict get $figures required]] \
        [dict get $figures cells] [format %.4f [dict get $figures cell_time]] [format %.4f [dict get $figures wire_time]] \
        [format %.1f [dict get $figures length]] [format %.1f [dict get $figures distance]]] "\t"]
      if {$rank <= 5} {
        puts $path_table [join [list $name $number $rank [dict get $figures pins]] "\t"]
        set step 0
        foreach row [dict get $figures stages] {
          lassign $row instance cell wire_in cell_delay fanout net_length
          puts $stage_table [join [list $name $number $rank $step $instance $cell [format %.4f $wire_in] \
            [format %.4f $cell_delay] $fanout [format %.1f $net_length]] "\t"]
          incr step
        }
      }
    }
    puts "class $name, search $number: $rank endpoints ([elapsed])"
  }
}
close $table
close $stage_table
close $path_table

# SAME PATHS AGAIN
# Paths written by another session are timed here pin by pin, so that one path is compared under two
# sets of wires.
proc pin_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}
if {[info exists ::env(GAP_PATHS)] && $::env(GAP_PATHS) ne ""} {
  set channel [open $::env(GAP_PATHS) r]
  set rows [split [string trim [read $channel]] "\n"]
  close $channel
  set retimed [open $out/retimed.tsv w]
  puts $retimed [join {class search rank slack arrival} "\t"]
  if {![llength $rows]} {
    fail "no paths in $::env(GAP_PATHS)"
  }
  foreach row $rows {
    if {[llength [split $row "\t"]] != 4} {
      fail "$::env(GAP_PATHS): unparsed line '$row'"
    }
    lassign [split $row "\t"] name number rank pins
    set options [list -from [pin_object [lindex $pins 0]] -to [pin_object [lindex $pins end]]]
    foreach pin [lrange $pins 1 end-1] {
      lappend options -through [pin_object $pin]
    }
    set ends [find_timing_paths -path_delay max {*}$corner_option {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "path $rank of $name is not timed again"
    }
    set end [lindex $ends 0]
    puts $retimed [join [list $name $number $rank [format %.4f [ns [$end slack]]] \
      [format %.4f [ns [$end data_arrival_time]]]] "\t"]
  }
  close $retimed
  puts "paths timed again: [llength $rows] ([elapsed])"
}

# REPAIR CELLS
# Each repair cell of the list goes to the class of the worst setup path through its output pin.
if {$mode eq "final" && [info exists ::env(GAP_CELLS)] && $::env(GAP_CELLS) ne ""} {
  set channel [open $::env(GAP_CELLS) r]
  set cells [split [string trim [read $channel]] "\n"]
  close $channel
  if {![llength $cells]} {
    fail "no repair cells in $::env(GAP_CELLS)"
  }
  set missing {}
  foreach line $cells {
    if {[llength [split $line "\t"]] ni {2 3}} {
      fail "$::env(GAP_CELLS): unparsed line '$line'"
    }
    set instance [lindex [split $line "\t"] 0]
    if {[llength [get_cells -quiet $instance]] != 1} {
      lappend missing $instance
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] repair cells of $::env(GAP_CELLS) are not in the netlist, [lindex $missing 0] first"
  }
  set repair [open $out/repair.tsv w]
  puts $repair [join {instance group cell slack class start end} "\t"]
  set untimed 0
  foreach line $cells {
    lassign [split $line "\t"] instance group
    set cell [get_cells $instance]
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set ends [find_timing_paths -path_delay max -through $output -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      incr untimed
      puts $repair [join [list $instance $group [get_property $cell ref_name] "" "untimed" "" ""] "\t"]
      continue
    }
    set figures [describe [lindex $ends 0]]
    puts $repair [join [list $instance $group [get_property $cell ref_name] [format %.4f [dict get $figures slack]] \
      [dict get $figures class] [dict get $figures start] [dict get $figures end]] "\t"]
  }
  close $repair
  puts "repair cells: [llength $cells], $untimed without a timed path ([elapsed])"
}
puts "CLASS GAP DONE: $mode in [elapsed]"

# ACTIVITY
# The sign-off run's activity file sets the activity of every pin from its workload run, in the namespace
# that sign-off gives it.
namespace eval ::so {}
source $activity
sta::with_output_to_variable annotation { report_activity_annotation }
set sources {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set sources $source $count
  } elseif {[string trim $line] ne ""} {
    fail "activity report: unexpected line '$line'"
  }
}
if {![dict exists $sources unannotated]} {
  fail "activity report has no count of unannotated pins"
}
set pins [tcl::mathop::+ {*}[dict values $sources]]
set annotated [expr {$pins - [dict get $sources unannotated]}]
if {$pins == 0 || $annotated < 0.95 * $pins} {
  fail "$annotated of $pins pins have activity from $activity"
}
record activity $activity $annotated $pins
puts "activity on $annotated of $pins pins ([elapsed])"

# POWER BY GROUP
proc milliwatts {values} {
  lmap value $values {format %.4f [expr {$value * 1e3}]}
}

set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] != 24} {
  fail "the power report has [llength $design] figures, not 24"
}
record power_group total {*}[milliwatts [lrange $design 0 3]]
foreach group {sequential combinational clock macro pad} index {4 8 12 16 20} {
  record power_group $group {*}[milliwatts [lrange $design $index [expr {$index + 3}]]]
}

# PARTS OF THE GROUPS
# Clock gates and tree cells within the clock network, buffers and delay cells outside it, and the hold
# cells among those.
if {![info exists tree]} {
  source $script_dir/measure_clock.tcl
  clock_trace
}
set parts {}
proc add_part {part instance} {
  global parts scene
  set figures [sta::instance_power $instance $scene]
  if {![dict exists $parts $part]} {
    dict set parts $part {0 0.0 0.0 0.0 0.0}
  }
  set sums [dict get $parts $part]
  set updated [list [expr {[lindex $sums 0] + 1}]]
  foreach sum [lrange $sums 1 end] figure $figures {
    lappend updated [expr {$sum + $figure}]
  }
  dict set parts $part $updated
}
dict for {name cell} $tree {
  add_part "[dict get $cell clock] [expr {[dict get $cell kind] eq "gate" ? "clock gates" : "tree cells"}]" \
    [get_cells $name]
}
set buffers [concat [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *] \
  [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]]
foreach instance $buffers {
  set name [get_full_name $instance]
  if {[dict exists $tree $name]} {
    continue
  }
  add_part "buffers and delay cells" $instance
  if {[info exists hold_cells] && [dict exists $hold_cells $name]} {
    add_part "hold cells" $instance
  }
}
dict for {part sums} $parts {
  record power_part $part [lindex $sums 0] {*}[milliwatts [lrange $sums 1 end]]
}
# REGISTERS THAT HOLD BY AN ENABLE WITHOUT A CLOCK GATE
# A register whose clock comes from the port through buffers and inverters alone, and whose data pin is fed,
# through buffers, by a two-input multiplexer with the register's own output on one arm, holds its value in
# the cycles in which the select keeps that arm, yet its clock pin switches in every cycle. Behind a clock
# gate on that enable its clock would switch only in the cycles that load. The timer takes a clock pin's
# activity from its clock, not from the activity file, so the clock's share of a register's power is read off
# the registers whose data and output stand still in the workload: the median of their internal power. The
# estimate takes that share off each such register for the cycles in which it holds (from the select's duty
# in the workload), and adds one gate for every eight registers at the mean power of the layout's own clock
# gates. The multiplexers that a gate makes needless are left in, so the saving is the clock pins' alone.
proc gated_ancestor {name} {
  global tree
  while {$name ne ""} {
    if {[dict get $tree $name kind] eq "gate"} {
      return 1
    }
    set name [dict get $tree $name parent]
  }
  return 0
}
proc activity_of {pin} {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($name)]} {
    fail "no activity for $name"
  }
  return $::so::activity($name)
}
set gate_power 0.0
set gates 0
dict for {name cell} $tree {
  if {[dict get $cell kind] eq "gate" && [dict get $cell clock] eq "clk"} {
    set gate_power [expr {$gate_power + [lindex [sta::instance_power [get_cells $name] $scene] 3]}]
    incr gates
  }
}
if {$gates == 0} {
  fail "no clock gate on clk to price a new one by"
}
set gate_power [expr {$gate_power / $gates}]
set holding {}
set candidates {}
dict for {pin_name sink} $sinks {
  if {[dict get $sink clock] ne "clk" || [dict get $sink kind] ne "flop"} continue
  if {[dict get $sink driver] ne "" && [gated_ancestor [dict get $sink driver]]} continue
  set instance [get_cells [dict get $sink instance]]
  set output [get_pins -quiet -of_objects $instance -filter "lib_pin_name == Q"]
  set data [get_pins -quiet -of_objects $instance -filter "lib_pin_name == D"]
  if {[llength $output] != 1 || [llength $data] != 1} continue
  set own [get_full_name [get_nets -of_objects $output]]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $data] -filter "direction == output"]
  while {[llength $driver] == 1 && [dict get [cell_facts [get_cells -of_objects $driver]] buffer]} {
    set input [single_pin [get_cells -of_objects $driver] input]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  if {[llength $driver] != 1} continue
  set mux [get_cells -of_objects $driver]
  if {![string match sg13g2_mux2_* [get_property $mux ref_name]]} continue
  set arms {}
  foreach arm {A0 A1} {
    set pin [get_pins -of_objects $mux -filter "lib_pin_name == $arm"]
    lappend arms [get_full_name [get_nets -of_objects $pin]]
  }
  set hold_arm [lsearch -exact $arms $own]
  if {$hold_arm < 0} continue
  set duty [lindex [activity_of [get_pins -of_objects $mux -filter "lib_pin_name == S"]] 1]
  set load [expr {$hold_arm == 0 ? $duty : 1.0 - $duty}]
  set path [split [string map {\\ {}} [dict get $sink instance]] .]
  set unit [regsub -all {\[[0-9]+\]} [lindex $path 0] {[*]}]
  if {[string match g_* $unit]} {
    set unit "$unit.[regsub -all {\[[0-9]+\]} [lindex $path 1] {[*]}]"
  }
  set unit [regsub {\$.*} $unit {}]
  set figures [sta::instance_power $instance $scene]
  lappend candidates [list $unit $load [lindex $figures 3] [lindex $figures 0]]
}
set still {}
dict for {pin_name sink} $sinks {
  if {[dict get $sink clock] ne "clk" || [dict get $sink kind] ne "flop"} continue
  set instance [get_cells [dict get $sink instance]]
  set quiet 1
  foreach pin_kind {D Q} {
    set pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == $pin_kind"]
    if {[llength $pin] != 1 || [lindex [activity_of $pin] 0] > 1e3} {
      set quiet 0
    }
  }
  if {$quiet} {
    lappend still [lindex [sta::instance_power $instance $scene] 0]
  }
}
if {[llength $still] < 100} {
  fail "only [llength $still] registers with still data to read the clock's share of power from"
}
set still [lsort -real $still]
set clock_share [lindex $still [expr {[llength $still] / 2}]]
record clock_share [llength $still] [format %.4f [expr {$clock_share * 1e6}]]
foreach candidate $candidates {
  lassign $candidate unit load now internal
  set gated [expr {$now - min($clock_share, $internal) * (1.0 - $load)}]
  if {![dict exists $holding $unit]} {
    dict set holding $unit {0 0.0 0.0}
  }
  lassign [dict get $holding $unit] count sum_now sum_gated
  dict set holding $unit [list [incr count] [expr {$sum_now + $now}] [expr {$sum_gated + $gated}]]
}
set total_count 0
set total_gates 0
set total_now 0.0
set total_gated 0.0
dict for {unit sums} $holding {
  lassign $sums count now gated
  set unit_gates [expr {($count + 7) / 8}]
  set gated [expr {$gated + $unit_gates * $gate_power}]
  record gating_estimate $unit $count $unit_gates {*}[milliwatts [list $now $gated]]
  incr total_count $count
  incr total_gates $unit_gates
  set total_now [expr {$total_now + $now}]
  set total_gated [expr {$total_gated + $gated}]
}
record gating_estimate all $total_count $total_gates {*}[milliwatts [list $total_now $total_gated]]
puts "registers that hold by an enable without a gate: $total_count ([elapsed])"
puts "power measured ([elapsed])"

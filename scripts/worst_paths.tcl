set started [clock milliseconds]
proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc fail {message} {
  puts "WORST PATHS FAIL: $message"
  exit 1
}

# INPUTS
foreach name {WORST_LIBS WORST_NETLIST WORST_SPEF WORST_SDC WORST_CORNER WORST_MODE WORST_CHECK WORST_RST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(WORST_LIBS) $::env(WORST_NETLIST) $::env(WORST_SPEF) $::env(WORST_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set corner $::env(WORST_CORNER)
set mode $::env(WORST_MODE)
set check $::env(WORST_CHECK)
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 5}]
switch $check {
  setup { set side max }
  hold { set side min }
  default { fail "WORST_CHECK is $check, not setup or hold" }
}
if {$mode ni {func shift}} {
  fail "WORST_MODE is $mode, not func or shift"
}

# DESIGN AND PARASITICS
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_verilog $::env(WORST_NETLIST)
link_design sla
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
puts "loaded $mode at $corner in [elapsed]"

# PARASITICS COVERAGE
# A driver without parasitics is timed with no wire at all. Every one that drives a load must be in the
# SPEF, so a SPEF from another layout fails here. Drivers of load-free nets (unused Q_N pins) are passed.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set section ""
set sections 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number section]} {
    incr sections
    continue
  }
  if {$line eq ""} {
    continue
  }
  if {$section eq ""} {
    fail "parasitics report: unexpected line '$line'"
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} {
    fail "parasitics report: no single pin named '$line'"
  }
  if {$section eq "partially unannotated"} {
    incr missing
    puts "partly without parasitics: $line"
    continue
  }
  set net [$pin net]
  set loads [expr {$net eq "NULL" ? 0 : [llength [sta::net_load_pins $net]]}]
  if {$loads > 0} {
    incr missing
    if {$missing <= 10} {
      puts "without parasitics: $line drives $loads pins"
    }
  }
}
if {$sections != 2} {
  fail "parasitics report has $sections of its 2 counts"
}
if {$missing > 0} {
  fail "$missing driver pins with loads have no parasitics in $::env(WORST_SPEF)"
}
puts "parasitics cover every driver with a load ([elapsed])"

# OBJECTS
# Macros are kept apart from flops, so SRAM paths form classes of their own. Clock gates end paths at
# their enable and count as flops here. A flop's scan data and reset pins are left out of its functional
# data pins, so scan hops and reset paths fall into classes of their own.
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
set inputs [all_inputs]
set outputs [all_outputs]
if {![llength $macros] || ![llength $flops] || ![dict size $scan_pins]} {
  fail "found [llength $macros] macros, [llength $flops] flops and [dict size $scan_pins] scan flops"
}

proc named {objects pattern} {
  set found {}
  foreach object $objects {
    if {[regexp $pattern [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

# CLASSES
# A path takes the first class that matches it, by the names of its start and end instance or port and
# the end pin. Each class is also searched on its own, so its margin is known even when it is not among
# the worst. The second field names the checks on which the class must have a timed path.
set classes {}
proc class {name checks args} {
  lappend ::classes [dict merge [dict create name $name checks $checks kind {} from {} to {} pin {}] $args]
}
# In shift the constraints hold both resets inactive by case analysis, as the tester does, so no reset path
# is timed there and the class is searched without being required.
if {$mode eq "func"} {
  class "reset recovery and removal" {setup hold} kind reset
} else {
  class "reset recovery and removal" {} kind reset
}
if {$mode eq "func"} {
  class "bus request inputs" {setup hold} from {port {^bus_req_(valid|cmd|data|ecc)}} to {flop .}
  class "lock command inputs" {setup hold} from {port {^core\d_lk_}} to {flop .}
  class "core ready inputs" {setup hold} from {port {^core\d_upd_ready$}} to {flop .}
  class "register port inputs" {setup hold} from {port {^reg_(req|we|addr|wdata)}} to {flop .}
  class "scan inputs" {setup hold} from {port {^scan_in}} pin SCD
  class "bus ready and snoop response outputs" {setup hold} from {flop .} to {port {^bus_(req_ready|rsp_)}}
  class "core update outputs" {setup hold} from {flop .} to {port {^core\d_upd_}}
  class "lock port outputs" {setup hold} from {flop .} to {port {^core\d_lk_}}
  class "register port outputs" {setup hold} from {flop .} to {port {^reg_(ack|rdata)}}
  class "scan outputs" {setup hold} from {flop .} to {port {^scan_out}}
  class "chain 7 lockup flop" {setup hold} kind either pattern {^scan_lockup$}
  class "scan chain hop" {setup hold} from {flop .} pin SCD
  class "register crossing" {setup} kind crossing
  class "SRAM read" {setup hold} from {macro .} to {flop .}
  class "SRAM address, data and enables" {setup hold} from {flop .} to {macro .}
  class "tag compare and bypass" {setup hold} from {flop {^g_bank\[\d\]\.u_tag_pipe\.}} \
    to {flop {^g_bank\[\d\]\.u_tag_pipe\.a3_}}
  class "tag update and decision" {setup hold} from {flop {^g_bank\[\d\]\.u_tag_pipe\.a3_}} to {flop .}
  class "bank to merge buffer" {setup hold} from {flop {^g_bank\[\d\]\.}} to {flop {^u_merge_buf\.}}
  class "ingress fanout" {setup hold} from {flop {^u_ingress\.}} to {flop .}
  class "merge-buffer line data to core ports" {setup hold} \
    from {flop {^u_merge_buf\.g_entry\[\d+\]\.u_entry\.g_lane\[\d+\]\.data}} to {flop {^g_core\[\d\]\.u_core_port\.}}
  class "merge-buffer entry state to core ports" {setup hold} from {flop {^u_merge_buf\.}} \
    to {flop {^g_core\[\d\]\.u_core_port\.}}
  class "core port beat and check byte" {setup hold} from {flop {^g_core\[\d\]\.u_core_port\.}} \
    to {flop {^g_core\[\d\]\.u_core_port\.}}
} else {
  class "scan inputs" {setup hold} from {port {^scan_in}} pin SCD
  class "scan outputs" {setup hold} from {flop .} to {port {^scan_out}}
  class "other inputs" {setup hold} from {port .} to {flop .}
  class "other outputs" {setup hold} from {flop .} to {port .}
  class "chain 7 lockup flop" {setup hold} kind either pattern {^scan_lockup$}
  class "scan chain hop" {setup hold} from {flop .} pin SCD
  class "register crossing" {setup hold} kind crossing
}

# Objects of one side of a class, {kind pattern}: ports, macros, flops, or the end pins of flops.
proc members {term {pin ""}} {
  lassign $term kind pattern
  switch $kind {
    port {
      return [concat [named $::inputs $pattern] [named $::outputs $pattern]]
    }
    macro {
      return [named $::macros $pattern]
    }
    flop {
      return [named $::flops $pattern]
    }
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
  fail "unknown kind $kind"
}

# Searches of one class, each a list of find_timing_paths options.
proc searches {class} {
  set name [dict get $class name]
  switch [dict get $class kind] {
    reset {
      return [list [list -to [all_registers -async_pins]]]
    }
    either {
      set objects [members [list flop [dict get $class pattern]]]
      if {![llength $objects]} {
        fail "class $name: no flop matches [dict get $class pattern]"
      }
      return [list [list -from $objects] [list -to $objects]]
    }
    crossing {
      set found {}
      foreach launch [all_clocks] {
        foreach capture [all_clocks] {
          if {$launch eq $capture} {
            continue
          }
          set pins {}
          foreach cell [all_registers -clock $capture] {
            set cell_name [get_full_name $cell]
            if {[dict exists $::functional_pins $cell_name]} {
              lappend pins {*}[dict get $::functional_pins $cell_name]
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
    if {![llength $objects]} {
      fail "class $name: nothing matches its $option side"
    }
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

proc short {name} {
  regsub {\$_[A-Za-z0-9_]+$} $name ""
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

# Clock arrival at the start register: the arrival of the clock pin's rising edge, and its latency from
# the clock edge that causes it (a falling edge for an inverted clock). Both are empty for a port.
proc launch_clock {start} {
  if {[$start is_top_level_port]} {
    return {"" ""}
  }
  foreach clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_clock == 1"] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $::side]
    if {$path ne "NULL" && [regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      return [list [ns [$path arrival]] [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]]
    }
  }
  return {"" ""}
}

# Start, end, slack, clocks and the make-up of the data path: the launch arc, cells, buffers and wire.
proc describe {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set figures [dict create start [owner $start] end [owner $finish] start_pin [get_full_name $start] \
    end_pin [get_full_name $finish] slack [ns [$end slack]] start_kind [kind_of $start] \
    end_kind [kind_of $finish] role [$end check_role]]
  foreach key {start_clock end_clock} property {startpoint_clock endpoint_clock} {
    set clock [get_property $end $property]
    dict set figures $key [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
  }
  lassign [launch_clock $start] launch_time launch
  dict set figures launch $launch
  dict set figures capture [ns [$end target_clk_delay]]
  dict set figures arrival [ns [$end data_arrival_time]]
  dict set figures required [ns [$end data_required_time]]

  set points [get_property $end points]
  set first [lindex $points 0]
  set previous_pin [get_property $first pin]
  set previous_time [get_property $first arrival]
  set origin [expr {$launch_time eq "" ? $previous_time : $launch_time}]
  dict set figures launch_arc [expr {$previous_time - $origin}]
  dict set figures start_arrival $previous_time
  dict set figures launch_cell [expr {[$start is_top_level_port] ? "input port" : [get_property [$start instance] ref_name]}]
  set cells {}
  set cell_time 0.0
  set buffer_time 0.0
  set wire_time 0.0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set step [expr {$time - $previous_time}]
    if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
        && [$pin instance] eq [$previous_pin instance]} {
      set cell [get_property [$pin instance] ref_name]
      lappend cells [list $step $cell [get_full_name [$pin instance]]]
      set cell_time [expr {$cell_time + $step}]
      if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        set buffer_time [expr {$buffer_time + $step}]
      }
    } else {
      set wire_time [expr {$wire_time + $step}]
    }
    set previous_pin $pin
    set previous_time $time
  }
  dict set figures data [expr {$previous_time - $origin}]
  dict set figures cells [llength $cells]
  dict set figures cell_time $cell_time
  dict set figures buffer_time $buffer_time
  dict set figures wire_time $wire_time
  dict set figures longest [lrange [lsort -real -decreasing -index 0 $cells] 0 2]
  return $figures
}

proc classify {figures} {
  foreach class $::classes {
    if {[matches $class $figures]} {
      return [dict get $class name]
    }
  }
  set units {}
  foreach name [list [dict get $figures start] [dict get $figures end]] \
          kind [list [dict get $figures start_kind] [dict get $figures end_kind]] {
    if {$kind eq "port"} {
      lappend units port
    } elseif {[regexp {^g_[a-z]+\[\d+\]\.(u_[a-z_]+)} $name -> unit] || [regexp {^(u_[a-z_]+)\.} $name -> unit]} {
      lappend units $unit
    } else {
      lappend units top
    }
  }
  return "[lindex $units 0] to [lindex $units 1]"
}

proc matches {class figures} {
  set end_pin [lindex [split [dict get $figures end_pin] /] end]
  set registers [expr {[dict get $figures start_kind] ne "port" && [dict get $figures end_kind] ne "port"}]
  switch [dict get $class kind] {
    reset {
      return [expr {[dict get $figures role] in {recovery removal}}]
    }
    either {
      set pattern [dict get $class pattern]
      return [expr {[regexp $pattern [dict get $figures start]] || [regexp $pattern [dict get $figures end]]}]
    }
    crossing {
      return [expr {$registers && $end_pin ni {SCD SCE} && [dict get $figures start_clock] ne [dict get $figures end_clock]}]
    }
  }
  if {[dict get $class pin] ne ""} {
    if {$end_pin ne [dict get $class pin]} {
      return 0
    }
  } elseif {[dict get $figures end_kind] eq "flop" && $end_pin in {SCD SCE}} {
    return 0
  }
  foreach side {from to} name [list [dict get $figures start] [dict get $figures end]] \
          kind [list [dict get $figures start_kind] [dict get $figures end_kind]] {
    set term [dict get $class $side]
    if {[llength $term] && ([lindex $term 0] ne $kind || ![regexp [lindex $term 1] $name])} {
      return 0
    }
  }
  return 1
}

# What sets the delay, in one line of the tables.
proc makeup {figures} {
  set parts {}
  if {[dict get $figures start_kind] eq "macro"} {
    lappend parts [format "SRAM clock to output %.2f" [dict get $figures launch_arc]]
  } elseif {[dict get $figures start_kind] eq "port"} {
    lappend parts [format "input arrival %.2f" [dict get $figures start_arrival]]
  } else {
    lappend parts [format "clock to Q %.2f" [dict get $figures launch_arc]]
  }
  set cells [format "%d cells %.2f" [dict get $figures cells] [dict get $figures cell_time]]
  if {[dict get $figures buffer_time] >= 0.005} {
    append cells [format " (buffers %.2f)" [dict get $figures buffer_time]]
  }
  lappend parts $cells
  set data [dict get $figures data]
  set share [expr {$data > 0 ? 100.0 * [dict get $figures wire_time] / $data : 0.0}]
  lappend parts [format "wire %.2f (%.0f%%)" [dict get $figures wire_time] $share]
  if {[llength [dict get $figures longest]]} {
    lassign [lindex [dict get $figures longest] 0] step cell
    lappend parts [format "largest %s %.2f" [string range $cell 7 end] $step]
  }
  if {[dict get $figures launch] ne "" && [dict get $figures end_kind] ne "port"
      && [dict get $figures start_clock] eq [dict get $figures end_clock]} {
    lappend parts [format "capture clock %+.2f" [expr {[dict get $figures capture] - [dict get $figures launch]}]]
  }
  return [join $parts ", "]
}

proc clocks {figures} {
  set launch port
  if {[dict get $figures launch] ne ""} {
    set launch [format %.2f [dict get $figures launch]]
  }
  return [format "%s / %.2f" $launch [dict get $figures capture]]
}

proc show {label figures} {
  puts [format "%s  slack %+.3f  %s" $label [dict get $figures slack] [dict get $figures class]]
  set launch "[dict get $figures start_clock] at the port"
  if {[dict get $figures launch] ne ""} {
    set launch [format "%s at %.3f" [dict get $figures start_clock] [dict get $figures launch]]
  }
  puts [format "  start    %s (%s, clock %s)" [dict get $figures start_pin] [dict get $figures start_kind] $launch]
  puts [format "  end      %s (%s, %s check, clock %s at %.3f)" [dict get $figures end_pin] [dict get $figures end_kind] \
    [dict get $figures role] [dict get $figures end_clock] [dict get $figures capture]]
  puts [format "  arrival  %.3f  required %.3f  data path %.3f" [dict get $figures arrival] [dict get $figures required] \
    [dict get $figures data]]
  puts [format "  launch   %.3f %s, start arrival %.3f" [dict get $figures launch_arc] [dict get $figures launch_cell] \
    [dict get $figures start_arrival]]
  puts [format "  cells    %d, %.3f, of which buffers and delay cells %.3f" [dict get $figures cells] \
    [dict get $figures cell_time] [dict get $figures buffer_time]]
  puts [format "  wire     %.3f" [dict get $figures wire_time]]
  foreach cell [dict get $figures longest] {
    lassign $cell step type instance
    puts [format "  longest  %.3f %s %s" $step $type $instance]
  }
}

# TABLE ROWS
# Rows are written as reStructuredText list-table rows, so that a run record takes them as they are.
set rst [open $::env(WORST_RST) w]
proc row {cells} {
  set first 1
  foreach cell $cells {
    puts $::rst [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
}
proc table {title header} {
  puts $::rst "$title\n"
  puts $::rst ".. list-table::\n   :header-rows: 1\n"
  row $header
}
proc literal {name} {
  return "``[short $name]``"
}

# WORST PATHS
# Ask for more paths than needed, since several endpoints can sit on one instance (D and SCD of a flop).
set ends [find_timing_paths -path_delay $side -group_path_count [expr {$count * 8}] -endpoint_path_count 1 \
  -sort_by_slack]
set seen {}
set worst {}
foreach end $ends {
  set figures [describe $end]
  if {[dict exists $seen [dict get $figures end]]} {
    continue
  }
  dict set seen [dict get $figures end] 1
  dict set figures class [classify $figures]
  lappend worst $figures
  if {[llength $worst] == $count} {
    break
  }
}
if {[llength $worst] < $count} {
  fail "found [llength $worst] of $count $check paths"
}
table "Worst $check paths, $mode, $corner" {rank "slack (ns)" start end class "clock latency (ns)" "what sets the delay"}
set rank 0
foreach figures $worst {
  incr rank
  show "$check $mode $corner #$rank" $figures
  row [list $rank [format %+.3f [dict get $figures slack]] [literal [dict get $figures start]] \
    [literal [dict get $figures end]] [dict get $figures class] [clocks $figures] [makeup $figures]]
}
puts "worst $check paths found ([elapsed])"

# WORST PATH OF EACH CLASS
puts $rst ""
table "Worst $check path of each class, $mode, $corner" {class "slack (ns)" start end "clock latency (ns)" "what sets the delay"}
set missed {}
foreach class $classes {
  set name [dict get $class name]
  set searches [searches $class]
  # A new search frees the path ends of the last one, so each is described before the next search.
  set figures {}
  foreach search $searches {
    set end [lindex [find_timing_paths -path_delay $side {*}$search -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack] 0]
    if {$end ne "" && (![dict size $figures] || [ns [$end slack]] < [dict get $figures slack])} {
      set figures [describe $end]
    }
  }
  if {![dict size $figures]} {
    if {$check in [dict get $class checks]} {
      lappend missed $name
      puts "class $name: no timed $check path"
    } else {
      row [list $name "not timed" "" "" "" "$check is not checked on this class"]
    }
    continue
  }
  dict set figures class $name
  show "class $check $mode $corner" $figures
  set found [classify $figures]
  if {$found ne $name} {
    puts "  note     the path also matches the earlier class $found"
  }
  row [list $name [format %+.3f [dict get $figures slack]] [literal [dict get $figures start]] \
    [literal [dict get $figures end]] [clocks $figures] [makeup $figures]]
}
close $rst
if {[llength $missed]} {
  fail "no timed $check path in the classes: [join $missed {, }]"
}
puts "worst $check path of each class found ([elapsed])"
puts "WORST PATHS DONE: $check $mode $corner, worst slack [format %+.3f [dict get [lindex $worst 0] slack]] ns, [elapsed]"

# A check that can't read, trace or measure its inputs exits with 2, a pin over the limit with 1.
proc stop {message} {
  puts "clock tree $::corner $::mode: cannot run: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SESSION
set corner [setting CLOCK_TREE_CORNER ""]
set mode [setting CLOCK_TREE_MODE ""]
if {$corner ni {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}} {
  stop "CLOCK_TREE_CORNER must name a sign-off corner, not '$corner'"
}
if {$mode ni {func shift}} {
  stop "CLOCK_TREE_MODE must be func or shift, not '$mode'"
}
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set out_dir [setting CLOCK_TREE_DIR build/checks/clock_tree]
file mkdir $out_dir
set session ${corner}_$mode

# INPUTS
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one, as sign-off timing does.
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
                           fast_1p32V_m40C fast_1p32V_m55C} $corner]
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
set netlist [setting CLOCK_TREE_NETLIST build/views/sla.v]
set spef [setting CLOCK_TREE_SPEF_DIR build/views]/sla_$corner.spef
set sdc [setting CLOCK_TREE_SDC_DIR constraints]/sla_$mode.sdc
foreach file [list $cell_lib $sram_lib $netlist $spef $sdc] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# LIMIT
# The limit is the constraints' own clock-path max transition, or the specification's 0.150 ns where
# they have none. CLOCK_TREE_LIMIT can tighten it, never loosen it.
set handle [open $sdc]
set constraint_limits {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    foreach word [regexp -all -inline {\S+} $line] {
      if {[string is double -strict $word]} {
        lappend constraint_limits $word
        break
      }
    }
  }
}
close $handle
if {[llength $constraint_limits]} {
  set limit [tcl::mathfunc::min {*}$constraint_limits]
  set limit_source "[file tail $sdc]"
} else {
  set limit 0.150
  set limit_source "specification"
}
set tighter [setting CLOCK_TREE_LIMIT ""]
if {$tighter ne ""} {
  if {![string is double -strict $tighter] || $tighter <= 0 || $tighter > $limit} {
    stop "CLOCK_TREE_LIMIT $tighter ns is not a positive figure within the $limit_source limit of $limit ns"
  }
  set limit $tighter
  set limit_source "CLOCK_TREE_LIMIT"
}

# DESIGN
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $netlist
link_design sla
set_cmd_units -time ns -capacitance pF

# Parasitics and constraints must match the netlist exactly, or slews come from a partly empty network.
set read_log $out_dir/${session}_read.log
log_begin $read_log
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
log_end
set handle [open $read_log]
set unmatched [regexp -all -line -inline {^Warning.*$} [read $handle]]
close $handle
if {[llength $unmatched]} {
  stop "[llength $unmatched] warnings on reading $spef and $sdc against $netlist, first: [lindex $unmatched 0]"
}

# TRACE
# The trees are walked net by net from the clock ports, so that no mode's case analysis can hide a pin.
# Pins of a cell are classed by its Liberty: a buffer or inverter is a tree cell, a cell whose clock
# pin drives an output is a clock gate, a register clock pin is a sink. A clock net that reaches any
# other pin of a sequential cell (a gate enable, D, SCD or reset) is listed, not measured.
array set kind {}     ;# pin name -> port, tree, gate, lockup, flop, sram, antenna
array set pin_clock {}
array set parity {}   ;# 1 where the clock reaches the pin inverted
array set object {}
set data_pins {}
set logic_cells {}

# Lockup flop and the inverter that clocks it
set lockup_flop [get_cells -quiet scan_lockup]
set lockup_clock_pin ""
set lockup_inverter ""
if {$lockup_flop ne ""} {
  set lockup_clock_pin [get_full_name [get_pins scan_lockup/CLK]]
  set lockup_driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins scan_lockup/CLK]] \
                       -filter "direction == output"]
  if {[llength $lockup_driver] == 1} {
    set lockup_inverter [get_full_name [get_cells -of_objects $lockup_driver]]
  }
}

proc record {pin name pin_kind clock inverted} {
  global kind pin_clock parity object
  if {[info exists kind($name)]} {
    if {$pin_clock($name) ne $clock} {
      stop "$name is reached by both $pin_clock($name) and $clock"
    }
    return 0
  }
  set kind($name) $pin_kind
  set pin_clock($name) $clock
  set parity($name) $inverted
  set object($name) $pin
  return 1
}

# Liberty facts of each cell and pin type, looked up once
proc cell_facts {cell} {
  global cell_fact
  set ref [get_property $cell ref_name]
  if {![info exists cell_fact($ref)]} {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell eq ""} {
      stop "[get_full_name $cell] ($ref) has no Liberty cell"
    }
    set register 0
    foreach library_pin [get_lib_pins -of_objects $library_cell] {
      if {[get_property $library_pin is_register_clock]} {
        set register 1
      }
    }
    set cell_fact($ref) [dict create memory [get_property $library_cell is_memory] \
      buffer [get_property $library_cell is_buffer] inverter [get_property $library_cell is_inverter] \
      gate [get_property $cell is_clock_gate] register $register]
  }
  return $cell_fact($ref)
}

proc pin_facts {pin cell} {
  global pin_fact
  set key [get_property $cell ref_name]/[get_property $pin lib_pin_name]
  if {![info exists pin_fact($key)]} {
    set library_pin [get_lib_pins -of_objects [get_property $cell liberty_cell] \
                       -filter "name == [get_property $pin lib_pin_name]"]
    if {[llength $library_pin] != 1} {
      stop "no Liberty pin for [get_full_name $pin]"
    }
    set pin_fact($key) [dict create clock [get_property $library_pin is_clock] \
      register_clock [get_property $library_pin is_register_clock]]
  }
  return $pin_fact($key)
}

set queue {}
foreach clock {clk reg_clk} {
  set port [get_ports -quiet $clock]
  if {$port eq ""} {
    stop "no port $clock"
  }
  record $port $clock port $clock 0
  set net [get_nets -quiet $clock]
  if {$net eq "" || [lsearch -exact [get_full_name [get_ports -quiet -of_objects $net]] $clock] < 0} {
    stop "no net on port $clock"
  }
  lappend queue [list $net $clock 0]
}

while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net clock inverted
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    record $port [get_full_name $port] port $clock $inverted
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set facts [cell_facts $cell]
    set clock_pin [pin_facts $pin $cell]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[dict get $facts memory]} {
      if {[dict get $clock_pin register_clock]} {
        record $pin $name sram $clock $inverted
      } else {
        lappend data_pins $name
      }
    } elseif {[dict get $clock_pin register_clock]} {
      record $pin $name [expr {$name eq $lockup_clock_pin ? "lockup" : "flop"}] $clock $inverted
    } elseif {[dict get $facts gate]} {
      if {![dict get $clock_pin clock] || [llength $outputs] != 1} {
        lappend data_pins $name
        continue
      }
      record $pin $name gate $clock $inverted
      if {[record $outputs [get_full_name $outputs] gate $clock $inverted]} {
        lappend queue [list [get_nets -of_objects $outputs] $clock $inverted]
      }
    } elseif {[dict get $facts register]} {
      lappend data_pins $name
    } elseif {![llength $outputs]} {
      record $pin $name antenna $clock $inverted
    } elseif {[dict get $facts buffer] || [dict get $facts inverter]} {
      set pin_kind [expr {$cell_name eq $lockup_inverter ? "lockup" : "tree"}]
      set next [expr {$inverted eq "unknown" ? "unknown" : $inverted ^ [dict get $facts inverter]}]
      record $pin $name $pin_kind $clock $inverted
      if {[record $outputs [get_full_name $outputs] $pin_kind $clock $next]} {
        lappend queue [list [get_nets -of_objects $outputs] $clock $next]
      }
    } else {
      # Any other gate on a clock net passes the clock on, so its pins belong to the tree. The phase
      # through it is not known, and the check stops below if a sink lies behind it.
      lappend logic_cells $cell_name
      record $pin $name tree $clock $inverted
      foreach output $outputs {
        if {[record $output [get_full_name $output] tree $clock unknown]} {
          lappend queue [list [get_nets -of_objects $output] $clock unknown]
        }
      }
    }
  }
}

proc count_of {pin_kind} {
  global kind
  set total 0
  foreach name [array names kind] {
    if {$kind($name) eq $pin_kind} {
      incr total
    }
  }
  return $total
}

# SANITY
# Every flop and SRAM must be a sink of one of the two trees.
set flops 0
set srams 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[dict get [cell_facts $cell] memory]} {
    incr srams
  } else {
    incr flops
  }
}
set lockup_flops [expr {$lockup_clock_pin ne "" && [info exists kind($lockup_clock_pin)]}]
if {[count_of flop] + $lockup_flops != $flops} {
  stop "[expr {[count_of flop] + $lockup_flops}] flop clock pins traced, but the netlist has $flops flops"
}
if {[count_of sram] != $srams || $srams != 10} {
  stop "[count_of sram] SRAM clock pins traced, but the netlist has $srams SRAMs and the plan ten"
}
if {$lockup_flop eq "" || !$lockup_flops || $lockup_inverter eq ""} {
  stop "the lockup flop scan_lockup and the inverter that clocks it were not found on a clock tree"
}
if {$pin_clock($lockup_clock_pin) ne "reg_clk" || $parity($lockup_clock_pin) ne "1"} {
  stop "scan_lockup is not clocked by the falling edge of reg_clk"
}
foreach name [array names kind] {
  if {$kind($name) in {flop sram lockup} && $parity($name) eq "unknown"} {
    stop "the clock phase at $name is unknown (logic cells on the tree: [lsort -unique $logic_cells])"
  }
}

# Every driver on the trees must have parasitics.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
foreach line [split $unannotated "\n"] {
  set name [string trim $line]
  if {[info exists kind($name)]} {
    stop "$name drives a clock net without parasitics in $spef"
  }
}

# The timer's own clock network must hold no pin that the trace missed. Pins that the trace holds and
# the timer does not are expected only where a mode's case analysis stops a clock.
set missed {}
set timed 0
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    incr timed
    if {![info exists kind([get_full_name $pin])]} {
      lappend missed [get_full_name $pin]
    }
  }
}
if {[llength $missed]} {
  stop "[llength $missed] pins of the timed clock network were not traced, first: [lindex $missed 0]"
}
set untimed [expr {[array size kind] - [count_of port] - $timed}]

# SLEW
set measured {}
foreach name [array names kind] {
  set rise [get_property $object($name) slew_max_rise]
  set fall [get_property $object($name) slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    stop "no slew at $name (rise '$rise', fall '$fall')"
  }
  lappend measured [list $name [expr {max($rise, $fall)}] $rise $fall]
}
if {![llength $measured]} {
  stop "no clock pins found"
}
set measured [lsort -real -decreasing -index 1 $measured]

set over {}
array set kind_worst {}
foreach entry $measured {
  lassign $entry name worst
  if {$worst > $limit} {
    lappend over $entry
  }
  if {![info exists kind_worst($kind($name))]} {
    set kind_worst($kind($name)) $entry
  }
}

foreach entry [lrange $measured 0 4] {
  lassign $entry name worst rise fall
  puts [format "clock slew worst %s %s: %s %s %s rise %.4f fall %.4f ns" $corner $mode $name \
          $kind($name) $pin_clock($name) $rise $fall]
}
foreach pin_kind {port tree gate lockup flop sram antenna} {
  if {[info exists kind_worst($pin_kind)]} {
    lassign $kind_worst($pin_kind) name worst
    puts [format "clock slew by kind %s %s %s: pins %d worst %.4f ns at %s" $corner $mode $pin_kind \
            [count_of $pin_kind] $worst $name]
  } else {
    puts [format "clock slew by kind %s %s %s: pins 0" $corner $mode $pin_kind]
  }
}
foreach entry [lrange $over 0 19] {
  lassign $entry name worst
  puts [format "clock slew over the limit: %s %s %s %.4f ns" $name $kind($name) $pin_clock($name) $worst]
}
if {[llength $over] > 20} {
  puts "clock slew over the limit: [expr {[llength $over] - 20}] more pins"
}
if {[llength $data_pins]} {
  puts "clock tree $corner $mode: note: [llength $data_pins] non-clock pins on clock nets are not measured,\
    first [lindex $data_pins 0]"
}
if {$untimed} {
  puts "clock tree $corner $mode: note: $untimed traced pins are outside the timed clock network"
}
if {[llength $logic_cells]} {
  puts "clock tree $corner $mode: note: logic cells on the tree: [lsort -unique $logic_cells]"
}

# LATENCY
# A sink's latency is its clock arrival midway between early and late, from the clock edge that makes
# its active rising edge: the falling source edge where the tree inverts, as at the lockup flop.
proc latency {name} {
  global object pin_clock parity
  set early [get_property $object($name) arrival_min_rise]
  set late [get_property $object($name) arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no clock arrival at $name"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $pin_clock($name)] waveform] $parity($name)]]
  return [expr {($early + $late) / 2 - $edge}]
}

array set sink_latencies {}
foreach name [array names kind] {
  if {$kind($name) in {flop sram}} {
    lappend sink_latencies($pin_clock($name),$kind($name)) [latency $name]
  }
}
array set mean_latency {}
foreach clock {clk reg_clk} {
  foreach sink {flop sram} {
    if {![info exists sink_latencies($clock,$sink)]} {
      continue
    }
    set values $sink_latencies($clock,$sink)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean_latency($clock,$sink) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock latency %s %s %s %s: sinks %d min %.4f mean %.4f max %.4f skew %.4f ns" $corner $mode \
            $clock $sink [llength $values] $low $mean_latency($clock,$sink) $high [expr {$high - $low}]]
  }
  if {[info exists mean_latency($clock,sram)] && [info exists mean_latency($clock,flop)]} {
    puts [format "clock sram lead %s %s %s: %.4f ns" $corner $mode $clock \
            [expr {$mean_latency($clock,flop) - $mean_latency($clock,sram)}]]
  }
}

# LOCKUP JUNCTION
# In shift the chain 7 data leaves the last reg_clk flop, waits in the lockup flop for the falling
# edge, and enters the first clk flop. The walk steps over the buffers and delay cells between them.
proc scan_neighbour {pin direction} {
  set net [get_nets -of_objects $pin]
  for {set step 0} {$step < 50} {incr step} {
    if {$direction eq "back"} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      set facts [cell_facts $cell]
      if {[dict get $facts register]} {
        return [get_full_name $cell]
      }
      if {![dict get $facts buffer]} {
        stop "the scan path into scan_lockup passes [get_full_name $cell], not a buffer"
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} {
        stop "the scan path out of scan_lockup has [llength $loads] loads on [get_full_name $net]"
      }
      set cell [get_cells -of_objects $loads]
      set facts [cell_facts $cell]
      if {[dict get $facts register]} {
        if {[get_property $loads lib_pin_name] ne "SCD"} {
          stop "the scan path out of scan_lockup ends on [get_full_name $loads], not a scan input"
        }
        return [get_full_name $cell]
      }
      if {![dict get $facts buffer]} {
        stop "the scan path out of scan_lockup passes [get_full_name $cell], not a buffer"
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  stop "the scan path around scan_lockup is longer than 50 cells"
}

if {$mode eq "shift"} {
  set before [scan_neighbour [get_pins scan_lockup/SCD] back]
  set after [scan_neighbour [get_pins scan_lockup/Q] forward]
  set before_pin [get_full_name [get_pins -of_objects [get_cells $before] -filter "is_register_clock == 1"]]
  set after_pin [get_full_name [get_pins -of_objects [get_cells $after] -filter "is_register_clock == 1"]]
  if {$pin_clock($before_pin) ne "reg_clk" || $pin_clock($after_pin) ne "clk"} {
    stop "scan_lockup sits between $before ($pin_clock($before_pin)) and $after ($pin_clock($after_pin))"
  }
  set before_latency [latency $before_pin]
  set after_latency [latency $after_pin]
  set lockup_latency [latency $lockup_clock_pin]
  puts [format "clock junction %s %s chain 7: reg_clk flop %.4f ns lockup %.4f ns clk flop %.4f ns\
    clk minus reg_clk %.4f ns" $corner $mode $before_latency $lockup_latency $after_latency \
    [expr {$after_latency - $before_latency}]]
  puts "clock junction $corner $mode cells: $before scan_lockup $after"
}

# VERDICT
puts [format "clock pins %s %s: port %d tree %d gate %d lockup %d flop %d sram %d antenna %d" $corner $mode \
        [count_of port] [count_of tree] [count_of gate] [count_of lockup] [count_of flop] [count_of sram] \
        [count_of antenna]]
lassign [lindex $measured 0] worst_pin worst
set verdict [expr {[llength $over] ? "fail ([llength $over] pins over the limit)" : "pass"}]
puts [format "clock slew %s %s: %d pins, worst %.4f ns at %s (limit %.3f ns, %s): %s" $corner $mode \
        [llength $measured] $worst $worst_pin $limit $limit_source $verdict]
exit [expr {[llength $over] ? 1 : 0}]

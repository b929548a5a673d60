set step $::env(VIEW_CHECK_STEP)

proc fail {message} {
  puts "check_liberty_views: $message"
  exit 1
}

proc port_group {name} {
  if {[regexp {^(core\d+_(upd|lk))_} $name -> group]} { return $group }
  switch -glob -- $name {
    bus_req_* { return bus_req }
    bus_rsp_* { return bus_rsp }
    reg_* { return reg }
    scan_* - test_mode { return scan_test }
    rst_n { return reset }
  }
  return other
}

proc slack_text {value} {
  if {$value eq "" || abs($value) >= 1e20} { return none }
  return [format %.6f $value]
}

# For every port that no clock enters: its direction and the worst setup and hold slack in ns of the
# paths from it (an input) or to it (an output), first of the paths that end at a timing check or an
# output delay, then of those under set_max_delay or set_min_delay.
proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay min_max]
    } else {
      set ends [find_timing_paths -to $port -path_delay min_max]
    }
    set worst {}
    foreach end $ends {
      set key [$end min_max],[expr {[$end is_path_delay] ? "path_delay" : "check"}]
      set slack [get_property $end slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    set values [list $direction]
    foreach key {max,check max,path_delay min,check min,path_delay} {
      lappend values [slack_text [expr {[dict exists $worst $key] ? [dict get $worst $key] : ""}]]
    }
    dict set found $name $values
  }
  return $found
}

proc read_lines {path} {
  if {![file readable $path]} { fail "can't read $path" }
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

# FLAT BLOCK
if {$step eq "flat"} {
  foreach lib $::env(VIEW_CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_CHECK_NETLIST)
  link_design sla
  read_spef $::env(VIEW_CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_CHECK_SDC)

  # The port budgets count from the clock pin that at_mean_arrival picks, at its late arrival for
  # -max and its early arrival for -min. The model top needs both.
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} { fail "$name has no reference register in the flat block" }
    set pin [lindex $words $index+1]
    lappend lines [format "reference %s %s %.6f %.6f" $name [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }

  set slacks [port_slacks]
  dict for {name values} $slacks {
    lappend lines "port $name [join $values]"
  }
  lappend lines "end [dict size $slacks]"
  set handle [open $::env(VIEW_CHECK_OUT) w]
  puts $handle [join $lines \n]
  close $handle
  puts "check_liberty_views: flat $::env(VIEW_CHECK_CORNER), [dict size $slacks] ports"
  exit 0
}

# MODEL TOP AND COMPARISON
if {$step eq "model"} {
  set corner $::env(VIEW_CHECK_CORNER)
  set bound [expr {$::env(VIEW_CHECK_BOUND_PS) / 1000.0}]
  set out $::env(VIEW_CHECK_OUT)
  file mkdir $out

  set flat {}
  set reference {}
  set lines [read_lines $::env(VIEW_CHECK_FLAT)]
  if {![regexp {^end (\d+)$} [lindex $lines end] -> count]} { fail "$::env(VIEW_CHECK_FLAT) is cut short" }
  foreach line [lrange $lines 0 end-1] {
    switch -- [lindex $line 0] {
      reference { dict set reference [lindex $line 1] [dict create max [lindex $line 3] min [lindex $line 4]] }
      port { dict set flat [lindex $line 1] [lrange $line 2 6] }
      default { fail "unparsed line in $::env(VIEW_CHECK_FLAT): $line" }
    }
  }
  if {[dict size $flat] != $count} { fail "$::env(VIEW_CHECK_FLAT) holds [dict size $flat] of $count ports" }

  # The cell library gives the driving cell of the constraints.
  foreach lib $::env(VIEW_CHECK_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(VIEW_CHECK_MODEL)
  set cell [get_lib_cells -quiet */sla]
  if {[llength $cell] != 1} { fail "$::env(VIEW_CHECK_MODEL) gives [llength $cell] cells named sla" }
  set library [get_name [get_property $cell library]]

  # One instance of the model, each pin on a top port of its own name
  set names {}
  set declarations {}
  set connections {}
  foreach port [get_lib_pins $library/sla/*] {
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set top $out/model_top.v
  set handle [open $top w]
  puts $handle "// Written by scripts/check_liberty_views.tcl from [file tail $::env(VIEW_CHECK_MODEL)]"
  puts $handle "module sla_model ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  sla u_sla (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design sla_model

  # PORT BUDGETS
  # The functional constraints are read unchanged, drivers, loads and derates included, but every port
  # delay is moved so that it counts from the same time as in the flat block. There the budgets count
  # from a register's clock pin, whose arrival is derated late for -max and early for -min. In the top
  # at_mean_arrival finds no register but the model's own clock pin, which is only the port driver's
  # delay after the edge. One mean arrival for both sides would be off by half the derate's spread on
  # the clock tree, 0.13 ns at the slow corner.
  proc reference_shift {clock pin side} {
    if {![dict exists $::reference $clock]} { fail "the flat block has no reference for $clock" }
    set top 0.0
    if {$pin ne ""} { set top [get_property $pin arrival_${side}_rise] }
    expr {[dict get $::reference $clock $side] - $top}
  }

  proc shifted_delay {command sign arguments} {
    set clock ""
    set pin ""
    set sides {max min}
    set words {}
    set value ""
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr i]]; lappend words -clock $clock }
        -reference_pin { set pin [lindex $arguments [incr i]]; lappend words -reference_pin $pin }
        -max - -min { set sides [string range $word 1 end] }
        default {
          if {$value eq "" && [string is double -strict $word]} {
            set value $word
            lappend words @value
          } else {
            lappend words $word
          }
        }
      }
    }
    if {$value eq "" || $clock eq ""} { fail "can't move the port delay '$arguments'" }
    foreach side $sides {
      set moved [expr {$value + $sign * [reference_shift $clock $pin $side]}]
      $command -$side {*}[lreplace $words [lsearch -exact $words @value] [lsearch -exact $words @value] $moved]
    }
  }

  rename set_input_delay model_set_input_delay
  rename set_output_delay model_set_output_delay
  proc set_input_delay {args} { shifted_delay model_set_input_delay 1 $args }
  proc set_output_delay {args} { shifted_delay model_set_output_delay -1 $args }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_CHECK_SDC)

  # COMPARISON
  set slacks [port_slacks]
  set groups {}
  set over {}
  set exceptions {}
  set table {}
  set compared 0
  set worst [list 0.0 "" ""]
  foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $slacks]]]] {
    set group [port_group $name]
    if {![dict exists $groups $group ports]} { dict set groups $group ports 0 }
    dict set groups $group ports [expr {[dict get $groups $group ports] + 1}]
    if {![dict exists $slacks $name]} { lappend over [list 1e9 "$name: no such pin on the model"]; continue }
    if {![dict exists $flat $name]} { lappend over [list 1e9 "$name: no such port on the flat block"]; continue }
    set flat_values [lassign [dict get $flat $name] flat_direction]
    set model_values [lassign [dict get $slacks $name] model_direction]
    if {$flat_direction ne $model_direction} {
      lappend over [list 1e9 "$name: $flat_direction in the block, $model_direction on the model"]
      continue
    }
    set pin [format "%.3f pF" [get_property [get_lib_pins $library/sla/$name] capacitance]]
    foreach {side kind} {setup check setup path_delay hold check hold path_delay} flat_slack $flat_values model_slack $model_values {
      if {$flat_slack eq "none" && $model_slack eq "none"} continue
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        lappend over [list 1e9 "$name $side: $flat_slack in the block, $model_slack on the model ($kind)"]
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      set line [format "%s %s: %.4f ns in the block, %.4f ns on the model, %+.1f ps (pin %s)" \
        $name $side $flat_slack $model_slack [expr {$difference * 1000}] $pin]
      lappend table [format "%-24s %-5s %-10s %10.4f %10.4f %+8.1f %s" $name $side $kind $flat_slack $model_slack \
        [expr {$difference * 1000}] $pin]

      # A model carries the clock latency inside its check arcs, where set_max_delay -ignore_clock_latency
      # can't take it out again, so these paths are listed beside the comparison instead of in it.
      if {$kind eq "path_delay"} {
        lappend exceptions "$line, under a path delay"
        continue
      }
      incr compared
      foreach {view slack} [list flat $flat_slack model $model_slack] {
        if {![dict exists $groups $group $side$view] || $slack < [dict get $groups $group $side$view]} {
          dict set groups $group $side$view $slack
        }
      }
      if {![dict exists $groups $group ${side}diff] || abs($difference) > abs([dict get $groups $group ${side}diff])} {
        dict set groups $group ${side}diff $difference
      }
      if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $name $side] }
      if {abs($difference) > $bound} { lappend over [list [expr {abs($difference)}] $line] }
    }
  }

  set lines {}
  lappend lines [format "%-10s %5s %10s %10s %8s %10s %10s %8s" group ports "setup blk" "model" "most ps" \
    "hold blk" "model" "most ps"]
  dict for {group values} $groups {
    set row [format "%-10s %5d" $group [dict get $values ports]]
    foreach side {setup hold} {
      foreach key {flat model} {
        set text none
        if {[dict exists $values $side$key]} { set text [format %.4f [dict get $values $side$key]] }
        append row [format " %10s" $text]
      }
      set text -
      if {[dict exists $values ${side}diff]} { set text [format %+.1f [expr {[dict get $values ${side}diff] * 1000}]] }
      append row [format " %8s" $text]
    }
    lappend lines $row
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] { lappend lines "  [lindex $entry 1]" }
  if {[llength $over] > 20} { lappend lines "  and [expr {[llength $over] - 20}] more" }
  foreach line $exceptions { lappend lines "  not compared: $line" }

  if {!$compared} { fail "no port of $corner has a timed path in both views" }
  lassign $worst difference name side
  set verdict [expr {[llength $over] ? "FAIL, [llength $over] over the bound" : "PASS"}]
  lappend lines [format "liberty view %s: %d ports, %d slacks compared, largest difference %+.1f ps (%s %s), %d path delays not compared, bound %s ps: %s" \
    $corner [dict size $flat] $compared [expr {$difference * 1000}] $name $side [llength $exceptions] \
    $::env(VIEW_CHECK_BOUND_PS) $verdict]
  set handle [open $out/ports.txt w]
  puts $handle [join $table \n]
  close $handle
  set handle [open $out/compare.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  exit 0
}

# VERDICT
if {$step eq "verdict"} {
  set failed 0
  foreach path $::env(VIEW_CHECK_RESULTS) {
    set lines [read_lines $path]
    if {![regexp {^liberty view \S+: .*: (PASS|FAIL)} [lindex $lines end] -> result]} { fail "no summary in $path" }
    puts [join $lines \n]
    if {$result ne "PASS"} { set failed 1 }
  }
  set count [llength $::env(VIEW_CHECK_RESULTS)]
  if {$failed} {
    puts "check_liberty_views: FAIL, the timing model differs from the block"
    exit 1
  }
  puts "check_liberty_views: PASS, $count corners"
  exit 0
}

fail "unknown step $step"

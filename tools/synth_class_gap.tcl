set options [dict create {*}$argv]
set out [dict get $options out]
set top [dict get $options top]
set count [dict get $options count]
file mkdir $out/classes

proc lines_of {path} {
  set channel [open $path r]
  set words [split [string trim [read $channel]] "\n"]
  close $channel
  return $words
}

# SYNTHESIS
# The steps of tools/synth.tcl, so that the netlist comes out equal to the project's own.
set_thread_count [dict get $options threads]
foreach library [dict get $options libs] {
  read_liberty $library
}
read_lef [dict get $options lefs]
set_dont_use [lines_of [dict get $options dont_use]]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set read_options [list -top $top]
foreach folder [dict get $options include] {
  lappend read_options -include $folder
}
read_rtl {*}$read_options [lines_of [dict get $options sources]]
read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.mapped.v
report_results > $out/results.txt
report_checks -path_count 20 > $out/timing.txt

# OBJECTS
source [dict get $options classes]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] 1
}
set macros {}
set flops {}
foreach cell [all_registers -cells] {
  if {[string match RM_* [get_property $cell ref_name]]} {
    lappend macros $cell
    dict set macro_names [flat_name [get_full_name $cell]] 1
  } else {
    lappend flops $cell
  }
}
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *]
lappend flops {*}$gates
set functional_pins {}
set data_pins [all_registers -data_pins]
foreach gate $gates {
  lappend data_pins {*}[get_pins -quiet -of_objects $gate -filter "name == GATE"]
}
foreach pin $data_pins {
  set name [get_full_name $pin]
  set pin_name [lindex [split $name /] end]
  if {$pin_name ni {SCD SCE RESET_B SET_B}} {
    dict lappend functional_pins [string range $name 0 end-[expr {[string length $pin_name] + 1}]] $pin
  }
}
puts "objects: [dict size $ports] ports, [llength $macros] macros, [llength $flops] flops and gates,\
  [dict size $functional_pins] with data pins"

proc named {objects pattern} {
  set found {}
  foreach object $objects {
    if {[regexp $pattern [flat_name [get_full_name $object]]]} {
      lappend found $object
    }
  }
  return $found
}

proc members {term} {
  lassign $term kind pattern
  switch $kind {
    port { return [named [concat [all_inputs] [all_outputs]] $pattern] }
    macro { return [named $::macros $pattern] }
    flop { return [named $::flops $pattern] }
    ends {
      set pins {}
      foreach flop [named $::flops $pattern] {
        set name [get_full_name $flop]
        if {[dict exists $::functional_pins $name]} {
          lappend pins {*}[dict get $::functional_pins $name]
        }
      }
      return $pins
    }
  }
}

# Scan pins are tied in synthesis, so the scan classes have nothing to search here.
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
          if {[llength $pins]} {
            lappend found [list -from [all_registers -clock $launch] -to $pins]
          }
        }
      }
      return $found
    }
  }
  if {[dict get $class pin] eq "SCD"} { return {} }
  set search {}
  if {[llength [dict get $class from]]} {
    lappend search -from [members [dict get $class from]]
  }
  set to [dict get $class to]
  if {[lindex $to 0] eq "flop"} {
    lappend search -to [members [list ends [lindex $to 1]]]
  } elseif {[llength $to]} {
    lappend search -to [members $to]
  }
  foreach {option objects} $search {
    if {![llength $objects]} { return {} }
  }
  return [list $search]
}

# Kind of a start or end pin named in a report
proc kind_of {pin} {
  if {[dict exists $::ports $pin]} { return port }
  set owner [flat_name [join [lrange [split $pin /] 0 end-1] /]]
  if {[dict exists $::macro_names $owner]} { return macro }
  return flop
}

proc owner_of {pin} {
  if {[dict exists $::ports $pin]} { return $pin }
  return [join [lrange [split $pin /] 0 end-1] /]
}

# Object of a pin or port named in a report
proc pin_object {name} {
  if {[dict exists $::ports $name]} {
    return [get_ports $name]
  }
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $found] != 1} {
    error "no single pin named $name"
  }
  return $found
}

# CLASS REPORTS
# Each class's own search, its worst endpoints with one full path each. Every endpoint is then classed by
# the first match, so the table can take each class's worst among the paths that belong to it. The five
# worst of each search are timed again on the same pins without wires (-no_wires). Every path is written
# stage by stage, and the five worst pin by pin with flat names, for the layout's timer.
set table [open $out/endpoints.tsv w]
puts $table "class\tsearch\trank\tslack\tstart\tstart_kind\tend_pin\tend_kind\tfirst_class\tslack_nowire"
set stage_table [open $out/stages.tsv w]
puts $stage_table "class\tsearch\trank\tinstance\tcell\tdelay\tfanout\tload"
set path_table [open $out/paths.tsv w]

proc flat_pin {pin} {
  if {[string first / $pin] < 0} {
    return $pin
  }
  set owner [join [lrange [split $pin /] 0 end-1] /]
  return "[string map {/ .} $owner]/[lindex [split $pin /] end]"
}
set index 0
foreach class $path_classes {
  incr index
  set name [dict get $class name]
  set number 0
  foreach search [searches $class] {
    incr number
    set report $out/classes/[format %02d_%d $index $number].txt
    report_checks {*}$search -path_count $count -format full -digits 4 > $report
    set rank 0
    set start ""
    set start_clock ""
    set pins {}
    set stages {}
    foreach line [lines_of $report] {
      if {[regexp {^Startpoint (\S+), \S+ edge of (\S+)} $line -> start start_clock]
          || [regexp {^Startpoint (\S+)} $line -> start]} {
        set pins [list $start]
        continue
      }
      if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> end slack]} {
        set pending [list $end $slack]
        set stages {}
        continue
      }
      if {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\d+)\s+([\d.]+)\s+[\d.]+\s+(\S+) -> (\S+) \((\S+)\)} $line \
             -> delay fanout load input output cell]} {
        lappend stages [list [join [lrange [split $input /] 0 end-1] /] $cell $delay $fanout $load]
        if {$input ne [lindex $pins 0]} {
          lappend pins $input
        }
        lappend pins [join [lrange [split $input /] 0 end-1] /]/$output
        continue
      }
      if {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\d+)\s+([\d.]+)\s+[\d.]+\s+(\S+) \(port\)} $line \
             -> delay fanout load port]} {
        lappend stages [list $port port $delay $fanout $load]
        continue
      }
      if {[regexp {^\s+\S+\s+slack} $line] && [info exists pending]} {
        lassign $pending end slack
        unset pending
        incr rank
        set end_pin [expr {[dict exists $ports $end] ? "" : [lindex [split $end /] end]}]
        set end_clock $start_clock
        if {[dict get $class kind] eq "crossing"} {
          set end_clock "other"
        }
        set figures [dict create start [owner_of $start] start_kind [kind_of $start] end [owner_of $end] \
          end_kind [kind_of $end] end_pin $end_pin start_clock $start_clock end_clock $end_clock \
          role [expr {$end_pin in {RESET_B SET_B} ? "recovery" : "setup"}]]
        set nowire ""
        if {$rank <= 5} {
          set options [list -from [pin_object $start] -to [pin_object $end]]
          foreach pin [lrange $pins 1 end] {
            if {$pin ne $end} {
              lappend options -through [pin_object $pin]
            }
          }
          set again $out/classes/[format %02d_%d_%d $index $number $rank]_nowire.txt
          report_checks {*}$options -no_wires -path_count 1 -format full -digits 4 > $again
          foreach again_line [lines_of $again] {
            regexp {^Endpoint \S+, slack (\S+)} $again_line -> nowire
          }
        }
        puts $table [join [list $name $number $rank $slack $start [dict get $figures start_kind] $end \
          [dict get $figures end_kind] [classify_path $figures] $nowire] "\t"]
        foreach stage $stages {
          puts $stage_table [join [concat [list $name $number $rank] $stage] "\t"]
        }
        if {$rank <= 5} {
          set flat_pins {}
          foreach pin [concat $pins [list $end]] {
            lappend flat_pins [flat_pin $pin]
          }
          puts $path_table [join [list $name $number $rank [join $flat_pins " "]] "\t"]
        }
      }
    }
    puts "class $name, search $number: $rank endpoints"
  }
}
close $table
close $stage_table
close $path_table
puts "SYNTHESIS CLASSES DONE"

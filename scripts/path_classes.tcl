# PATH CLASSES
# The classes and order of scripts/worst_paths.tcl. A path takes the first class that matches the flat
# names of its start and end and its end pin.
set path_classes {}
proc path_class {name args} {
  lappend ::path_classes [dict merge [dict create name $name kind {} from {} to {} pin {} pattern {}] $args]
}
path_class "reset recovery and removal" kind reset
path_class "bus request inputs" from {port {^bus_req_(valid|cmd|data|ecc)}} to {flop .}
path_class "lock command inputs" from {port {^core\d_lk_}} to {flop .}
path_class "core ready inputs" from {port {^core\d_upd_ready$}} to {flop .}
path_class "register port inputs" from {port {^reg_(req|we|addr|wdata)}} to {flop .}
path_class "scan inputs" from {port {^scan_in}} pin SCD
path_class "bus ready and snoop response outputs" from {flop .} to {port {^bus_(req_ready|rsp_)}}
path_class "core update outputs" from {flop .} to {port {^core\d_upd_}}
path_class "lock port outputs" from {flop .} to {port {^core\d_lk_}}
path_class "register port outputs" from {flop .} to {port {^reg_(ack|rdata)}}
path_class "scan outputs" from {flop .} to {port {^scan_out}}
path_class "chain 7 lockup flop" kind either pattern {^scan_lockup$}
path_class "scan chain hop" from {flop .} pin SCD
path_class "register crossing" kind crossing
path_class "SRAM read" from {macro .} to {flop .}
path_class "SRAM address, data and enables" from {flop .} to {macro .}
path_class "tag compare and bypass" from {flop {^g_bank\[\d\]\.u_tag_pipe\.}} to {flop {^g_bank\[\d\]\.u_tag_pipe\.a3_}}
path_class "tag update and decision" from {flop {^g_bank\[\d\]\.u_tag_pipe\.a3_}} to {flop .}
path_class "bank to merge buffer" from {flop {^g_bank\[\d\]\.}} to {flop {^u_merge_buf\.}}
path_class "ingress fanout" from {flop {^u_ingress\.}} to {flop .}
path_class "merge-buffer line data to core ports" \
  from {flop {^u_merge_buf\.g_entry\[\d+\]\.u_entry\.g_lane\[\d+\]\.data}} to {flop {^g_core\[\d\]\.u_core_port\.}}
path_class "merge-buffer entry state to core ports" from {flop {^u_merge_buf\.}} to {flop {^g_core\[\d\]\.u_core_port\.}}
path_class "core port beat and check byte" from {flop {^g_core\[\d\]\.u_core_port\.}} to {flop {^g_core\[\d\]\.u_core_port\.}}

# NAMES
# Synthesis separates kept modules with a slash, the layout flattens them with dots.
proc flat_name {name} {
  regsub {\$_[A-Za-z0-9_]+$} [string map {/ . \\ ""} $name] ""
}

# MATCHING
# figures: start, start_kind, end, end_kind (port, macro or flop), end_pin, role, start_clock, end_clock
proc class_matches {class figures} {
  set start [flat_name [dict get $figures start]]
  set end [flat_name [dict get $figures end]]
  set end_pin [dict get $figures end_pin]
  set registers [expr {[dict get $figures start_kind] ne "port" && [dict get $figures end_kind] ne "port"}]
  switch [dict get $class kind] {
    reset {
      return [expr {[dict get $figures role] in {recovery removal}}]
    }
    either {
      set pattern [dict get $class pattern]
      return [expr {[regexp $pattern $start] || [regexp $pattern $end]}]
    }
    crossing {
      return [expr {$registers && $end_pin ni {SCD SCE}
                    && [dict get $figures start_clock] ne [dict get $figures end_clock]}]
    }
  }
  if {[dict get $class pin] ne ""} {
    if {$end_pin ne [dict get $class pin]} {
      return 0
    }
  } elseif {[dict get $figures end_kind] eq "flop" && $end_pin in {SCD SCE}} {
    return 0
  }
  foreach side {from to} name [list $start $end] kind [list [dict get $figures start_kind] [dict get $figures end_kind]] {
    set term [dict get $class $side]
    if {[llength $term] && ([lindex $term 0] ne $kind || ![regexp [lindex $term 1] $name])} {
      return 0
    }
  }
  return 1
}

# A path that matches no class is named by the units of its start and end.
proc classify_path {figures} {
  foreach class $::path_classes {
    if {[class_matches $class $figures]} {
      return [dict get $class name]
    }
  }
  set units {}
  foreach side {start end} {
    set name [flat_name [dict get $figures $side]]
    if {[dict get $figures ${side}_kind] eq "port"} {
      lappend units port
    } elseif {[regexp {^g_[a-z]+\[\d+\]\.(u_[a-z_]+)} $name -> unit] || [regexp {^(u_[a-z_]+)\.} $name -> unit]} {
      lappend units $unit
    } else {
      lappend units top
    }
  }
  return "other: [lindex $units 0] to [lindex $units 1]"
}

# FLOW CHECK
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal cell or macro, an
# unconnected supply, an unrouted net, a router DRC marker, or a setup or hold violation in the flow's
# final report that the pending list does not name (keys flow_setup and flow_hold).
set failures {}
proc fail {what} {
  global failures
  lappend failures $what
  puts "FLOW CHECK MISS: $what"
}

# INPUTS
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set sdc_log $::env(CHECK_OUT)/sdc.log
set ::clock_tree_built 1
log_begin $sdc_log
read_sdc $::env(CHECK_SDC)
log_end
# CONSTRAINTS THAT MATCH NOTHING
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {not found|matched no|no objects|no matching} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# UNCONSTRAINED ENDPOINTS AND OTHER SET-UP FAULTS
set setup_log $::env(CHECK_OUT)/check_setup.log
log_begin $setup_log
check_setup -verbose
log_end
set handle [open $setup_log]
set setup_text [string trim [regsub -all -line {^generated-by:.*$} [read $handle] ""]]
close $handle
# Two reports are expected and passed over: rst_n, which is bounded by set_max_delay instead of an
# input delay, and input ports that drive nothing (reserved command bits, unused write data bits).
set block [ord::get_db_block]
set kind ""
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    set kind $text
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay*" $kind] && $name eq "rst_n"} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $kind]} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      continue
    }
  }
  fail "check_setup: $kind $name"
}

# PLACEMENT AND MACROS
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
}

# SUPPLIES
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "supply [$net getName]: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted: [$net getName]"
    }
  }
}
if {$unrouted > 0} {
  fail "$unrouted nets have no wires"
}

# ROUTER DRC
set markers 0
if {![file exists $::env(CHECK_DRC)]} {
  fail "router DRC report $::env(CHECK_DRC) is missing"
} else {
  set handle [open $::env(CHECK_DRC)]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
if {$markers > 0} {
  fail "$markers router DRC markers in $::env(CHECK_DRC)"
}

# SLACK
# Taken from the flow's final report, which times the routed design at both corners.
set pending ""
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  set pending [read $handle]
  close $handle
}
set setup_count ""
set hold_count ""
if {[file exists $::env(CHECK_REPORT)]} {
  set handle [open $::env(CHECK_REPORT)]
  set report [read $handle]
  close $handle
  regexp {setup violation count (\d+)} $report -> setup_count
  regexp {hold violation count (\d+)} $report -> hold_count
}
if {$setup_count eq "" || $hold_count eq ""} {
  fail "no violation counts in $::env(CHECK_REPORT)"
} else {
  puts "flow check: $setup_count setup and $hold_count hold violations, $markers DRC markers, $unrouted unrouted nets"
  if {$setup_count > 0 && ![regexp -line {^flow_setup\s} $pending]} {
    fail "$setup_count setup violations, not pending"
  }
  if {$hold_count > 0 && ![regexp -line {^flow_hold\s} $pending]} {
    fail "$hold_count hold violations, not pending"
  }
}

if {[llength $failures] > 0} {
  puts "FLOW CHECK FAIL: [llength $failures] misses"
  exit 1
}
puts "FLOW CHECK PASS"

# PARASITICS COVERAGE
# A driver without parasitics is timed with no wire at all, so every one that drives a load must be in the
# SPEF. Drivers of load-free nets (unused Q_N pins) are passed. Returns the count of drivers without them.
proc spef_coverage_misses {} {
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
      error "parasitics report: unexpected line '$line'"
    }
    set pin [get_pins -quiet $line]
    if {[llength $pin] != 1} {
      error "parasitics report: no single pin named '$line'"
    }
    if {$section eq "partially unannotated"} {
      incr missing
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
      incr missing
      if {$missing <= 10} {
        puts "without parasitics: $line"
      }
    }
  }
  if {$sections != 2} {
    error "parasitics report has $sections of its 2 counts"
  }
  return $missing
}

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate, over 25,000 pins. Left to the placement repair, its tree took
# 5,288 cells where a tree of fanout 8 needs about 3,700, because the repair hangs slew buffers straight on
# the port net (run 017). The tree is built here by place: the pins are split in halves along the longer
# side of their box until each group has at most 8, a buffer goes to the middle of each group, and the
# buffers are grouped the same way, level by level, up to one buffer beside the pin.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_fanout 8

proc scan_enable_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  # Halves are cut at a multiple of the limit, so that groups come out full
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {($groups / 2) * $limit}]
  return [concat [scan_enable_groups [lrange $sorted 0 $half-1] $limit] \
    [scan_enable_groups [lrange $sorted $half end] $limit]]
}

proc scan_enable_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm [expr {int($x)}] [expr {int($y)}]]
}

set sinks {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [scan_enable_point $iterm]
  }
}
set sink_count [llength $sinks]
set level 0
set made 0
while {$level == 0 || [llength $sinks] > $scan_enable_fanout} {
  set master [[ord::get_db] findMaster [lindex $scan_enable_cells [expr {min($level, 3)}]]]
  incr level
  set inputs {}
  foreach group [scan_enable_groups $sinks $scan_enable_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    set name "scan_en_buffer_$made"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_en_net_$made"]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr made
  }
  set sinks $inputs
}

# ROOT BESIDE THE PIN
set pin [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set depth [expr {10 * [$block getDbUnitsPerMicron]}]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $depth), [$core xMax] - $depth)}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $depth), [$core yMax] - $depth)}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "scan_en_buffer_$made"]
set root_net [odb::dbNet_create $block "scan_en_net_$made"]
foreach point $sinks {
  set iterm [lindex $point 0]
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm X] connect $root_net
[$root findITerm A] connect $scan_enable_net
$root setLocation $x $y
$root setPlacementStatus PLACED
incr made
puts "scan enable: $sink_count pins, $made buffers in [expr {$level + 1}] levels"

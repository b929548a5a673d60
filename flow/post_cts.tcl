source $::env(FLOW_SCRIPTS)/modes.tcl

# CLOCK WIRES ACROSS MACROS
# Clock wires can't cross an SRAM: the macro blocks Metal1 to Metal4 and its grid takes Metal5 above it.
# The placement estimates draw the wire straight over it, so a leaf that the tree builder spread across a
# macro row was routed 1.1 mm round it for 0.3 mm apart and read 188 ps at two clock gates (run 017,
# attempt g). A wire counts as blocked when both of its L-shaped routes cross a macro, taken 1 um inside
# its outline so that a pin on the edge stays free.
set block [ord::get_db_block]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list [expr {[$box xMin] + 1000}] [expr {[$box yMin] + 1000}] \
    [expr {[$box xMax] - 1000}] [expr {[$box yMax] - 1000}]]
}
proc segment_crosses_macro {x1 y1 x2 y2} {
  set xa [expr {min($x1, $x2)}]
  set xb [expr {max($x1, $x2)}]
  set ya [expr {min($y1, $y2)}]
  set yb [expr {max($y1, $y2)}]
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$xa < $bx2 && $xb > $bx1 && $ya < $by2 && $yb > $by1} {
      return 1
    }
  }
  return 0
}
proc wire_blocked {x1 y1 x2 y2} {
  set first [expr {[segment_crosses_macro $x1 $y1 $x2 $y1] || [segment_crosses_macro $x2 $y1 $x2 $y2]}]
  set second [expr {[segment_crosses_macro $x1 $y1 $x1 $y2] || [segment_crosses_macro $x1 $y2 $x2 $y2]}]
  expr {$first && $second}
}
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_blocked {driver iterm} {
  lassign [[$driver getInst] getLocation] x1 y1
  lassign [pin_location $iterm] x2 y2
  wire_blocked $x1 $y1 $x2 $y2
}

# CLOCK LEAVES ACROSS MACROS
# A sink whose leaf wire is blocked moves to the nearest leaf of the same clock that reaches it without a
# macro in the way, has fewer than eight loads and arrives within 0.1 ns of its own leaf. The routed
# repair evens out what skew is left.
estimate_parasitics -placement
proc leaf_key {net} {
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> key]} {
    return {}
  }
  return $key
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [leaf_key $net] eq {} || [$net getFirstOutput] eq "NULL"} continue
  lappend leaves $net
}
set moved_sinks 0
set blocked_sinks 0
set empty_leaves {}
foreach net $leaves {
  set driver [$net getFirstOutput]
  set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![driver_blocked $driver $iterm]} continue
    incr blocked_sinks
    lassign [pin_location $iterm] x y
    set best {}
    set best_distance 1e12
    foreach other $leaves {
      if {$other eq $net || [leaf_key $other] ne [leaf_key $net] || $other in $empty_leaves} continue
      set other_driver [$other getFirstOutput]
      set loads [llength [lmap load [$other getITerms] {if {![$load isInputSignal]} continue; set load}]]
      if {$loads >= 8} continue
      lassign [[$other_driver getInst] getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance >= $best_distance || [wire_blocked $ox $oy $x $y]} continue
      if {abs([get_property [get_pins [$other_driver getName]] arrival_max_rise] - $arrival) > 0.1} continue
      set best $other
      set best_distance $distance
    }
    if {$best eq {}} {
      puts "Clock sink [$iterm getName] left on [$net getName] across a macro"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
    if {[llength [$net getITerms]] == 1} {
      lappend empty_leaves $net
      break
    }
    puts [format "Clock sink %s moved from %s to %s, %.0f um from its driver" [$iterm getName] [$net getName] \
      [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
foreach net $empty_leaves {
  puts "Clock leaf [$net getName] left without loads and removed"
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
}
puts "Clock sinks across macros: $blocked_sinks, moved $moved_sinks"

# SRAM CLOCK TAPS
# The macros' clock pins must lead the flops that capture their read data by SRAM_CLOCK_LEAD. Built by the
# tree builder as a latency on the pins, that lead held every register back by as much, so the tree is built
# balanced and each macro's clock pin is then moved up its branch, to the net whose arrival is nearest the
# capture flops' mean less the lead, through a buffer beside the macro, or an inverter where that net carries
# the clock inverted. A net that already drives eight loads is passed over, to keep the fanout limit. Taps of
# one polarity alone found nothing nearer than 0.33 ns of lead on run 023's first layout, where four
# inverting stages stood between the nearest buffered nets (1.72 and 0.93 ns against an aim of 1.36 ns).
proc clock_edge_arrival {pin_name inverted} {
  get_property [get_pins $pin_name] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
}
proc tap_output {inst} {
  expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? [$inst findITerm Y] : [$inst findITerm X]}
}
proc sram_capture_mean {inst} {
  set capture {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {$clock ne "NULL" && [$load getInst] ne $inst} {
        lappend capture [get_property [get_pins [$clock getName]] arrival_max_rise]
      }
    }
  }
  if {$capture eq {}} {
    return {}
  }
  expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}
}
# A tap whose wire to the macro would be blocked counts as 0.15 ns further from its aim, so a free net
# near the aim is taken first.
set ::tap_blocked_penalty 0.15
# A tap's wire runs from the tapped net's driver to the macro. A net whose driver lies farther from the
# macro's clock pin than 1.8 mm is not taken: the check after the slew repair counts the tap's present
# delay, long wire included, so it aimed ever earlier. One macro of run 018's candidate was tapped at the
# clock root 2.5 mm away, and one of run 019 (attempt 1) lagged its flops by 0.18 ns behind eight split
# buffers. A reach of 1 mm left the macro in the core's corner with 0.1 ns of its 0.7 ns lead, and its
# read path set the worst setup slack, 0.374 ns (attempt 4).
set ::sram_tap_reach 1800
proc tap_within_reach {driver clock_pin} {
  lassign [[$driver getInst] getLocation] x1 y1
  lassign [pin_location $clock_pin] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2) <= $::sram_tap_reach * [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc tap_beside_driver {buffer net} {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
}
set block [ord::get_db_block]
estimate_parasitics -placement
set srams [lmap inst [$block getInsts] {if {![[$inst getMaster] isBlock]} continue; set inst}]
foreach inst $srams {
  set mean [sram_capture_mean $inst]
  if {$mean eq {}} continue
  # The tap buffer and its wire add about 0.15 ns
  set target [expr {$mean - $::env(SRAM_CLOCK_LEAD) - 0.15}]
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  set best {}
  set best_error 1e9
  set best_inverted 0
  set inverted 0
  for {set level 0} {$level < 24} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set arrival [clock_edge_arrival [$driver getName] $inverted]
    set loads [llength [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]
    set error [expr {abs($arrival - $target) + ([driver_blocked $driver $clock_pin] ? $::tap_blocked_penalty : 0)}]
    if {$loads < 8 && $error < $best_error && [tap_within_reach $driver $clock_pin]} {
      set best $net
      set best_error $error
      set best_inverted $inverted
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} break
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0]
    set net [$input getNet]
  }
  if {$best eq {} || $best eq [$clock_pin getNet]} continue
  set tap_cell [expr {$best_inverted ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] sram_clock_tap_[incr ::sram_taps]]
  set tap [odb::dbNet_create $block sram_clock_tap_net_$::sram_taps]
  $tap setSigType CLOCK
  # The buffer stands beside the driver of the tapped net and drives the wire to the macro itself. Set
  # beside the macro, it hung that wire on the tree's upper levels, whose slew repair then delayed whole
  # branches (14 of the 38 split buffers of run 014, attempt 33).
  tap_beside_driver $buffer $best
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $tap
  [tap_output $buffer] connect $tap

  # A leaf buffer left without loads goes
  while {[llength [$old getITerms]] == 1 && [[lindex [$old getITerms] 0] isOutputSignal]} {
    set leaf [[lindex [$old getITerms] 0] getInst]
    set input [lindex [lmap iterm [$leaf getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0]
    set upstream [$input getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old
    set old $upstream
  }
  puts [format "SRAM clock tap %s: capture flops at %.3f ns, tapped %s at %.3f ns through %s" [$inst getName] $mean \
    [$best getName] [clock_edge_arrival [[$best getFirstOutput] getName] $best_inverted] $tap_cell]
}

# CLOCK SLEW REPAIR
# The tree builder aims only its leaves at the clock-path slew limit. The root at a clock pin and the stages
# behind a clock gate can still drive a long wire too slowly at the slow corner (182 ps at the clk pin and
# 162 ps behind a merge-entry gate in one run, against 150 ps). A tree cell whose loads see more than the
# target is taken one size up. A clock gate's single output stage is kept at size 2, because the gate
# can't drive more, and gets a buffer after it instead, as does a clock pin. Each such change delays a
# branch against the rest of the tree, so the repair mends only nets over CLOCK_SLEW_REPAIR_LIMIT, above the
# builder's own aim: at the aim, 51 changes of run 014, attempt 33 took the skew from 0.12 to 0.68 ns.
set ::block [ord::get_db_block]
set block $::block
set ::clock_slew_target $::env(CLOCK_SLEW_REPAIR_LIMIT)
set clock_slew_target $::clock_slew_target
set next_size {
  sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
  sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
}
set gate_load_size {
  sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_16 sg13g2_inv_2
  sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_16 sg13g2_buf_2
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    foreach edge {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $edge])}]
    }
  }
  return $worst
}
proc is_clock_gate {iterm} {
  expr {$iterm ne "NULL" && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]}
}
proc buffer_clock_net {net} {
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name clock_slew_buffer
  set bterm [lindex [$net getBTerms] 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set buffer [$iterm getInst]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        [$output getNet] setSigType CLOCK
      }
    }
    # A buffer at a clock pin goes beside the pin; detailed placement then finds it a legal site.
    if {$bterm ne ""} {
      set pin [$bterm getBBox]
      set core [$::block getCoreArea]
      set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
}
# A largest-size driver whose far loads are still slow gets a buffer halfway to each of their pins.
proc split_clock_net {net driver} {
  set split 0
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::clock_slew_target} continue
    set pin_box [$iterm getBBox]
    set load_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set load_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name clock_split_buffer
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set split_x [expr {($driver_x + $load_x) / 2}]
    set split_y [expr {($driver_y + $load_y) / 2}]
    # A halfway point that leaves either half blocked by a macro gives way to a free corner of it
    if {[wire_blocked $driver_x $driver_y $split_x $split_y] || [wire_blocked $split_x $split_y $load_x $load_y]} {
      set waypoint [corner_waypoint $driver_x $driver_y $load_x $load_y $::corner_halo [$::block getCoreArea]]
      if {$waypoint ne {}} {
        lassign $waypoint split_x split_y
        # A load that already stands at that corner (a corner buffer) is split halfway to the corner
        # instead: split at the corner itself, one net of run 019 (attempt 1) took eight buffers there.
        if {abs($split_x - $load_x) + abs($split_y - $load_y) < 20 * [$::block getDbUnitsPerMicron]} {
          set split_x [expr {($driver_x + $split_x) / 2}]
          set split_y [expr {($driver_y + $split_y) / 2}]
        }
      }
    }
    $buffer setLocation $split_x $split_y
    $buffer setPlacementStatus PLACED
    [$iterm getNet] setSigType CLOCK
    incr split
  }
  return $split
}
# A blocked wire gets a buffer beside the corner of the macro round which the router will take it, so that
# both halves can be drawn free. With the leaves moved alone, a tree wire of 0.4 mm drawn round a macro
# read 220 ps (run 018, attempt 1).
set ::corner_halo [expr {round(($::env(SRAM_HALO) + 5) * [$block getDbUnitsPerMicron])}]
set halo $::corner_halo
set core_box [$block getCoreArea]
proc corner_waypoint {x1 y1 x2 y2 halo core} {
  set best {}
  set best_length 1e12
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    foreach x [list [expr {$bx1 - $halo}] [expr {$bx2 + $halo}]] {
      foreach y [list [expr {$by1 - $halo}] [expr {$by2 + $halo}]] {
        if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
        set length [expr {abs($x - $x1) + abs($y - $y1) + abs($x2 - $x) + abs($y2 - $y)}]
        if {$length >= $best_length || [wire_blocked $x1 $y1 $x $y] || [wire_blocked $x $y $x2 $y2]} continue
        set best [list $x $y]
        set best_length $length
      }
    }
  }
  return $best
}
# A corner buffer adds a buffer's delay to its branch against the rest of the tree: the branches behind the
# 14 corner buffers of run 018 reached their registers up to 0.3 ns after the others, and the skew at
# sign-off was 0.400 ns. Yet where the wire round the macro was long, the corner brought its branch back
# to the others: one branch of run 018 sat in the middle of the tree with its corner buffer, and 0.15 ns
# early without it (run 019, attempt 2). So each corner's branch is measured, as the mean estimated
# arrival at its registers against the median of all registers of its clock. A branch later than that by
# more than 0.05 ns has its corner cell made an inverter, and the next stage gives up a stage to keep the
# polarity: a buffer there becomes an inverter of its size, and an inverter whose loads are all buffers
# turns those into inverters. The branch then has as many stages as before the corner, with its wire cut
# in two. The corner inverter (size 8, 4 or 2) and the inverters after it (their size, a half or a
# quarter) take the sizes that bring the branch nearest the median: with size 8 and the sizes kept, one
# branch of run 019, attempt 5 came 0.08 ns early at sign-off. A branch still after the median loses up to two buffers that each drive a single tree cell, and
# then has its tree cells below size 8 taken a size up. The estimates draw the wire round a macro as two
# straight legs: a branch estimated 0.046 ns late reached its registers 0.19 ns after the median at
# sign-off (run 019, attempt 3). A corner that leads to a macro's clock pin stays a buffer, since the SRAM
# tap check sets that branch's delay. A split buffer that the slew repair below puts before a tree cell delays
# its branch in the same way and is measured and paired as a corner is.
set ::paired_corners {}
set ::corner_late 0.05
proc clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}
proc clock_depth {inst} {
  set depth 0
  while {[set net [clock_input_net $inst]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    incr depth
  }
  return $depth
}
proc clock_loads {inst} {
  set loads {}
  set net [clock_output_net $inst]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}
# A buffer and an inverter have pins of other names, so the cell is built anew in its place.
proc replace_clock_cell {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set name [$inst getName]
  set location [$inst getLocation]
  set input [clock_input_net $inst]
  set output [clock_output_net $inst]
  odb::dbInst_destroy $inst
  set cell [odb::dbInst_create $::block $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$cell findITerm [$mterm getName]] connect $input
    } else {
      [$cell findITerm [$mterm getName]] connect $output
    }
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
}
# Registers' clock pins below a clock cell, through clock gates
proc clock_subtree_pins {inst} {
  set pins {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set net [clock_output_net $cell]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]] || [string match sg13g2_*lgcp_* [$master getName]]} {
        lappend queue $load
      } else {
        lappend pins [$iterm getName]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  expr {[llength $pins] ? $sum / [llength $pins] : 0.0}
}
proc register_median {clock} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e20} { lappend arrivals $value }
  }
  set arrivals [lsort -real $arrivals]
  lindex $arrivals [expr {[llength $arrivals] / 2}]
}
proc pair_corner_buffers {} {
  set corners {}
  foreach inst [$::block getInsts] {
    if {!([string match clock_corner_buffer* [$inst getName]] || [string match clock_split_buffer* [$inst getName]]) ||
        [dict exists $::paired_corners [$inst getName]]} continue
    lappend corners [list [clock_depth $inst] [$inst getName]]
  }
  if {![llength $corners]} return
  estimate_parasitics -placement
  set median [register_median [get_clocks clk]]
  set paired 0
  set removed 0
  set upsized 0
  set collapsed 0
  foreach entry [lsort -integer -index 0 $corners] {
    if {[dict exists $::paired_corners [lindex $entry 1]]} continue
    set corner [$::block findInst [lindex $entry 1]]
    # A corner buffer that an earlier corner's branch gave up as a stage is gone.
    if {$corner eq "NULL"} continue
    dict set ::paired_corners [$corner getName] 1
    set loads [clock_loads $corner]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] isBlock]} continue
    set pins [clock_subtree_pins $corner]
    if {![llength $pins]} continue
    set late [expr {[mean_arrival $pins] - $median}]
    if {$late <= $::corner_late} {
      puts [format "Clock corner %s kept: its %d registers %+.3f ns from the median" [$corner getName] [llength $pins] $late]
      continue
    }
    set next [lindex $loads 0]
    set swaps {}
    if {[regexp {^sg13g2_buf_([0-9]+)$} [[$next getMaster] getName] -> size]} {
      lappend swaps [$next getName] sg13g2_inv_$size
    } elseif {[regexp {^sg13g2_inv_[0-9]+$} [[$next getMaster] getName]]} {
      foreach load [clock_loads $next] {
        if {![regexp {^sg13g2_buf_([0-9]+)$} [[$load getMaster] getName] -> size]} {
          set swaps {}
          break
        }
        lappend swaps [$load getName] sg13g2_inv_$size
      }
    }
    set name [$corner getName]
    if {[llength $swaps]} {
      foreach {inst_name master} $swaps {
        dict set ::paired_corners $inst_name 1
        replace_clock_cell [$::block findInst $inst_name] $master
      }
      replace_clock_cell $corner sg13g2_inv_8
      incr paired
      # The sizes of the corner inverter and of the stage after it that bring the branch nearest the median
      set corner [$::block findInst $name]
      set next_cells {}
      foreach {inst_name master} $swaps {
        regexp {_([0-9]+)$} $master -> size
        lappend next_cells [$::block findInst $inst_name] $size
      }
      set best {8 1}
      set best_offset 1e9
      foreach corner_size {8 4 2} {
        foreach divisor {1 2 4} {
          $corner swapMaster [[ord::get_db] findMaster sg13g2_inv_$corner_size]
          foreach {cell size} $next_cells {
            $cell swapMaster [[ord::get_db] findMaster sg13g2_inv_[expr {max(2, $size / $divisor)}]]
          }
          estimate_parasitics -placement
          set offset [expr {abs([mean_arrival $pins] - $median)}]
          if {$offset < $best_offset} {
            set best [list $corner_size $divisor]
            set best_offset $offset
          }
        }
      }
      lassign $best corner_size divisor
      $corner swapMaster [[ord::get_db] findMaster sg13g2_inv_$corner_size]
      foreach {cell size} $next_cells {
        $cell swapMaster [[ord::get_db] findMaster sg13g2_inv_[expr {max(2, $size / $divisor)}]]
      }
      estimate_parasitics -placement
    }
    # Still late: a buffer of the branch that drives a single tree cell gives up its stage, nearest the
    # corner first, twice at most
    set corner [$::block findInst $name]
    for {set removal 0} {$removal < 2 && [mean_arrival $pins] - $median > 0} {incr removal} {
      set queue [clock_loads $corner]
      set found {}
      while {[llength $queue] && $found eq {}} {
        set queue [lassign $queue cell]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$cell getMaster] getName]]} continue
        set below [clock_loads $cell]
        if {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [llength $below] == 1 &&
            [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[lindex $below 0] getMaster] getName]]} {
          set found $cell
        }
        lappend queue {*}$below
      }
      if {$found eq {}} break
      set input [clock_input_net $found]
      set output [clock_output_net $found]
      set load_pin [lindex [lmap iterm [$output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0]
      $load_pin disconnect
      odb::dbInst_destroy $found
      odb::dbNet_destroy $output
      $load_pin connect $input
      incr removed
      estimate_parasitics -placement
    }
    # Still late: the branch's small tree cells a size up
    set after [expr {[mean_arrival $pins] - $median}]
    if {$after > 0} {
      set queue [clock_loads $corner]
      while {[llength $queue]} {
        set queue [lassign $queue cell]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} continue
        if {$size < 8} {
          $cell swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[expr {$size * 2}]]
          incr upsized
        }
        lappend queue {*}[clock_loads $cell]
      }
      estimate_parasitics -placement
    }
    # Still late by more than the margin, where the next stage could not give up a stage because it is an inverter
    # that drives inverters (the corner of run 024's first layout kept its 1,483 registers 0.148 ns late, and
    # sign-off read 0.358 ns of skew): a corner buffer becomes an inverter and that next inverter goes, its loads
    # taken over by the corner, which keeps the polarity with two stages fewer. Of sizes 16, 8 and 4 the corner
    # takes the one that brings the branch nearest the median while its loads stay within the slew target, and
    # the branch stays as it was if none comes nearer than it stands. Hanging the corner a stage up the tree
    # instead (the first try of run 024) loaded the net above it, whose slew repair then put split buffers
    # before 1,099 registers.
    set corner [$::block findInst $name]
    set after [expr {[mean_arrival $pins] - $median}]
    set loads [clock_loads $corner]
    if {$after > $::corner_late && [string match sg13g2_buf_* [[$corner getMaster] getName]] && [llength $loads] == 1 &&
        [string match sg13g2_inv_* [[[lindex $loads 0] getMaster] getName]] && [clock_input_net $corner] ne "NULL"} {
      set next [lindex $loads 0]
      set next_name [$next getName]
      set own_master [[$corner getMaster] getName]
      set middle [clock_output_net $corner]
      set next_output [clock_output_net $next]
      set moved [lmap iterm [$next_output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $middle
      }
      set next_input [lindex [lmap iterm [$next getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0]
      $next_input disconnect
      replace_clock_cell $corner sg13g2_inv_16
      set corner [$::block findInst $name]
      set best_size {}
      set best_offset [expr {abs($after)}]
      foreach size {16 8 4} {
        $corner swapMaster [[ord::get_db] findMaster sg13g2_inv_$size]
        estimate_parasitics -placement
        set offset [expr {abs([mean_arrival $pins] - $median)}]
        if {$offset < $best_offset && [worst_load_slew $middle] <= $::clock_slew_target} {
          set best_size $size
          set best_offset $offset
        }
      }
      if {$best_size ne {}} {
        $corner swapMaster [[ord::get_db] findMaster sg13g2_inv_$best_size]
        odb::dbInst_destroy $next
        odb::dbNet_destroy $next_output
        dict set ::paired_corners $next_name 1
        incr collapsed
      } else {
        replace_clock_cell $corner $own_master
        $next_input connect $middle
        foreach iterm $moved {
          $iterm disconnect
          $iterm connect $next_output
        }
      }
      estimate_parasitics -placement
    }
    puts [format "Clock corner %s: its %d registers %+.3f ns from the median, %+.3f ns after" $name [llength $pins] \
      $late [expr {[mean_arrival $pins] - $median}]]
  }
  puts "Clock corners made inverters with their next stage: $paired; single-load buffers removed: $removed; tree cells taken a size up: $upsized; next inverters taken out: $collapsed"
}
set route_round_macros {
set waypoints 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x1 y1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![driver_blocked $driver $iterm]} continue
    lassign [pin_location $iterm] x2 y2
    set waypoint [corner_waypoint $x1 $y1 $x2 $y2 $halo $core_box]
    if {$waypoint eq {}} {
      puts "Clock wire to [$iterm getName] blocked by a macro, no free corner"
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$iterm getName]] -buffer_name clock_corner_buffer
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    $buffer setLocation {*}$waypoint
    $buffer setPlacementStatus PLACED
    [$iterm getNet] setSigType CLOCK
    incr waypoints
  }
}
puts "Clock wires led round macros: $waypoints"
pair_corner_buffers
}

# The repair runs again after the taps are checked below, so it is kept as a script of this scope.
set clock_slew_repair {
eval $route_round_macros
for {set round 1} {$round <= 8} {incr round} {
  # A split buffer of the round before delays its branch as a corner buffer does, and is paired in the same way
  # (one of run 024's second layout put 111 leaves 0.157 ns after the median).
  pair_corner_buffers
  estimate_parasitics -placement
  set changed 0
  set unfixed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew [worst_load_slew $net]
    if {$slew <= $clock_slew_target} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
      if {[llength [$net getBTerms]] > 0 && ![string match clock_slew_buffer* [lindex $loads 0]]} {
        buffer_clock_net $net
        incr changed
      } else {
        incr unfixed
        puts [format "Clock slew left at %.3f ns on %s, driven by its pin" $slew [$net getName]]
      }
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $driver]} {
      set downsized 0
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [dict exists $gate_load_size [$load getName]]} {
          [$iterm getInst] swapMaster [[ord::get_db] findMaster [dict get $gate_load_size [$load getName]]]
          incr downsized
        }
      }
      if {$downsized == 0} {
        incr unfixed
        puts [format "Clock slew left at %.3f ns on %s, driven by %s" $slew [$net getName] $master]
      }
      incr changed $downsized
      continue
    }
    set input_net [[lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue}] 0] getNet]
    set behind_gate [is_clock_gate [$input_net getFirstOutput]]
    if {$behind_gate} {
      buffer_clock_net $net
      incr changed
    } elseif {[dict exists $next_size $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
      incr changed
    } elseif {[regexp {_16$} $master]} {
      incr changed [split_clock_net $net $inst]
    } else {
      incr unfixed
      puts [format "Clock slew left at %.3f ns on %s, driven by %s" $slew [$net getName] $master]
    }
  }
  puts "Clock slew repair round $round: $changed changes, $unfixed nets left as they are"
  if {$changed == 0} break
}
}
eval $clock_slew_repair

# SRAM CLOCK LEAD AFTER THE SLEW REPAIR
# The slew repair resizes and splits branches, which moves their arrivals: one macro kept 0.04 ns of its
# 0.5 ns lead in one run of run 014, and its read path set the worst slack. Each tap is checked again, and
# one whose macro leads by more than 0.05 ns off SRAM_CLOCK_LEAD takes the net of its branch whose arrival
# is nearest the aim, with the tap's own delay as it now stands. The slew repair then runs again. Timing
# repair moves the capture flops' clocks too (0.31 ns of lead left on one macro of run 015), so the check
# runs once more after it.
set sram_retap {
estimate_parasitics -placement
set retapped 0
foreach inst $srams {
  set mean [sram_capture_mean $inst]
  if {$mean eq {}} continue
  set clock_pin [$inst findITerm A_CLK]
  set tap_driver [[$clock_pin getNet] getFirstOutput]
  # The slew repair may have split the tap's wire to the macro
  while {$tap_driver ne "NULL" && [regexp {^clock_(slew|split|corner)_buffer} [[$tap_driver getInst] getName]]} {
    set tap_driver [[[[$tap_driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$tap_driver eq "NULL" || ![string match sram_clock_tap_* [[$tap_driver getInst] getName]]} continue
  set pin_arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
  set lead [expr {$mean - $pin_arrival}]
  if {abs($lead - $::env(SRAM_CLOCK_LEAD)) <= 0.05} continue
  set tap_inst [$tap_driver getInst]
  set tap_inverting [string match sg13g2_inv_* [[$tap_inst getMaster] getName]]
  set tap_input [$tap_inst findITerm A]
  set current [$tap_input getNet]
  set tap_delay [expr {$pin_arrival - [clock_edge_arrival [$tap_input getName] $tap_inverting]}]
  set target [expr {$mean - $::env(SRAM_CLOCK_LEAD) - $tap_delay}]
  set net $current
  set best {}
  set best_error 1e9
  set best_inverted $tap_inverting
  set inverted $tap_inverting
  for {set level 0} {$level < 24} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set arrival [clock_edge_arrival [$driver getName] $inverted]
    set loads [llength [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]
    set error [expr {abs($arrival - $target) + ([driver_blocked $driver $clock_pin] ? $::tap_blocked_penalty : 0)}]
    if {($net eq $current || ($loads < 8 && [tap_within_reach $driver $clock_pin])) && $error < $best_error} {
      set best $net
      set best_error $error
      set best_inverted $inverted
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} break
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0]
    set net [$input getNet]
  }
  if {$best eq {} || $best eq $current} continue
  # A tap that changes polarity changes its cell between a buffer and an inverter
  if {$best_inverted != $tap_inverting} {
    set tap_name [$tap_inst getName]
    replace_clock_cell $tap_inst [expr {$best_inverted ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
    set tap_inst [$block findInst $tap_name]
    set tap_input [$tap_inst findITerm A]
  }
  $tap_input disconnect
  $tap_input connect $best
  tap_beside_driver $tap_inst $best
  $tap_inst setPlacementStatus PLACED
  incr retapped
  set old $current
  while {[llength [$old getITerms]] == 1 && [[lindex [$old getITerms] 0] isOutputSignal]} {
    set leaf [[lindex [$old getITerms] 0] getInst]
    set input [lindex [lmap iterm [$leaf getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0]
    set upstream [$input getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old
    set old $upstream
  }
  puts [format "SRAM clock tap of %s moved: lead %.3f ns, now on %s" [$inst getName] $lead [$best getName]]
}
puts "SRAM taps moved: $retapped"
if {$retapped > 0} {
  eval $clock_slew_repair
}
}

# A moved tap stands beside its new driver, so its wire to the macro grows and the slew repair may split
# it: two moved macros of run 017 kept 0.28 and 0.35 ns of lead, and one read path set the worst slack at
# 0.36 ns. The check is repeated on the new delays until no tap moves, three rounds at most.
set sram_retap_rounds {
for {set round 1} {$round <= 3} {incr round} {
  eval $sram_retap
  if {$retapped == 0} break
}
}
eval $sram_retap_rounds

# LEAF BALANCE
# The corner branches are evened out above, but single leaves still reached their registers up to 0.16 ns
# before and 0.08 ns after the median at sign-off (run 019), which left 6 ps of the 0.25 ns skew goal. The
# estimate here follows sign-off within 0.06 ns leaf by leaf. A leaf outside LEAF_EARLY before to LEAF_LATE
# after the median takes the size of its kind that brings it and the leaves beside it nearest the window,
# and an early leaf that is still early gets a buffer ahead of it. No change may leave a clock pin of the
# leaves above the slew target, and the step is undone if the spread of the estimate does not shrink. A
# larger leaf also loads the net that feeds it, which a clock gate's size-2 output stage may drive: that net
# may not end above the slew target, or above its slew before the change where it already was (a leaf taken
# from size 2 to 16 behind a merge entry's gate had left that net at 150.8 ps at the slow corner).
proc remove_leaf_delay {buffer} {
  set upstream [[$buffer findITerm A] getNet]
  set middle [[$buffer findITerm X] getNet]
  foreach iterm [$middle getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $middle
}
proc clock_register_pins {clock} {
  set pins [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -rise_clock $clock -clock_pins]] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} continue
    dict set pins [$db_pin getName] 1
  }
  return $pins
}
proc leaf_input {inst} {
  lindex [lmap iterm [$inst getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0
}
proc leaf_output {inst} {
  lindex [lmap iterm [$inst getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0
}
proc leaf_register_pins {inst registers} {
  if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} { return {} }
  set output [leaf_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} { return {} }
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![dict exists $registers [$iterm getName]]} { return {} }
    lappend pins [$iterm getName]
  }
  return $pins
}
proc leaf_miss {mean} {
  expr {$mean < $::leaf_early ? $::leaf_early - $mean : ($mean > $::leaf_late ? $mean - $::leaf_late : 0.0)}
}
proc arrival_spread {registers} {
  set arrivals [lsort -real [lmap pin [dict keys $registers] {get_property [get_pins $pin] arrival_max_rise}]]
  list [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end]
}
# The leaves on one net load each other's driver, so a change is judged on all of them: the summed miss, the
# worst slew at the leaves' loads and the worst slew on the nets that feed them.
proc group_state {group} {
  estimate_parasitics -placement
  set miss 0.0
  set slew 0.0
  set feed 0.0
  foreach {inst pins} $group {
    set miss [expr {$miss + [leaf_miss [mean_arrival $pins]]}]
    set slew [expr {max($slew, [worst_load_slew [[leaf_output $inst] getNet]])}]
    set feed [expr {max($feed, [worst_load_slew [[leaf_input $inst] getNet]])}]
  }
  list $miss $slew $feed
}
# A feeding net may end at the slew target, or no worse than it was where it was above the target already
proc feed_slew_allowed {feed feed_before} {
  expr {$feed <= $::env(CLOCK_SLEW_TARGET) || $feed <= $feed_before + 0.001}
}
proc balance_leaves {} {
  set registers [clock_register_pins clk]
  estimate_parasitics -placement
  lassign [arrival_spread $registers] first median last
  puts [format "Clock leaves: registers of clk from %+.3f to %+.3f ns about the median" \
    [expr {$first - $median}] [expr {$last - $median}]]
  set ::leaf_early [expr {$median - $::env(LEAF_EARLY)}]
  set ::leaf_late [expr {$median + $::env(LEAF_LATE)}]
  set groups [dict create]
  set outside {}
  foreach inst [$::block getInsts] {
    set pins [leaf_register_pins $inst $registers]
    if {$pins eq {}} continue
    set parent [[leaf_input $inst] getNet]
    dict lappend groups $parent $inst $pins
    if {[leaf_miss [mean_arrival $pins]] > 0} { lappend outside $inst $pins }
  }
  set changes {}
  set added {}
  foreach {inst pins} $outside {
    set group [dict get $groups [[leaf_input $inst] getNet]]
    set original [[$inst getMaster] getName]
    regexp {^(sg13g2_(?:buf|inv)_)[0-9]+$} $original -> kind
    set before [mean_arrival $pins]
    lassign [group_state $group] best_miss - feed_before
    set best $original
    foreach size {2 4 8 16} {
      set master $kind$size
      if {$master eq $original} continue
      replace_cell [$inst getName] $master
      lassign [group_state $group] miss slew feed
      if {$slew <= $::env(CLOCK_SLEW_TARGET) && [feed_slew_allowed $feed $feed_before] && $miss < $best_miss - 0.002} {
        set best $master
        set best_miss $miss
      }
    }
    replace_cell [$inst getName] $best
    if {$best ne $original} { lappend changes $inst $original }
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    # An early leaf that no size brings into the window is delayed by a buffer ahead of it
    if {$mean < $::leaf_early - 0.01} {
      set input [leaf_input $inst]
      set upstream [$input getNet]
      set upstream_before [worst_load_slew $upstream]
      set units [$::block getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$input getName]] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clock_leaf_delay -net_name clock_leaf_delay_net]
      set db_buffer [$::block findInst [get_full_name $buffer]]
      [$input getNet] setSigType CLOCK
      lassign [group_state [list $inst $pins]] miss slew feed
      set upstream_after [worst_load_slew $upstream]
      if {$miss < [leaf_miss $mean] && $slew <= $::env(CLOCK_SLEW_TARGET) && $feed <= $::env(CLOCK_SLEW_TARGET)
          && [feed_slew_allowed $upstream_after $upstream_before]} {
        lappend added $db_buffer
      } else {
        remove_leaf_delay $db_buffer
      }
      estimate_parasitics -placement
      set mean [mean_arrival $pins]
    }
    puts [format "Clock leaf %s: %s to %s, %+.3f to %+.3f ns from the median" [$inst getName] $original \
      [[$inst getMaster] getName] [expr {$before - $median}] [expr {$mean - $median}]]
  }
  estimate_parasitics -placement
  lassign [arrival_spread $registers] new_first new_median new_last
  set spread [expr {$last - $first}]
  set new_spread [expr {$new_last - $new_first}]
  puts [format "Clock leaves outside the window: %d, resized %d, delayed %d; spread %.3f to %.3f ns" \
    [expr {[llength $outside] / 2}] [expr {[llength $changes] / 2}] [llength $added] $spread $new_spread]
  if {$new_spread >= $spread} {
    foreach buffer $added { remove_leaf_delay $buffer }
    foreach {inst master} $changes { replace_cell [$inst getName] $master }
    estimate_parasitics -placement
    puts "Clock leaves: the spread did not shrink, so every change is undone"
  }
}
balance_leaves

# CLOCK TRUNK
# The tree builder drives the root of clk to the middle of the core through single-load stages, and the
# steps above can add to them: a buffer at the clock pin just ahead of the root buffer, and a corner buffer
# on the trunk itself, which all registers then pay (run 020, first layout: a mean clock arrival of 2.48 ns
# at sign-off against 2.15 ns in run 019). Trunk cells are sized up, such a buffer at the pin goes, and the
# stage ahead of a corner takes the corner's place. Each change is kept only where it makes the mean
# register arrival of clk earlier and leaves the trunk's slew within CLOCK_SLEW_REPAIR_LIMIT.
proc trunk_cells {} {
  set cells {}
  set net [[$::block findBTerm clk] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$cell getMaster] getName]]} break
    lappend cells $cell
    set net [clock_output_net $cell]
    if {$net eq "NULL" || $net eq ""} break
  }
  return $cells
}
proc trunk_state {} {
  estimate_parasitics -placement
  set slew 0.0
  foreach cell [trunk_cells] { set slew [expr {max($slew, [worst_load_slew [clock_output_net $cell]])}] }
  list [mean_arrival [dict keys $::trunk_registers]] $slew
}
# Takes a trunk cell out: its load goes onto its input net.
proc bypass_trunk_cell {cell} {
  set input [clock_input_net $cell]
  set output [clock_output_net $cell]
  set load_pin [lindex [lmap iterm [$output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0]
  $load_pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $load_pin connect $input
}
proc upsize_trunk {} {
  set upsized 0
  # Trunk cells below the largest size go up while that makes the registers earlier
  foreach cell [trunk_cells] {
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$cell getMaster] getName] -> kind size]} continue
    lassign [trunk_state] best
    set best_master [[$cell getMaster] getName]
    foreach larger {4 8 16} {
      if {$larger <= $size} continue
      $cell swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$larger]
      lassign [trunk_state] after slew
      if {$after < $best - 0.002 && $slew <= $::env(CLOCK_SLEW_REPAIR_LIMIT)} {
        set best $after
        set best_master sg13g2_${kind}_$larger
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best_master]
    if {$best_master ne "sg13g2_${kind}_$size"} { incr upsized }
  }
  return $upsized
}
proc shorten_trunk {} {
  set ::trunk_registers [clock_register_pins clk]
  lassign [trunk_state] start slew
  set removed 0
  set moved 0
  set upsized 0
  incr upsized [upsize_trunk]
  # A buffer pair with no wire between: the first goes
  set cells [trunk_cells]
  for {set i 0} {$i + 1 < [llength $cells]} {incr i} {
    set cell [lindex $cells $i]
    set next [lindex $cells [expr {$i + 1}]]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || ![string match sg13g2_buf_* [[$next getMaster] getName]]} continue
    lassign [$cell getLocation] x1 y1
    lassign [$next getLocation] x2 y2
    if {abs($x1 - $x2) + abs($y1 - $y2) > 30 * [$::block getDbUnitsPerMicron]} continue
    lassign [trunk_state] before
    set name [$cell getName]
    set input_net [clock_input_net $cell]
    set master [[$cell getMaster] getName]
    bypass_trunk_cell $cell
    lassign [trunk_state] after slew
    if {$after < $before && $slew <= $::env(CLOCK_SLEW_REPAIR_LIMIT)} {
      incr removed
      puts [format "Clock trunk: %s taken out, mean arrival %.3f to %.3f ns" $name $before $after]
    } else {
      insert_buffer -buffer_cell $master -net [$input_net getName] -buffer_name clock_trunk_buffer
      set output [[lindex [lmap iterm [$input_net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0] getInst]
      $output setLocation $x1 $y1
      $output setPlacementStatus PLACED
      [clock_output_net $output] setSigType CLOCK
      [clock_output_net $output] setNonDefaultRule [$input_net getNonDefaultRule]
      puts [format "Clock trunk: %s kept, mean arrival %.3f without it, slew %.3f ns" $name $after $slew]
    }
    break
  }
  # A corner buffer on the trunk takes the place of the single-load stage ahead of it
  set cells [trunk_cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    set corner [lindex $cells $i]
    if {![string match clock_corner_buffer* [$corner getName]]} continue
    set driver [lindex $cells [expr {$i - 1}]]
    set upstream [clock_input_net $driver]
    set source [$upstream getFirstOutput]
    if {$source eq "NULL"} continue
    lassign [[$source getInst] getLocation] sx sy
    lassign [$corner getLocation] cx cy
    if {[wire_blocked $sx $sy $cx $cy]} continue
    lassign [trunk_state] before
    lassign [$driver getLocation] dx dy
    set name [$corner getName]
    bypass_trunk_cell $corner
    $driver setLocation $cx $cy
    $driver setPlacementStatus PLACED
    lassign [trunk_state] after slew
    if {$after < $before && $slew <= $::env(CLOCK_SLEW_REPAIR_LIMIT)} {
      incr moved
      puts [format "Clock trunk: %s moved to the corner of %s, mean arrival %.3f to %.3f ns" [$driver getName] $name $before $after]
    } else {
      $driver setLocation $dx $dy
      set output [clock_output_net $driver]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$output getName] -buffer_name clock_corner_buffer
      set buffer [[lindex [lmap iterm [$output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] 0] getInst]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      [clock_output_net $buffer] setSigType CLOCK
      dict set ::paired_corners [$buffer getName] 1
      [clock_output_net $buffer] setNonDefaultRule [$output getNonDefaultRule]
      puts [format "Clock trunk: corner %s kept, mean arrival %.3f without it, slew %.3f ns" $name $after $slew]
    }
    break
  }
  incr upsized [upsize_trunk]
  lassign [trunk_state] end
  puts [format "Clock trunk: %d cells taken out, %d moved to a corner, %d taken a size up; mean register arrival %.3f to %.3f ns" \
    $removed $moved $upsized $start $end]
}
shorten_trunk

# REGISTER CLOCK INSERTION
# In shift both clocks come from one tester source and every path between the domains is timed. The
# reg_clk tree is a few stages, against the many of clk, so hold repair would pad each of these paths by
# the difference. Delay cells at the reg_clk root bring its registers up to the mean arrival of clk instead.
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {$arrivals eq {}} {
    error "no register clock pin of $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set register_clock_net [[$block findBTerm reg_clk] getNet]
for {set stage 1} {$stage <= 16} {incr stage} {
  estimate_parasitics -placement
  set core_arrival [mean_register_arrival clk]
  set register_arrival [mean_register_arrival reg_clk]
  puts [format "Register clock insertion: clk %.3f ns, reg_clk %.3f ns" $core_arrival $register_arrival]
  if {$register_arrival >= $core_arrival - 0.3} break
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$register_clock_net getName] \
    -buffer_name register_clock_delay -net_name register_clock_delay_net
  foreach iterm [$register_clock_net getITerms] {
    set delay [$iterm getInst]
    foreach output [$delay getITerms] {
      if {[$output isOutputSignal]} {
        [$output getNet] setSigType CLOCK
      }
    }
  }
}

# SRAM CLOCK LEAD
# Each SRAM's clock pin against the mean clock arrival at the flops that capture its read data, slow corner
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set capture {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {$clock ne "NULL" && [$load getInst] ne $inst} {
        lappend capture [get_property [get_pins [$clock getName]] arrival_max_rise]
      }
    }
  }
  set sram_clock [get_property [get_pins [[$inst findITerm A_CLK] getName]] arrival_max_rise]
  if {$capture eq {}} {
    puts [format "SRAM clock %s: %.3f ns, no capture flop at its data pins" [$inst getName] $sram_clock]
  } else {
    set mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
    puts [format "SRAM clock %s: %.3f ns, %d capture flops at %.3f ns, lead %.3f ns" \
      [$inst getName] $sram_clock [llength $capture] $mean [expr {$mean - $sram_clock}]]
  }
}

# PORT CELLS AT THEIR PINS
# Placement pulls an input's buffer toward its loads, up to 1.2 mm from the pin in one run, which leaves the
# port net as a long wire that the chip's driver sees and that a timing model can carry only as a lumped
# load (47 ps between the model and the block). An output's last buffer can likewise sit away from its pin
# (scan_out[1], 234 um, 10.8 ps). Each input's single buffer or inverter and each output's own driver is
# moved beside its pin, and repair then buffers the wire behind or ahead of it. Repair can put a port's
# cell back in the middle, so the move and the design repair are done again after timing repair.
proc place_port_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {clk reg_clk} || $net eq "NULL"} continue
    set cells [$net getITerms]
    if {[llength $cells] != 1} continue
    set cell [[lindex $cells 0] getInst]
    if {[$bterm getIoType] eq "OUTPUT" && ![[lindex $cells 0] isOutputSignal]} continue
    if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
    set master [$cell getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr moved
  }
  puts "Port cells moved beside their pins: $moved"
}
place_port_cells
detailed_placement
estimate_parasitics -placement
repair_design_helper

# TIMING REPAIR
repair_timing_helper
source $::env(FLOW_SCRIPTS)/repeater_pairs.tcl

# PORT BUFFERS
# Repair can fold an input's port buffer into the logic behind it (core0_upd_ready in one run), which
# leaves the port loaded by gates. Such an input gets a buffer again ahead of all its loads.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk} || $net eq "NULL"} continue
  set bare [lmap iterm [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {$bare ne {}} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer
    puts "Port buffer put back on [$bterm getName]"
  }
}
place_port_cells
detailed_placement
estimate_parasitics -placement
repair_design_helper
eval $sram_retap_rounds
detailed_placement
check_placement -verbose

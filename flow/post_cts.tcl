source $::env(FLOW_SCRIPTS)/modes.tcl

# CLOCK SLEW REPAIR
# The tree builder aims only its leaves at the clock-path slew limit. The root at a clock pin and the stages
# behind a clock gate can still drive a long wire too slowly at the slow corner (182 ps at the clk pin and
# 162 ps behind a merge-entry gate in one run, against 150 ps). A tree cell whose loads see more than the
# target is taken one size up. A clock gate's single output stage is kept at size 2, because the gate
# can't drive more, and gets a buffer after it instead, as does a clock pin. The target leaves room for routing,
# which the placement estimate does not see.
set ::block [ord::get_db_block]
set block $::block
set ::clock_slew_target $::env(CLOCK_SLEW_TARGET)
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
# A largest-size driver whose far loads are still slow gets a buffer halfway to each of them.
proc split_clock_net {net driver} {
  set split 0
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::clock_slew_target} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name clock_split_buffer
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$iterm getNet] setSigType CLOCK
    incr split
  }
  return $split
}
for {set round 1} {$round <= 8} {incr round} {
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
detailed_placement
check_placement -verbose

# SCAN STITCHING
# Synthesis leaves every register a scan flop with its scan data (SCD) and enable (SCE) tied. Here the
# flops are ordered by place into balanced chains from scan_in[i] to scan_out[i], and every scan enable
# and clock-gate test enable goes to scan_en, whose buffer tree the placement repair builds.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chains $::env(SCAN_CHAINS)

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port at the root of the clock network behind a clock pin, through buffers and clock gates
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A tie cell drives a constant: it has an output and no signal input
proc scan_is_tie {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 0 && $outputs == 1}
}

# A flop that samples another clock's register, or a constant through buffers and inverters, is the first
# stage of a synchronizer. The search goes back through every input of the logic before the flop, up to
# 32 cells: the core reset's copy on reg_clk samples the core reset behind six inverters and the
# test-mode reset mux, where a search along single-input cells stopped and took it for no crossing (run
# 019, attempt 6, whose chain 7 then ended on that synchronizer's first stage, so that its lockup stage
# took the first stage's output, and sign-off's crossing check failed).
proc scan_samples_across {flop domain} {
  # Each entry: a net, and whether it reaches the flop through buffers and inverters alone
  set queue [list [list [[$flop findITerm D] getNet] 1]]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 32} {
    set queue [lassign $queue entry]
    lassign $entry net direct
    if {$net eq "NULL"} continue
    set driver [scan_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[scan_is_tie $inst]} {
      if {$direct} {
        return 1
      }
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      if {[scan_clock_port $clock] ne $domain} {
        return 1
      }
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    foreach iterm $inputs {
      lappend queue [list [$iterm getNet] [expr {$direct && [llength $inputs] == 1}]]
    }
  }
  return 0
}

proc scan_reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# SCAN CELLS
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set enable [$inst findITerm SCE]
  set clock [$inst findITerm CLK]
  if {$enable eq "NULL"} {
    if {$clock ne "NULL"} {
      error "register [$inst getName] ([$master getName]) has no scan enable"
    }
    continue
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  } else {
    lappend gates $inst
  }
}
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst [concat $flops $gates] {
  scan_reconnect [$inst findITerm SCE] $scan_en
}

# CLOCK DOMAINS
# The register-port flops head chain 7 and pass to core flops once, at a junction that shift mode times.
set core_flops {}
set port_flops {}
foreach flop $flops {
  set domain [scan_clock_port [$flop findITerm CLK]]
  set flop_domain([$flop getName]) $domain
  switch -- $domain {
    clk { lappend core_flops $flop }
    reg_clk { lappend port_flops $flop }
    default { error "flop [$flop getName] is clocked from '$domain', not clk or reg_clk" }
  }
}

# ORDER BY PLACE
# Every chain starts and ends at the scan pins in the north-east corner. The core flops are cut by their
# angle around the pins into sectors of balanced size, one per chain. A chain runs out through one half of
# its sector and back through the other, in rings of 40 um around the pins, so each hop stays short and
# both ends lie by the pins.
set ring 40.0
set pin_x 0.0
set pin_y 0.0
set scan_pins 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr scan_pins
  }
}
set pin_x [expr {$pin_x / $scan_pins}]
set pin_y [expr {$pin_y / $scan_pins}]

proc scan_polar {flop pin_x pin_y dbu} {
  lassign [$flop getLocation] x y
  set dx [expr {($x - $pin_x) / $dbu}]
  set dy [expr {($y - $pin_y) / $dbu}]
  return [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}
proc scan_by_angle {flops pin_x pin_y dbu} {
  set keyed [lmap flop $flops {list {*}[scan_polar $flop $pin_x $pin_y $dbu] $flop}]
  lmap entry [lsort -real -index 0 $keyed] {lindex $entry 2}
}
# Rings outward (or inward), each ring along the angle and back on the next
proc scan_rings {flops pin_x pin_y dbu ring outward} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_polar $flop $pin_x $pin_y $dbu] angle distance
    set band [expr {int($distance / $ring)}]
    set along [expr {$band % 2 ? -$angle : $angle}]
    lappend keyed [list $band $along $flop]
  }
  set order [expr {$outward ? "-increasing" : "-decreasing"}]
  lmap entry [lsort -integer $order -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}
proc scan_out_and_back {flops pin_x pin_y dbu ring} {
  set half [expr {[llength $flops] / 2}]
  concat [scan_rings [lrange $flops 0 [expr {$half - 1}]] $pin_x $pin_y $dbu $ring 1] \
    [scan_rings [lrange $flops $half end] $pin_x $pin_y $dbu $ring 0]
}
set core_flops [scan_by_angle $core_flops $pin_x $pin_y $dbu]
set port_flops [scan_rings $port_flops $pin_x $pin_y $dbu $ring 1]

# The lockup stage after the last register-port flop takes the chain on its data pin too, so that flop
# must not be a synchronizer's first stage, which may feed only its second stage.
for {set last [expr {[llength $port_flops] - 1}]} {$last > 0} {incr last -1} {
  set flop [lindex $port_flops $last]
  if {![scan_samples_across $flop $flop_domain([$flop getName])]} break
}
set port_flops [concat [lreplace $port_flops $last $last] [list [lindex $port_flops $last]]]

# BALANCED CHAINS
set total [llength $flops]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set next 0
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  if {$chain == $chains - 1} {
    if {[llength $port_flops] > $length} {
      error "[llength $port_flops] register-port flops do not fit in one chain of $length"
    }
    set members $port_flops
  }
  set count [expr {$length - [llength $members]}]
  set sector [lrange $core_flops $next [expr {$next + $count - 1}]]
  lappend members {*}[scan_out_and_back $sector $pin_x $pin_y $dbu $ring]
  incr next $count

  # No chain may end on the first stage of a synchronizer
  for {set tail [expr {[llength $members] - 1}]} {$tail > 0} {incr tail -1} {
    set flop [lindex $members $tail]
    if {![scan_samples_across $flop $flop_domain([$flop getName])]} break
  }
  if {$tail == 0} {
    error "chain $chain holds only synchronizer stages"
  }
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
  set chain_flops($chain) $members
}
if {$next != [llength $core_flops]} {
  error "stitched [expr {$next + [llength $port_flops]}] of $total flops"
}

# LOCKUP STAGE
# Chain 7 passes from reg_clk flops to clk flops, which shift mode times with only the hold
# uncertainty as margin against the skew between the two clock pins. A flop on the falling edge of
# reg_clk at the junction holds the data for half a shift period, and adds no shift cycle.
proc scan_lockup {block data near scan_en} {
  set db [ord::get_db]
  lassign [$near getLocation] x y
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_2] scan_lockup]
  set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] scan_lockup_clock]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
  foreach inst [list $flop $inverter $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  set clock [odb::dbNet_create $block scan_lockup_clock]
  [$inverter findITerm A] connect [[$block findBTerm reg_clk] getNet]
  [$inverter findITerm Y] connect $clock
  [$flop findITerm CLK] connect $clock
  set high [odb::dbNet_create $block scan_lockup_high]
  [$tie findITerm L_HI] connect $high
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm D] connect $data
  [$flop findITerm SCD] connect $data
  [$flop findITerm SCE] connect $scan_en
  set out [odb::dbNet_create $block scan_lockup_q]
  [$flop findITerm Q] connect $out
  return $out
}

# STITCH
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  set position 0
  foreach flop $chain_flops($chain) {
    scan_reconnect [$flop findITerm SCD] $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]"]
      $q connect $previous
    }
    incr position
    if {$chain == $chains - 1 && $position == [llength $port_flops] && $position < [llength $chain_flops($chain)]} {
      set previous [scan_lockup $block $previous $flop $scan_en]
      puts $record "lockup $chain scan_lockup after [$flop getName]"
    }
  }

  # The scan output keeps the buffer that placement gave its port, which now takes the chain's last flop in
  # place of the tie; a port without one gets a buffer of its own. The tie is dropped below.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set driver [$old_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    lassign [[lindex $chain_flops($chain) end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $port disconnect
    set out [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $out
    [$buffer findITerm X] connect $out
    [$buffer findITerm A] connect $previous
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts $record "chain $chain [llength $chain_flops($chain)] [lmap flop $chain_flops($chain) {$flop getName}]"
}
close $record

# Tie cells and buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    set idle [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
    if {$idle && ([scan_is_tie $inst] || [string match sg13g2_buf_* [$master getName]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

puts "Scan: $total flops in $chains chains of $base to [expr {$base + ($extra ? 1 : 0)}],\
  [llength $port_flops] register-port flops at the head of chain [expr {$chains - 1}],\
  [llength $gates] clock gates on scan_en"

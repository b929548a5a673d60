# Holds a placed layout and the flow's settings to the floorplan and scan targets. Run in openroad with
#   CHECK_LEFS       technology, cell and SRAM LEF files
#   CHECK_DEF        the design after placement (or later)
#   CHECK_START_DEF  the design at the floorplan, for the starting utilization
#   CHECK_CONFIG     flow/config.mk
#   CHECK_REGION_RULES  flow/region_rules.tcl (else found beside this script)
# One line per target; exit 1 on a miss.

set misses 0
proc verdict {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {DIE_AREA CORE_AREA SRAM_HALO SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    puts "MISS  flow setting $name is missing"
    exit 1
  }
}
set die_setting [dict get $settings DIE_AREA]
set core_setting [dict get $settings CORE_AREA]
set halo [dict get $settings SRAM_HALO]
set chains [dict get $settings SCAN_CHAINS]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set min_layer [lsearch $layers [dict get $settings MIN_ROUTING_LAYER]]
set max_layer [lsearch $layers [dict get $settings MAX_ROUTING_LAYER]]
verdict [expr {$min_layer >= 0 && $min_layer <= $max_layer && $max_layer == 4}] \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], inside Metal1 to Metal5"
verdict [expr {$chains == 8}] "the flow stitches $chains scan chains, 8 planned"
verdict [expr {$halo >= 40}] "SRAM halo $halo um, 40 planned"

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

proc box_um {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# STARTING UTILIZATION
# The floorplan's cells are the netlist's, so their area with the macros' sets the starting figure.
set cell_area 0.0
set macro_area 0.0
set start [open $::env(CHECK_START_DEF)]
set in_components 0
while {[gets $start line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [$db findMaster $name]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $size}]
    }
  }
}
close $start
# FROZEN OUTLINE
# The die and core are fixed in the flow's settings, so utilization follows the netlist.
set frozen_die {0 0 3371.52 2124.36}
set frozen_core {22.08 22.68 3349.44 2101.68}
proc same_box {a b} {
  if {[llength $a] != 4 || [llength $b] != 4} { return 0 }
  foreach x $a y $b {
    if {abs($x - $y) > 0.005} { return 0 }
  }
  return 1
}
set die_box [box_um $die]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
verdict [expr {[same_box $die_setting $frozen_die] && [same_box $die_box $frozen_die]}] \
  [format "die %s um in the layout, %s in the settings, frozen %s" $die_box $die_setting $frozen_die]
verdict [expr {[same_box $core_setting $frozen_core] && [same_box $core_box $frozen_core]}] \
  [format "core %s um in the layout, %s in the settings, frozen %s" $core_box $core_setting $frozen_core]
puts [format "info  starting utilization %.1f%% at the frozen outline (netlist cells %.0f um2 and macros %.0f um2 over %.0f um2 of core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "info  utilization now %.1f%% (%.0f um2 of cells, %.0f um2 of macros)" \
  [expr {100.0 * ($placed_area + $macro_area) / $core_area}] $placed_area $macro_area]

# MACROS
# Outer rows lie on the core edge with their pins facing inward; the inner row of each bank faces the outer one.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 10}] "[llength $macros] SRAMs, 10 planned"
set middle [expr {($core_y0 + $core_y1) / 2}]
set wrong {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set orient [$inst getOrient]
  set north [expr {($y0 + $y1) / 2 > $middle}]
  set outer [expr {$north ? abs($y1 - $core_y1) < 0.01 : abs($y0 - $core_y0) < 0.01}]
  set expected [expr {$north == $outer ? "R0" : "MX"}]
  if {$orient ne $expected || $x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} {
    lappend wrong "[$inst getName] $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] not fixed"
  }
}
verdict [expr {$wrong eq {}}] "SRAM rows inside the core, pins facing the logic[join [lmap item $wrong {string cat ", " $item}] {}]"
set outer_rows 0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {abs($y1 - $core_y1) < 0.01 || abs($y0 - $core_y0) < 0.01} {
    incr outer_rows
  }
}
verdict [expr {$outer_rows == 6}] "$outer_rows SRAMs flush with the north and south core edges, 6 planned"

set close {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < $halo - 0.01} {
      lappend close "[$first getName] and [$second getName]"
    }
  }
}
verdict [expr {$close eq {}}] "SRAMs at least $halo um apart[join [lmap item $close {string cat ", " $item}] {}]"

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo + 0.01 && $x0 < $mx1 + $halo - 0.01 && $y1 > $my0 - $halo + 0.01 && $y0 < $my1 + $halo - 0.01} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the $halo um SRAM halos"

# UNIT REGIONS
# The boxes come from the flow's own rules, applied to this layout's macros, core and pins.
if {[info exists ::env(CHECK_REGION_RULES)]} {
  set rules_file $::env(CHECK_REGION_RULES)
} else {
  set rules_file [file join [file dirname [info script]] .. flow region_rules.tcl]
}
set regions {}
if {![dict exists $settings UNIT_REGIONS] || [dict get $settings UNIT_REGIONS] ni {0 1}} {
  verdict 0 "flow setting UNIT_REGIONS is missing or not 0 or 1"
} elseif {[dict get $settings UNIT_REGIONS] == 0} {
  puts "note  the flow places without unit regions (UNIT_REGIONS = 0), so no region is judged"
} elseif {![dict exists $settings REGION_PIN_MARGIN] || ![dict exists $settings REGION_TOLERANCE]} {
  verdict 0 "flow setting REGION_PIN_MARGIN or REGION_TOLERANCE is missing, so the unit regions can't be judged"
} elseif {![file readable $rules_file]} {
  verdict 0 "region rules $rules_file can't be read"
} elseif {[catch {source $rules_file; unit_regions $block $halo [dict get $settings REGION_PIN_MARGIN]} result]} {
  verdict 0 "unit regions not computed: $result"
} elseif {$result eq {}} {
  verdict 0 "the region rules give no regions"
} else {
  set regions $result
}

proc dbu_boxes {boxes} {
  global dbu
  lmap box $boxes {lmap value $box {expr {round($value * $dbu)}}}
}

# A cell may straddle two boxes of its region where they touch. Outside, its distance is the shortest move
# that brings it into one box.
proc outside_by {cell boxes} {
  lassign $cell x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
      return 0
    }
  }
  set pieces [list $cell]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set left {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 <= $bx0 || $px0 >= $bx1 || $py1 <= $by0 || $py0 >= $by1} {
        lappend left $piece
        continue
      }
      if {$px0 < $bx0} {
        lappend left [list $px0 $py0 $bx0 $py1]
      }
      if {$px1 > $bx1} {
        lappend left [list $bx1 $py0 $px1 $py1]
      }
      set cx0 [expr {max($px0, $bx0)}]
      set cx1 [expr {min($px1, $bx1)}]
      if {$py0 < $by0} {
        lappend left [list $cx0 $py0 $cx1 $by0]
      }
      if {$py1 > $by1} {
        lappend left [list $cx0 $by1 $cx1 $py1]
      }
    }
    set pieces $left
  }
  if {$pieces eq {}} {
    return 0
  }
  set shortest {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set move [expr {max(0, $bx0 - $x0) + max(0, $x1 - $bx1) + max(0, $by0 - $y0) + max(0, $y1 - $by1)}]
    if {$shortest eq {} || $move < $shortest} {
      set shortest $move
    }
  }
  return $shortest
}

# The flow writes the regions at the floorplan and drops them after global placement, so they are read
# from the floorplan's DEF. The section comes before the components.
set written [dict create]
set start [open $::env(CHECK_START_DEF)]
set in_regions 0
set statement ""
while {[gets $start line] >= 0} {
  if {[regexp {^REGIONS\s} $line]} {
    set in_regions 1
  } elseif {[regexp {^(END REGIONS|COMPONENTS\s)} $line]} {
    break
  } elseif {$in_regions} {
    append statement " " $line
    if {[string first ";" $line] < 0} continue
    if {[regexp {^\s*-\s+(\S+)} $statement -> name]} {
      set corners [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $statement]
      set boxes {}
      foreach {low high} [lmap corner $corners {string trim $corner "() "}] {
        lassign [concat $low $high] x0 y0 x1 y1
        lappend boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      dict set written $name [lsort $boxes]
    }
    set statement ""
  }
}
close $start

if {$regions ne {}} {
  set absent {}
  set differ {}
  foreach region $regions {
    lassign $region name prefixes boxes
    if {![dict exists $written $name]} {
      lappend absent $name
    } elseif {[dict get $written $name] ne [lsort [dbu_boxes $boxes]]} {
      lappend differ $name
    }
  }
  set found [expr {[llength $regions] - [llength $absent] - [llength $differ]}]
  verdict [expr {$absent eq {} && $differ eq {}}] [string cat \
    "$found of [llength $regions] planned regions in the floorplan's REGIONS section with the rules' boxes" \
    [expr {$absent eq {} ? "" : ", missing [join $absent {, }]"}] \
    [expr {$differ eq {} ? "" : ", other boxes for [join $differ {, }]"}]]

  # Legalisation and repair after global placement may move a cell a little way out of its box.
  set region_tolerance [dict get $settings REGION_TOLERANCE]
  foreach region $regions {
    lassign $region name prefixes boxes
    set region_boxes($name) [dbu_boxes $boxes]
    set cells($name) 0
    set inside($name) 0
    set worst($name) {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [unit_of [$inst getName] $regions]
    if {$name eq {}} continue
    incr cells($name)
    if {![$inst isPlaced]} {
      set distance inf
    } else {
      set box [$inst getBBox]
      set distance [outside_by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region_boxes($name)]
    }
    if {$distance <= $region_tolerance * $dbu} {
      incr inside($name)
    } elseif {$worst($name) eq {} || $distance > [lindex $worst($name) 1]} {
      set worst($name) [list [$inst getName] $distance]
    }
  }
  foreach region $regions {
    lassign $region name prefixes boxes
    set outside [expr {$cells($name) - $inside($name)}]
    set text "region $name: $inside($name) of $cells($name) cells inside\
      [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}] " "] or within $region_tolerance um of it"
    if {$outside > 0} {
      lassign $worst($name) cell distance
      append text ", $outside outside, worst $cell [format %.1f [expr {$distance / $dbu}]] um out"
    }
    verdict [expr {$cells($name) > 0 && $outside == 0}] $text
  }
}

# PINS
# Sides by interface; core n in the n-th quarter of the east edge from the north; the north pins east of
# the bank-0 rows.
set north_strip 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  if {abs($y1 - $core_y1) < 0.01} {
    set north_strip [expr {max($north_strip, $x1)}]
  }
}
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set quarter [expr {($core_y1 - $core_y0) / 4}]
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set name [$bterm getName]
  set pin_box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box_um $pin_box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {abs($x0 - $die_x0) < 0.01} {
    set side west
  } elseif {abs($x1 - $die_x1) < 0.01} {
    set side east
  } elseif {abs($y1 - $die_y1) < 0.01} {
    set side north
  } else {
    set side south
  }
  if {[string match bus_req_* $name] || [string match bus_rsp_* $name]} {
    set ok [expr {$side eq "west"}]
  } elseif {[regexp {^core([0-3])_(upd|lk)_} $name -> core_index]} {
    set top [expr {$core_y1 - $core_index * $quarter}]
    set ok [expr {$side eq "east" && $y <= $top + 0.01 && $y >= $top - $quarter - 0.01}]
  } elseif {[regexp {^(clk|rst_n|reg_.*|scan_.*|test_mode)$} $name]} {
    set ok [expr {$side eq "north" && $x >= $north_strip}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name on the $side edge at ([format %.1f $x], [format %.1f $y])"
  }
}
foreach item [lrange $misplaced 0 9] {
  puts "      $item"
}
verdict [expr {$misplaced eq {}}] "[expr {$count - [llength $misplaced]}] of $count pins on their interface's edge and quarter"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A buffer or inverter passes a scan or clock signal on: one signal input A, one output
proc repeater_output {inst} {
  set input [$inst findITerm A]
  set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {$input eq "NULL" || [llength $inputs] != 1 || [llength $outputs] != 1} {
    return NULL
  }
  lindex $outputs 0
}

# The port at the root of a clock or enable network, through repeaters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set input [$inst findITerm CLK]
    } elseif {[repeater_output $inst] ne "NULL"} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan data pins and scan output ports that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[set output [repeater_output $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# Every register and clock gate (a cell with a clock pin) takes scan_en
set flops {}
set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
  lappend enables $inst
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set off_enable 0
foreach inst $enables {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [source_port [$pin getNet]] ne "scan_en"} {
    incr off_enable
    if {$off_enable <= 5} {
      puts "      [$inst getName] scan enable not on scan_en"
    }
  }
}
verdict [expr {$off_enable == 0}] "[expr {[llength $enables] - $off_enable}] of [llength $enables] registers and clock gates enabled from scan_en"

foreach flop $flops {
  set domain([$flop getName]) [source_port [[$flop findITerm CLK] getNet]]
}
set stitched 0
set lengths {}
set junctions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set ending ""
  while {$net ne "NULL" && $length <= [llength $flops]} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] == 1 && $ports eq {}} {
      set flop [lindex $next 0 1]
      if {[info exists seen([$flop getName])]} {
        set ending "a loop at [$flop getName]"
        break
      }
      set seen([$flop getName]) $chain
      if {$last ne "" && $domain([$last getName]) ne $domain([$flop getName])} {
        lappend junctions "chain $chain $domain([$last getName]) to $domain([$flop getName])"
      }
      set last $flop
      incr length
      set net [[$flop findITerm Q] getNet]
    } elseif {$next eq {} && [llength $ports] == 1} {
      set ending [lindex $ports 0 1]
      break
    } else {
      set ending "[llength $next] scan inputs and [llength $ports] ports after $length flops"
      break
    }
  }
  incr stitched $length
  lappend lengths $length
  set ok [expr {$ending eq "scan_out\[$chain\]"}]
  verdict $ok "chain $chain: scan_in\[$chain\] through $length flops to $ending"
  if {$ok && $last ne ""} {
    set d_net [[$last findITerm D] getNet]
    set driver [expr {$d_net eq "NULL" ? "NULL" : [driver_of $d_net]}]
    set across 0
    if {$driver ne "NULL"} {
      set source [$driver getInst]
      set inputs [lmap iterm [$source getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {$inputs eq {}} {
        set across 1
      } elseif {[$source findITerm CLK] ne "NULL" && [info exists domain([$source getName])]} {
        set across [expr {$domain([$source getName]) ne $domain([$last getName])}]
      }
    }
    verdict [expr {!$across}] "chain $chain ends on [$last getName], not a synchronizer's first stage"
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$longest - $shortest <= 1}] "chains balanced: $shortest to $longest flops"
verdict [expr {$stitched == [llength $flops]}] "$stitched of [llength $flops] scan flops on the chains"
verdict [expr {[llength $junctions] <= 1 && [lsearch -not $junctions "* reg_clk to clk"] < 0}] \
  "clock junctions on the chains: [expr {$junctions eq {} ? "none" : [join $junctions {, }]}]"

# PORT REGISTERS
# The register at each signal pin, reached through buffers, inverters, delay cells and antenna diodes only,
# lies within 500 um of the pin (Manhattan, pin centre to the register's origin).
set port_reach 500.0
set tree_ports {clk reg_clk rst_n reg_rst_n scan_en test_mode}
proc is_repeater {master} {
  regexp {^sg13g2_(buf_|inv_|dlygate)} $master
}
proc is_register {master} {
  regexp {^sg13g2_(sdf|df)} $master
}

# Loads that a net reaches through repeaters: instance pins, and ports by name
proc far_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_antennanp"} continue
      if {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

# The cell output that drives a net through repeaters
proc far_driver {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# The library has no enable flop, so a register with an enable takes its data through a multiplexer that
# holds the register's own output. Such a multiplexer counts as part of the register.
proc held_register {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || $pin ni {A0 A1}} {
    return NULL
  }
  set loads [far_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "pin"} {
    return NULL
  }
  set load [lindex $loads 0 1]
  set register [$load getInst]
  if {![is_register [[$register getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
    return NULL
  }
  set hold [$inst findITerm [expr {$pin eq "A0" ? "A1" : "A0"}]]
  set source [expr {[$hold getNet] eq "NULL" ? "NULL" : [far_driver [$hold getNet]]}]
  if {$source eq "NULL" || [$source getInst] ne $register} {
    return NULL
  }
  return $register
}

# Registers that a pin reaches, and what it reaches instead
proc port_registers {bterm} {
  set registers {}
  set others {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [far_driver [$bterm getNet]]
    if {$driver eq "NULL"} {
      lappend others "no driver"
    } elseif {[is_register [[[$driver getInst] getMaster] getName]] && [[$driver getMTerm] getName] in {Q Q_N}} {
      lappend registers [$driver getInst]
    } else {
      lappend others "[[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]"
    }
    return [list $registers $others]
  }
  foreach load [far_loads [$bterm getNet]] {
    lassign $load kind item
    if {$kind eq "port"} {
      if {$item ne [$bterm getName]} {
        lappend others "port $item"
      }
      continue
    }
    set master [[[$item getInst] getMaster] getName]
    set pin [[$item getMTerm] getName]
    if {[is_register $master] && $pin in {D SCD}} {
      lappend registers [$item getInst]
    } elseif {[set register [held_register $item]] ne "NULL"} {
      lappend registers $register
      incr ::held_pins([$bterm getName])
    } else {
      lappend others "$master $pin"
    }
  }
  if {$registers eq {} && $others eq {}} {
    lappend others "no load"
  }
  list $registers $others
}

proc pin_group {name} {
  if {[regexp {^(bus_req_|bus_rsp_|core[0-3]_upd_|core[0-3]_lk_|reg_|scan_in|scan_out)} $name -> group]} {
    return "$group*"
  }
  return other
}

array set held_pins {}
set port_pairs {}
set registered 0
set bare {}
set bare_count 0
set unplaced_pins {}
set judged 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $tree_ports} continue
  incr judged
  lassign [port_registers $bterm] registers others
  if {$registers eq {}} {
    incr bare_count
    regsub {\[\d+\]$} $name {} bus
    dict lappend bare $bus [list $name $others]
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced_pins $name
    continue
  }
  incr registered
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set pin_x [expr {($x0 + $x1) / 2}]
  set pin_y [expr {($y0 + $y1) / 2}]
  foreach register [lsort -unique $registers] {
    lassign [$register getLocation] x y
    set distance [expr {abs($x / $dbu - $pin_x) + abs($y / $dbu - $pin_y)}]
    lappend port_pairs [list $name [$register getName] $distance [pin_group $name]]
  }
}

proc bit_ranges {indices} {
  set runs {}
  foreach index [lsort -integer $indices] {
    if {$runs ne {} && $index == [lindex $runs end 1] + 1} {
      lset runs end 1 $index
    } else {
      lappend runs [list $index $index]
    }
  }
  join [lmap run $runs {expr {[lindex $run 0] == [lindex $run 1] ? [lindex $run 0] : [join $run ..]}}] ,
}
dict for {bus ports} $bare {
  set first [$block findBTerm [lindex $ports 0 0]]
  set reaches [lsort -unique [concat {*}[lmap port $ports {lindex $port 1}]]]
  if {[llength $ports] == 1} {
    set pins [lindex $ports 0 0]
  } else {
    set pins "$bus\[[bit_ranges [lmap port $ports {regexp -inline {\d+(?=\]$)} [lindex $port 0]}]]\]"
  }
  puts "note  $pins: no register at the pin, [expr {[$first getIoType] eq "OUTPUT" ? "driven by" : "reaches"}]\
    [join [lrange $reaches 0 2] ", "][expr {[llength $reaches] > 3 ? " and [expr {[llength $reaches] - 3}] more" : ""}]"
}
puts "info  $bare_count of $judged signal pins without a register at the pin, $registered with one\
  ([array size held_pins] through the register's hold multiplexer), [join $tree_ports {, }] left out"

set port_pairs [lsort -real -decreasing -index 2 $port_pairs]
foreach group [lsort -unique [lmap pair $port_pairs {lindex $pair 3}]] {
  set members [lsearch -all -inline -index 3 $port_pairs $group]
  lassign [lindex $members 0] port register distance
  set over [llength [lmap pair $members {if {[lindex $pair 2] <= $port_reach} continue; set pair}]]
  puts [format "      %-12s %4d pins, %4d registers, %4d over, worst %7.1f um (%s to %s)" $group \
    [llength [lsort -unique [lmap pair $members {lindex $pair 0}]]] [llength $members] $over $distance \
    $port $register]
}
foreach pair [lrange $port_pairs 0 4] {
  lassign $pair port register distance
  puts [format "      %.1f um from %s to %s" $distance $port $register]
}
foreach name [lrange $unplaced_pins 0 4] {
  puts "      $name unplaced"
}
# The scan pins are reported, not judged: the stitch picks each chain's end flops (specification, Scan).
set scan_pairs [lmap pair $port_pairs {if {![string match scan_* [lindex $pair 0]]} continue; set pair}]
set port_pairs [lmap pair $port_pairs {if {[string match scan_* [lindex $pair 0]]} continue; set pair}]
set scan_over [llength [lmap pair $scan_pairs {if {[lindex $pair 2] <= $port_reach} continue; set pair}]]
puts [format "note  scan pins left out of the rule: %d of %d chain ends over %.0f um, worst %.1f um" $scan_over \
  [llength $scan_pairs] $port_reach [expr {$scan_pairs eq {} ? 0 : [lindex $scan_pairs 0 2]}]]
set port_over [llength [lmap pair $port_pairs {if {[lindex $pair 2] <= $port_reach} continue; set pair}]]
verdict [expr {$port_pairs ne {} && $port_over == 0 && $unplaced_pins eq {}}] [format \
  "%d of %d port registers within %.0f um of their pins, %d over, worst %.1f um%s" \
  [expr {[llength $port_pairs] - $port_over}] [llength $port_pairs] $port_reach $port_over \
  [expr {$port_pairs eq {} ? 0 : [lindex $port_pairs 0 2]}] \
  [expr {$unplaced_pins eq {} ? "" : ", [llength $unplaced_pins] pins unplaced"}]]

# LAYERS
# Nothing at all on TopMetal2, and no signal wire above the top signal layer, read from the DEF's text
set high_layers [lrange $layers [expr {$max_layer + 1}] end]
set high_vias {}
set top_metal2 0
set high_signal {}
set section ""
set via ""
set def [open $::env(CHECK_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^(VIAS|PINS|SPECIALNETS|NETS|COMPONENTS)\s} $line -> name]} {
    set section $name
    continue
  }
  if {[regexp {^END } $line]} {
    set section ""
    continue
  }
  switch -- $section {
    VIAS {
      if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set via $name
      }
      foreach layer $high_layers {
        if {[regexp "\\m$layer\\M" $line]} {
          lappend high_vias $via
        }
      }
      if {[regexp {\mTopMetal2\M} $line]} {
        incr top_metal2
      }
    }
    PINS - SPECIALNETS {
      if {[regexp {\mTopMetal2\M|\mTopVia2} $line]} {
        incr top_metal2
      }
    }
    NETS {
      if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set net $name
      }
      foreach word [regexp -all -inline {\S+} $line] {
        if {$word in $high_layers || $word in $high_vias || [string match TopVia* $word]} {
          lappend high_signal $net
        }
      }
      if {[regexp {\mTopMetal2\M|\mTopVia2} $line]} {
        incr top_metal2
      }
    }
  }
}
close $def
set high_signal [lsort -unique $high_signal]
verdict [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"
verdict [expr {$high_signal eq {}}] "[llength $high_signal] signal nets above [lindex $layers $max_layer]"

# TOPMETAL1 SPACING
# The kit's rules: lines at least 1.64 um wide and apart (TM1.a, TM1.b), no wider than 30 um without slits
# (Slt.c.TM1). Lines wider than 5 um that run side by side for over 50 um are also held 5 um apart, as the
# chip holds its TopMetal2.
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend lines [concat [list [$net getName]] [box_um $box]]
      }
    }
  }
}
set narrowest 1e9
set widest 0
set closest 1e9
set faults 0
foreach line $lines {
  lassign $line net x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set narrowest [expr {min($narrowest, $width)}]
  set widest [expr {max($widest, $width)}]
}
for {set i 0} {$i < [llength $lines]} {incr i} {
  lassign [lindex $lines $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
    lassign [lindex $lines $j] net_b bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x <= 0 && $gap_y <= 0} continue
    if {$gap_x > 0 && $gap_y > 0} {
      set gap [expr {hypot($gap_x, $gap_y)}]
      set run 0
    } else {
      set gap [expr {max($gap_x, $gap_y)}]
      set run [expr {-min($gap_x, $gap_y)}]
    }
    set closest [expr {min($closest, $gap)}]
    set wide [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0)) > 5.0}]
    if {$gap < 1.64 - 1e-6 || ($wide && $run > 50 && $gap < 5.0 - 1e-6)} {
      incr faults
    }
  }
}
puts [format "info  TopMetal1: %d lines, %.2f to %.2f um wide, closest %.2f um apart" \
  [llength $lines] $narrowest $widest $closest]
verdict [expr {$lines ne {} && $faults == 0 && $narrowest >= 1.64 - 1e-6 && $widest <= 30}] \
  "TopMetal1 widths and spacings within the kit's rules ($faults pairs too close)"

# SRAM SUPPLY PINS
# Every supply pin shape of every SRAM (Metal4) must carry a via up to the grid's Metal5 straps.
set reached 0
set shapes 0
set missed {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
  set mirrored [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set vias {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal4"} {
              lappend vias [box_um $box]
            }
          }
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
        incr shapes
        lassign [box_um $geometry] px0 py0 px1 py1
        set height [expr {$my1 - $my0}]
        if {$mirrored} {
          lassign [list [expr {$height - $py1}] [expr {$height - $py0}]] py0 py1
        }
        set px0 [expr {$px0 + $mx0}]
        set px1 [expr {$px1 + $mx0}]
        set py0 [expr {$py0 + $my0}]
        set py1 [expr {$py1 + $my0}]
        set hit 0
        foreach via $vias {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $px1 && $vx1 > $px0 && $vy0 < $py1 && $vy1 > $py0} {
            set hit 1
            break
          }
        }
        if {$hit} {
          incr reached
        } else {
          lappend missed "[$macro getName] [$mterm getName]"
        }
      }
    }
  }
}
foreach item [lrange [lsort -unique $missed] 0 9] {
  puts "      no via on $item"
}
verdict [expr {$shapes > 0 && $reached == $shapes}] "$reached of $shapes SRAM supply pin shapes joined to the grid"

puts [expr {$misses ? "FLOORPLAN CHECK: $misses missed" : "FLOORPLAN CHECK: all met"}]
exit [expr {$misses ? 1 : 0}]

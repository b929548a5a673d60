# UNIT REGIONS
# Each unit is placed inside an inclusive region of its own: its cells stay in the boxes, and other cells
# may enter them. The boxes come from flow/region_rules.tcl.
source $::env(FLOW_SCRIPTS)/region_rules.tcl
set block [ord::get_db_block]
if {!$::env(UNIT_REGIONS)} {
  puts "regions: none, UNIT_REGIONS is 0"
  return
}
set dbu [$block getDbUnitsPerMicron]
set regions [unit_regions $block $::env(SRAM_HALO) $::env(REGION_PIN_MARGIN)]

foreach region $regions {
  lassign $region name prefixes boxes
  set db_region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $db_region $x0 $y0 $x1 $y1
  }
  set group($name) [odb::dbGroup_create $db_region $name]
  set members($name) 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [unit_of [$inst getName] $regions]
  if {$name ne {}} {
    $group($name) addInst $inst
    incr members($name)
  }
}
# TOP-LEVEL CELLS
# The placer closes a region that holds cells to all other cells, so the top-level logic and the ties join
# the region that most of their neighbours belong to. Nets of over 32 pins (clocks, resets, scan enable)
# say nothing about place and are not counted. A cell with no grouped neighbour stays free.
set free {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    lappend free $inst
  }
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set joined 0
  set left {}
  foreach inst $free {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 32} continue
      foreach other $pins {
        set neighbour_group [[$other getInst] getGroup]
        if {$neighbour_group ne "NULL"} {
          dict incr votes [$neighbour_group getName]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    $group($best) addInst $inst
    incr members($best)
    incr joined
  }
  puts "regions: pass $pass, $joined top-level cells joined a region, [llength $left] left"
  set free $left
  if {$joined == 0} break
}

foreach region $regions {
  lassign $region name prefixes boxes
  if {$members($name) == 0} {
    error "regions: no cell belongs to $name ($prefixes)"
  }
  set cell_area 0.0
  foreach inst [$group($name) getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set box_area [tcl::mathop::+ {*}[lmap box $boxes {expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}}]]
  puts [format "region %-18s %6d cells, %.3f mm2 in %.3f mm2 of boxes: %s" $name $members($name) \
    [expr {$cell_area / 1e6}] [expr {$box_area / 1e6}] [join [lmap box $boxes {format "(%.0f %.0f %.0f %.0f)" {*}$box}] " "]]
}

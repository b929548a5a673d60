# INPUTS
set out_dir $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)

# The start's placement, kept to restore each cell's status after legalisation.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers

# REMOVED CELLS
# Every net that lost or gains a pin has its wires redone.
set touched [dict create]
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: cell $name of the patch is not in the layout" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
  odb::dbInst_destroy $inst
}

# ADDED CELLS
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}
set ::block $block
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin connection} $pins {
    lassign $connection kind net_name
    if {$kind eq "old" && [$block findNet $net_name] eq "NULL"} { error "eco: net $net_name of the patch is not in the layout" }
    set net [eco_net $net_name]
    # A net that an added cell drives loses its old driver's wires.
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
  lappend added $inst
}
global_connect

# Nets left without a load are removed, and an output that drove only removed cells is left open.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "eco: [llength $eco_removed] cells removed, [llength $added] cells added, [dict size $touched] nets touched"

# PLACEMENT
# Each added cell starts at the centre of the placed pins it connects to, taken in patch order so that a cell
# fed by an earlier one follows it. Every start cell is locked while the new ones are legalised.
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { error "eco: [$inst getName] connects to no placed cell" }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "eco: placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# TIMING OF THE PATCH BEFORE ROUTING
estimate_parasitics -placement
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay max -corner slow \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -group_path_count 3

# ROUTING
# The touched nets are routed again from the global routes onwards; every other net keeps its wires.
source $::env(FLOW_SCRIPTS)/route.tcl
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $out_dir/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
if {[check_antennas -report_file $out_dir/eco_antennas.rpt]} {
  repair_antennas -ratio_margin 15 -iterations 3
  detailed_route {*}$route_args
  check_antennas -report_file $out_dir/eco_antennas_after.rpt
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
estimate_parasitics -global_routing
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay max -corner slow -format end
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay min -corner fast -format end
write_db $out_dir/6_1_fill.odb

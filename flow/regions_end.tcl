# TIMING-DRIVEN PLACEMENT
# Placement inside the regions was not timing-driven, because the placer's own buffers would belong to no
# region and be pushed out of them. It goes on from those places with timing, inside the regions and
# without buffering, so that critical cells such as the SRAM read flops move toward their pins.
global_placement -incremental -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY)

# END OF THE UNIT REGIONS
# The regions steer global placement only. The placer closes a region that holds cells to all others, so
# the buffers of repair and the clock tree, which belong to no unit, could not be placed among the units'
# cells. The groups and regions are removed once the cells have their places.
set block [ord::get_db_block]
set removed 0
foreach unit_group [$block getGroups] {
  foreach inst [$unit_group getInsts] {
    $unit_group removeInst $inst
  }
  set region [$unit_group getRegion]
  odb::dbGroup_destroy $unit_group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr removed
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: $removed regions removed after global placement"

source $::env(FLOW_SCRIPTS)/lanes.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/port_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_enable.tcl

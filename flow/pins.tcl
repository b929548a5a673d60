# PORT GROUPS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

set groups {
  bus_request   {bus_req_*}
  snoop_response {bus_rsp_*}
  core0_update  {core0_upd_*}
  core0_lock    {core0_lk_*}
  core1_update  {core1_upd_*}
  core1_lock    {core1_lk_*}
  core2_update  {core2_upd_*}
  core2_lock    {core2_lk_*}
  core3_update  {core3_upd_*}
  core3_lock    {core3_lk_*}
  clocks        {clk rst_n reg_clk reg_rst_n}
  register_port {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
  scan          {scan_en test_mode scan_in* scan_out*}
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach {group patterns} $groups {
  set members {}
  foreach pattern $patterns {
    lappend members {*}[lsearch -all -inline -glob $ports $pattern]
  }
  if {$members eq {}} {
    error "no port matches group $group"
  }
  set group_ports($group) $members
}
set placed [concat {*}[lmap {group patterns} $groups {set group_ports($group)}]]
foreach port $ports {
  if {[lsearch -exact $placed $port] < 0} {
    error "port $port belongs to no pin group"
  }
}

# WEST EDGE
# The bus request spans the center band and both tag channels, where ingress and staging sit; the snoop
# response comes from the bank decisions just north of it.
set macro [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_height [expr {[$macro getHeight] / $dbu}]
set band_y0 [expr {$core_y0 + $sram_height}]
set band_y1 [expr {$core_y1 - $sram_height - $::env(TAG_CHANNEL)}]
set_io_pin_constraint -pin_names $group_ports(bus_request) -region [format "left:%.2f-%.2f" $band_y0 $band_y1]
set_io_pin_constraint -pin_names $group_ports(snoop_response) \
  -region [format "left:%.2f-%.2f" $band_y1 [expr {$core_y1 - $sram_height}]]

# EAST EDGE
# Core n takes the n-th quarter from the north, its update port above its lock port.
set quarter [expr {($core_y1 - $core_y0) / 4}]
foreach core {0 1 2 3} {
  set top [expr {$core_y1 - $core * $quarter}]
  set split [expr {$top - 0.75 * $quarter}]
  set bottom [expr {$top - $quarter}]
  set_io_pin_constraint -pin_names $group_ports(core${core}_update) -region [format "right:%.2f-%.2f" $split $top]
  set_io_pin_constraint -pin_names $group_ports(core${core}_lock) -region [format "right:%.2f-%.2f" $bottom $split]
}

# NORTH EDGE
# Bank 0 holds the north edge up to its east macro, so these pins use the strip between it and the corner:
# clocks and resets nearest the middle of the die, then the register port and scan, each with a share of
# the strip in proportion to its pins.
set strip_x0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] / $dbu >= $core_y1 - 0.01} {
      set strip_x0 [expr {max($strip_x0, [$box xMax] / $dbu)}]
    }
  }
}
set strip_x0 [expr {$strip_x0 + $::env(SRAM_HALO)}]
set north_groups {clocks register_port scan}
set north_pins [tcl::mathop::+ {*}[lmap group $north_groups {llength $group_ports($group)}]]
set pitch [expr {($core_x1 - $strip_x0) / $north_pins}]
set x0 $strip_x0
foreach group $north_groups {
  set x1 [expr {$x0 + [llength $group_ports($group)] * $pitch}]
  set_io_pin_constraint -pin_names $group_ports($group) -region [format "top:%.2f-%.2f" $x0 $x1]
  set x0 $x1
}

# APPROVED CELLS
# The floorplan stage repairs timing after this hook without reading the dont-use list, which the later
# stages set for themselves; without this line that repair built 6,340 sg13g2_inv_1 and 40 sg13g2_and3_1
# into the netlist (build/flow/main, before this change).
set_dont_use $::env(DONT_USE_CELLS)

# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# FIXED OUTLINE
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Netlist: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Core %.2f x %.2f um, die %s, %.1f%% filled" $core_width $core_height \
  [lrange $::env(DIE_AREA) 2 3] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The three-macro rows and their two gaps must fit with room for the west and east columns
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set halo $::env(SRAM_HALO)
set row_width [expr {3 * $sram_width + 2 * $halo}]
if {$core_width < $row_width + 4 * $halo} {
  error [format "core width %.1f um leaves no columns beside the %.1f um macro rows" $core_width $row_width]
}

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
puts [format "Netlist: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
if {$::env(CELL_AREA_UM2) ne ""} {
  set cell_area $::env(CELL_AREA_UM2)
  puts [format "Core sized for a planned cell area of %.0f um2" $cell_area]
}

# CORE SIZE
set fill [expr {$::env(CORE_FILL_PCT) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $fill}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$core_height * $aspect}]

# Width in whole sites, height in whole rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# The three-macro rows and their two gaps must fit with room for the west and east columns
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set halo $::env(SRAM_HALO)
set row_width [expr {3 * $sram_width + 2 * $halo}]
if {$core_width < $row_width + 4 * $halo} {
  error [format "core width %.1f um leaves no columns beside the %.1f um macro rows" $core_width $row_width]
}

# DIE AND CORE
# The margin holds the ring; it is rounded up to whole sites and rows so that rows and tracks start in step.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% filled" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TAG SRAMS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 10} {
  error "expected ten tag SRAMs, found [llength $srams]"
}

# Each bank's five macros in the order of their row bits, by instance name
foreach bank {0 1} {
  set pattern $::env(BANK${bank}_SRAMS)
  set members [lsort -dictionary [lsearch -all -inline -regexp $srams $pattern]]
  if {[llength $members] != 5} {
    error "bank $bank pattern '$pattern' matches [llength $members] SRAMs, not 5"
  }
  set bank_srams($bank) $members
}

# ROW GEOMETRY
set master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {[$master getWidth] / $dbu}]
set sram_height [expr {[$master getHeight] / $dbu}]
set gap $::env(SRAM_HALO)
set channel $::env(TAG_CHANNEL)
set site_width 0.48

# The rows sit in the middle of the core width, leaving equal west and east columns
set row_width [expr {3 * $sram_width + 2 * $gap}]
set row_x0 [expr {$core_x0 + round(($core_x1 - $core_x0 - $row_width) / 2 / $site_width) * $site_width}]
set west_x $row_x0
set middle_x [expr {$row_x0 + $sram_width + $gap}]
set east_x [expr {$row_x0 + 2 * ($sram_width + $gap)}]

# Bank 0 takes the north edge: three macros with their pins facing south, and two mirrored ones below
# them across the tag channel, at the ends so that the middle of the inner row stays open.
set outer_y [expr {$core_y1 - $sram_height}]
set inner_y [expr {$outer_y - $channel - $sram_height}]
lassign $bank_srams(0) sram0 sram1 sram2 sram3 sram4
place_macro -macro_name $sram0 -location [list $west_x $outer_y] -orientation R0 -exact
place_macro -macro_name $sram1 -location [list $middle_x $outer_y] -orientation R0 -exact
place_macro -macro_name $sram2 -location [list $east_x $outer_y] -orientation R0 -exact
place_macro -macro_name $sram3 -location [list $east_x $inner_y] -orientation MX -exact
place_macro -macro_name $sram4 -location [list $west_x $inner_y] -orientation MX -exact

# Bank 1 mirrors bank 0 on the south edge
set outer_y $core_y0
set inner_y [expr {$core_y0 + $sram_height + $channel}]
lassign $bank_srams(1) sram0 sram1 sram2 sram3 sram4
place_macro -macro_name $sram0 -location [list $west_x $outer_y] -orientation MX -exact
place_macro -macro_name $sram1 -location [list $middle_x $outer_y] -orientation MX -exact
place_macro -macro_name $sram2 -location [list $east_x $outer_y] -orientation MX -exact
place_macro -macro_name $sram3 -location [list $east_x $inner_y] -orientation R0 -exact
place_macro -macro_name $sram4 -location [list $west_x $inner_y] -orientation R0 -exact

foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

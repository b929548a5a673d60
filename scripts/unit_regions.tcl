foreach name {NETS_LEFS NETS_DEF NETS_RULES NETS_HALO NETS_MARGIN NETS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "NETS FAIL: $name is not set"
    exit 1
  }
}

# LAYOUT
foreach lef $::env(NETS_LEFS) {
  read_lef $lef
}
read_def $::env(NETS_DEF)
source $::env(NETS_RULES)

# UNIT REGIONS
# One box a line: region, x0, y0, x1, y1 in um
set block [ord::get_db_block]
set regions [unit_regions $block $::env(NETS_HALO) $::env(NETS_MARGIN)]
if {![llength $regions]} {
  puts "NETS FAIL: the region rules give no region"
  exit 1
}
set out [open $::env(NETS_OUT) w]
foreach region $regions {
  lassign $region name prefixes boxes
  foreach box $boxes {
    puts $out [join [concat $name $box] \t]
  }
}

# CORE
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts $out [join [list core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] \t]
close $out
puts "NETS DONE: [llength $regions] regions"
exit 0

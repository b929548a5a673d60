# REPEATER PAIRS
# Setup repair drives long nets through pairs of inverters, the first driving only the second. Each such
# pair becomes one buffer of the second inverter's drive at the second's place, since the kit's buffers
# are two inverters in one cell: one cell instead of two, in less area. The buffer's input takes the
# first inverter's net and its output the second's, and it keeps the second's name.
set block [ord::get_db_block]
set db [ord::get_db]
set pairs 0
set area_saved 0.0
set replaced [dict create]
foreach first [$block getInsts] {
  if {[dict exists $replaced $first]} continue
  if {![string match rebuffer* [$first getName]]} continue
  if {![string match sg13g2_inv_* [[$first getMaster] getName]]} continue
  set middle [[$first findITerm Y] getNet]
  if {$middle eq "NULL" || [$middle getSigType] ne "SIGNAL" || [llength [$middle getBTerms]] > 0} continue
  set loads [lmap iterm [$middle getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  if {[llength $loads] != 1} continue
  set second [[lindex $loads 0] getInst]
  if {![string match rebuffer* [$second getName]] || ![string match sg13g2_inv_* [[$second getMaster] getName]]} continue
  set input [[$first findITerm A] getNet]
  set output [[$second findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  regexp {_(\d+)$} [[$second getMaster] getName] -> drive
  set master [$db findMaster sg13g2_buf_$drive]
  if {$master eq "NULL"} continue

  lassign [$second getLocation] x y
  set name [$second getName]
  set area_saved [expr {$area_saved + ([[$first getMaster] getWidth] * [[$first getMaster] getHeight] \
    + [[$second getMaster] getWidth] * [[$second getMaster] getHeight] \
    - [$master getWidth] * [$master getHeight]) / 1e6}]
  dict set replaced $second 1
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $middle
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr pairs
}
puts [format "repeater pairs: %d inverter pairs replaced by buffers, %.0f um2 less" $pairs $area_saved]

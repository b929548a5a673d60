source $::env(FLOW_SCRIPTS)/modes.tcl

# SRAM CLOCK LEAD
# Each SRAM's clock pin against the mean clock arrival at the flops that capture its read data, slow corner
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set capture {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {$clock ne "NULL" && [$load getInst] ne $inst} {
        lappend capture [get_property [get_pins [$clock getName]] arrival_max_rise]
      }
    }
  }
  set sram_clock [get_property [get_pins [[$inst findITerm A_CLK] getName]] arrival_max_rise]
  if {$capture eq {}} {
    puts [format "SRAM clock %s: %.3f ns, no capture flop at its data pins" [$inst getName] $sram_clock]
  } else {
    set mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
    puts [format "SRAM clock %s: %.3f ns, %d capture flops at %.3f ns, lead %.3f ns" \
      [$inst getName] $sram_clock [llength $capture] $mean [expr {$mean - $sram_clock}]]
  }
}

# TIMING REPAIR
repair_timing_helper

# PORT BUFFERS
# Repair can fold an input's port buffer into the logic behind it (core0_upd_ready in one run), which
# leaves the port loaded by gates. Such an input gets a buffer again ahead of all its loads.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk} || $net eq "NULL"} continue
  set bare [lmap iterm [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {$bare ne {}} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer
    puts "Port buffer put back on [$bterm getName]"
  }
}
detailed_placement
check_placement -verbose

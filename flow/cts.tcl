# SRAM CLOCK LEAD
# The SRAM clock pins are built ahead of the registers, so that the read (6.42 ns at slow) leaves setup
# time at the capture flops. The macro's negative setup on address and data pays for it.
set sram_clocks [get_pins */A_CLK]
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_clocks

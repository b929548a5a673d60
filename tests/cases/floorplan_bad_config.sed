# Stitches seven scan chains and lets signals onto TopMetal1
s/^export SCAN_CHAINS *=.*/export SCAN_CHAINS = 7/
s/^export MAX_ROUTING_LAYER *=.*/export MAX_ROUTING_LAYER = TopMetal1/
# Moves the core's east edge in by one SRAM halo
s/^export CORE_AREA *=.*/export CORE_AREA = 22.08 22.68 3309.44 2101.68/
# Judges the unit regions, in which this layout was not placed
s/^export UNIT_REGIONS *=.*/export UNIT_REGIONS = 1/

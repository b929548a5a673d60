# ANTENNAS
# Repaired once more with a margin on the global routes, because a net at 204 of the allowed 200
# passed the flow's own repair and failed sign-off's check of the routed wires.
repair_antennas -ratio_margin 15 -iterations 3
check_placement

# FILL
# Plain fill cells only, placed ahead of detailed routing: the kit's decap cells break Metal1 spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

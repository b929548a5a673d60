# FILL
# Plain fill cells only, placed ahead of detailed routing: the kit's decap cells break Metal1 spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROWS
# No rows inside the macro halos, so the gaps in each macro row stay free for vertical routes.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

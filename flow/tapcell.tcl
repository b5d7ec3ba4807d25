# Rows are cut 2 um clear of the macros, as the placement halos are.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2.0 -halo_width_y 2.0

# KEEP-OUTS
# Rows are cut around every macro: wide on its sides, one row in front of its pins so that
# the bank registers stand close to them.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

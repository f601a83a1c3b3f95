# Rows keep 15 um clear of the sides of every macro, half the width of a
# channel between partitions, so the channels get neither rows nor taps. The
# tap command cuts rows around macros but not under placement blockages.
tapcell \
    -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 15.0 \
    -halo_width_y 2.72 \
    -row_min_width 14

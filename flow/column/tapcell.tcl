# WELL TAPS
# The kit's latch-up rule allows 15 um from any point of a well to a tap, so
# taps repeat every 14 um along each row, staggered between rows.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

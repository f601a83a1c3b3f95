# RESET IN THE TIMING VIEWS
# Read last when the partition's timing views are written. The timing model
# leaves out exceptions given with -to and keeps those given from a port
# alone, so the reset bound is taken back and given again from I_rst_n.
set_max_delay 10.416 -ignore_clock_latency -reset_path -from [get_ports I_rst_n]
set_false_path -hold -from [get_ports I_rst_n]

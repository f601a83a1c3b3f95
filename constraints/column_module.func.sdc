# CLOCKS
create_clock -name core_clk -period 10.416 [get_ports I_core_clk]
set_clock_uncertainty -setup 0.313 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode: scan shift off and the reset synchronizer in use.
set_case_analysis 0 [get_ports I_scan_en]
set_case_analysis 0 [get_ports I_scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every port is registered beside its pin, so the inside keeps 30% of the
# period and the top the other 70%. Minimum delays of zero make the partition
# fix hold at its own input registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_inputs [get_ports {I_tile_start I_column_odd I_cfg_slope* I_cfg_trunc* \
    I_load_* I_left_* I_right_*}]
set_input_delay {*}$outside -max 7.2 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

set data_outputs [get_ports {O_perf_* O_left_* O_right_* O_down_* O_depth_*}]
set_output_delay {*}$outside -max 7.2 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Scan ports carry no data in this mode, and each is one flop from its pin.
# The top crosses the die from its west-edge scan pins to the east copy, so
# it gets three quarters of the period here.
set scan_inputs [get_ports I_scan_in*]
set_input_delay {*}$outside -max 7.9 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs

set scan_outputs [get_ports O_scan_out*]
set_output_delay {*}$outside -max 7.9 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# RESET
# I_rst_n only feeds the two-flop synchronizer, whose first stage may go
# metastable. Bound it to one period and drop its hold check.
# The exceptions name every register reset pin, because the layout leaves
# I_scan_mode free and the scan bypass then reaches all of them. They name
# the rising edge, the release, which is the only one checked there. A plain
# -to would end a path at every falling edge.
set reset_pins [all_registers -async_pins]
set_input_delay {*}$outside 0.0 [get_ports I_rst_n]
set_max_delay 10.416 -ignore_clock_latency -from [get_ports I_rst_n] -rise_to $reset_pins
set_false_path -hold -from [get_ports I_rst_n] -rise_to $reset_pins

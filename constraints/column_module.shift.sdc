# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports I_core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Shift mode: every flop takes its scan input, clock gates are opened by
# their test enable and the reset port bypasses the synchronizer.
set_case_analysis 1 [get_ports I_scan_en]
set_case_analysis 1 [get_ports I_scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The same 70% outside as in functional mode, of the 40 ns shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_inputs [get_ports {I_tile_start I_column_odd I_cfg_slope* I_cfg_trunc* \
    I_load_* I_left_* I_right_* I_scan_in*}]
set_input_delay {*}$outside -max 28.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

set data_outputs [get_ports {O_perf_* O_left_* O_right_* O_down_* O_depth_* O_scan_out*}]
set_output_delay {*}$outside -max 28.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESET
# With I_scan_mode set, I_rst_n reaches every flop's asynchronous reset
# directly. The tester holds it steady during shift, so it is bounded to one
# core period and has no hold check at the reset pins. The exceptions name
# the rising edge, the release, which is the only one checked there. A plain
# -to would end a path at every falling edge.
set reset_pins [all_registers -async_pins]
set_input_delay {*}$outside 0.0 [get_ports I_rst_n]
set_max_delay 10.416 -ignore_clock_latency -from [get_ports I_rst_n] -rise_to $reset_pins
set_false_path -hold -from [get_ports I_rst_n] -rise_to $reset_pins

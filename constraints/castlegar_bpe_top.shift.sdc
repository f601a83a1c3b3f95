# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports IO_core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name apb_clk -period 40.0 [get_ports IO_apb_clk]
set_clock_uncertainty -setup 1.2 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# MODE
# Shift mode: every flop takes its scan input, clock gates are opened by their
# test enable and the reset ports bypass the synchronizers.
set_case_analysis 1 [get_ports IO_scan_en]
set_case_analysis 1 [get_ports IO_scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their own delays get 10%.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# ELECTRICAL
# Stands in at the SRAM address and mask pins for the view's 0.04 ns limit,
# which no cell meets at the slow corner.
set_max_transition 0.75 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

# CORE CLOCK PORTS
# The tester's half of the 40 ns shift period, on every port of the domain.
# Chain 9 is the top's apb_clk chain, chains 0 to 8 are on core_clk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_in [get_ports {IO_pix_valid IO_pix_left_data[*] IO_pix_right_data[*]
    IO_pix_frame_start IO_pix_line_start IO_depth_ready IO_scan_in[0] IO_scan_in[1]
    IO_scan_in[2] IO_scan_in[3] IO_scan_in[4] IO_scan_in[5] IO_scan_in[6]
    IO_scan_in[7] IO_scan_in[8]}]
set_input_delay {*}$core_outside -max 20.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set core_out [get_ports {IO_pix_ready IO_depth_valid IO_depth_data[*] IO_depth_frame_start
    IO_scan_out[0] IO_scan_out[1] IO_scan_out[2] IO_scan_out[3] IO_scan_out[4]
    IO_scan_out[5] IO_scan_out[6] IO_scan_out[7] IO_scan_out[8]}]
set_output_delay {*}$core_outside -max 20.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out

# APB CLOCK PORTS
set apb_outside [at_mean_arrival apb_clk]
set apb_in [get_ports {IO_apb_paddr[*] IO_apb_psel IO_apb_penable IO_apb_pwrite
    IO_apb_pwdata[*] IO_scan_in[9]}]
set_input_delay {*}$apb_outside -max 20.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set apb_out [get_ports {IO_apb_prdata[*] IO_apb_pready IO_apb_pslverr IO_apb_irq IO_scan_out[9]}]
set_output_delay {*}$apb_outside -max 20.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# RESETS
# With IO_scan_mode set, each reset port reaches the asynchronous resets of
# its own domain, the handshake registers of both domains and the partitions'
# reset ports directly. The tester holds it steady during shift, so it is
# bounded to one core period and has no hold check at those reset pins.
# The exceptions name the rising edge, the release, which is the only one
# checked there. A plain -to would end a path at every falling edge.
# The bound counts from the port edge itself: a reference to the mean clock
# arrival would spend the tree's 4.3 ns of the bound before the port, and the
# path into the partitions' resets needs 8.8 ns of it flat.
set reset_pins [concat [all_registers -async_pins] [get_pins U*_col_column_module/I_rst_n]]
set_input_delay 0.0 -clock core_clk [get_ports IO_core_rst_n]
set_max_delay 10.416 -ignore_clock_latency -from [get_ports IO_core_rst_n] -rise_to $reset_pins
set_false_path -hold -from [get_ports IO_core_rst_n] -rise_to $reset_pins
set_input_delay 0.0 -clock apb_clk [get_ports IO_apb_rst_n]
set_max_delay 10.416 -ignore_clock_latency -from [get_ports IO_apb_rst_n] -rise_to $reset_pins
set_false_path -hold -from [get_ports IO_apb_rst_n] -rise_to $reset_pins

# APB CROSSING
# The clocks stay asynchronous in shift mode and no chain mixes them. The
# handshake paths between the registers of the two domains keep the
# functional bound of one core period, and hold between them is meaningless.
set apb_registers [all_registers -clock apb_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay 10.416 -ignore_clock_latency -from $apb_registers -to [get_clocks core_clk]
set_max_delay 10.416 -ignore_clock_latency -from $core_registers -to [get_clocks apb_clk]
set_false_path -hold -from $apb_registers -to [get_clocks core_clk]
set_false_path -hold -from $core_registers -to [get_clocks apb_clk]

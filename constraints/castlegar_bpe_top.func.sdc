# CLOCKS
create_clock -name core_clk -period 10.416 [get_ports IO_core_clk]
set_clock_uncertainty -setup 0.313 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name apb_clk -period 40.0 [get_ports IO_apb_clk]
set_clock_uncertainty -setup 1.2 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# MODE
# Functional mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports IO_scan_en]
set_case_analysis 0 [get_ports IO_scan_mode]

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
# which no cell meets at the slow corner. The flow reads a copy of the view
# without that limit.
set_max_transition 0.75 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

# PIXEL STREAM
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pixel_in [get_ports {IO_pix_valid IO_pix_left_data[*] IO_pix_right_data[*] IO_pix_frame_start IO_pix_line_start}]
set_input_delay {*}$core_outside -max 5.4 $pixel_in
set_input_delay {*}$core_outside -min 0.0 $pixel_in
set_output_delay {*}$core_outside -max 5.4 [get_ports IO_pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports IO_pix_ready]

# DEPTH STREAM
set_input_delay {*}$core_outside -max 4.8 [get_ports IO_depth_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports IO_depth_ready]
set depth_out [get_ports {IO_depth_valid IO_depth_data[*] IO_depth_frame_start}]
set_output_delay {*}$core_outside -max 4.8 $depth_out
set_output_delay {*}$core_outside -min 0.0 $depth_out

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_in [get_ports {IO_apb_paddr[*] IO_apb_psel IO_apb_penable IO_apb_pwrite IO_apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 20.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set apb_out [get_ports {IO_apb_prdata[*] IO_apb_pready IO_apb_pslverr IO_apb_irq}]
set_output_delay {*}$apb_outside -max 20.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# SCAN PORTS
# Scan data only crosses the ports in shift mode, but the chain ends are
# real paths in every mode. They keep the pixel stream's budget on core_clk
# and the APB budget on apb_clk, so no port goes untimed.
set scan_core_in [get_ports {IO_scan_in[0] IO_scan_in[1] IO_scan_in[2] IO_scan_in[3]
    IO_scan_in[4] IO_scan_in[5] IO_scan_in[6] IO_scan_in[7] IO_scan_in[8]}]
set scan_core_out [get_ports {IO_scan_out[0] IO_scan_out[1] IO_scan_out[2] IO_scan_out[3]
    IO_scan_out[4] IO_scan_out[5] IO_scan_out[6] IO_scan_out[7] IO_scan_out[8]}]
set_input_delay {*}$core_outside -max 5.4 $scan_core_in
set_input_delay {*}$core_outside -min 0.0 $scan_core_in
set_output_delay {*}$core_outside -max 5.4 $scan_core_out
set_output_delay {*}$core_outside -min 0.0 $scan_core_out
set_input_delay {*}$apb_outside -max 20.0 [get_ports IO_scan_in[9]]
set_input_delay {*}$apb_outside -min 0.0 [get_ports IO_scan_in[9]]
set_output_delay {*}$apb_outside -max 20.0 [get_ports IO_scan_out[9]]
set_output_delay {*}$apb_outside -min 0.0 [get_ports IO_scan_out[9]]

# RESETS
# Each reset port feeds two-flop synchronizers only: its own domain's and,
# through the AND of both ports, the handshake synchronizers of both domains.
# Their first stages may go metastable, so the port is bounded to one core
# period and has no hold check.
# The bound counts from the port edge itself: a reference to the mean clock
# arrival would spend the tree's 4.3 ns of the bound before the port, and the
# path into the partitions' resets needs 8.8 ns of it flat.
# The exceptions name every register reset pin and partition reset port,
# because the layout leaves IO_scan_mode free and the scan bypass then
# reaches all of them. They name the rising edge, the release, which is the
# only one checked there. A plain -to would end a path at every falling edge.
set reset_pins [concat [all_registers -async_pins] [get_pins U*_col_column_module/I_rst_n]]
set_input_delay 0.0 -clock core_clk [get_ports IO_core_rst_n]
set_max_delay 10.416 -ignore_clock_latency -from [get_ports IO_core_rst_n] -rise_to $reset_pins
set_false_path -hold -from [get_ports IO_core_rst_n] -rise_to $reset_pins
set_input_delay 0.0 -clock apb_clk [get_ports IO_apb_rst_n]
set_max_delay 10.416 -ignore_clock_latency -from [get_ports IO_apb_rst_n] -rise_to $reset_pins
set_false_path -hold -from [get_ports IO_apb_rst_n] -rise_to $reset_pins

# APB CROSSING
# The clocks are asynchronous. Parameters, status and figures cross by a
# request and acknowledge handshake with held data, so each path from a
# register of one domain only has to arrive within one core period, and hold
# between the domains is meaningless. The reset ports' paths into the other
# domain are bounded with the resets.
set apb_registers [all_registers -clock apb_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay 10.416 -ignore_clock_latency -from $apb_registers -to [get_clocks core_clk]
set_max_delay 10.416 -ignore_clock_latency -from $core_registers -to [get_clocks apb_clk]
set_false_path -hold -from $apb_registers -to [get_clocks core_clk]
set_false_path -hold -from $core_registers -to [get_clocks apb_clk]

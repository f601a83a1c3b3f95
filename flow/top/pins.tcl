source [file join [file dirname [info script]] outline.tcl]

# WEST EDGE, FRONT-END CHANNEL
# Clock, reset, scan and the pixel stream enter straight into the channel
# between the SRAM rows, where their first registers are.
set channel "left:[expr {$second_row_top + 4}]-[expr {$first_row_y - 4}]"
set_io_pin_constraint -region $channel -pin_names [get_ports {
    IO_core_clk IO_core_rst_n IO_apb_clk IO_apb_rst_n IO_scan_en IO_scan_mode
    IO_scan_in[*] IO_scan_out[*] IO_pix_*
}]

# WEST EDGE, APB
# APB runs at 25 MHz with 20 ns outside, so its pins sit north of the channel,
# beyond the west-edge pins of SRAM M0 and its launch registers.
set apb_bottom [expr {$first_row_y + 200}]
set apb "left:$apb_bottom-[expr {$apb_bottom + 160}]"
set_io_pin_constraint -region $apb -pin_names [get_ports {
    IO_apb_paddr[*] IO_apb_psel IO_apb_penable IO_apb_pwrite IO_apb_pwdata[*]
    IO_apb_prdata[*] IO_apb_pready IO_apb_pslverr
}]
set_io_pin_constraint -group -order -pin_names [get_ports IO_apb_pwdata[*]]
set_io_pin_constraint -group -order -pin_names [get_ports IO_apb_prdata[*]]

# EAST EDGE, DEPTH STREAM
# The depth FIFO is in the east strip at the end of the south spine.
set depth "right:[expr {$column_y + 20}]-[expr {$column_y + 160}]"
set_io_pin_constraint -region $depth -pin_names [get_ports IO_depth_*]
set_io_pin_constraint -group -order -pin_names [get_ports IO_depth_data[*]]

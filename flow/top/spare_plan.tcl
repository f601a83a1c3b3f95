# TOP SPARE CLUSTERS
# Regions follow the floorplan notes. Each cluster is anchored on a
# free-running flop of its unit. The APB group also needs core_clk flops
# close, for the core side of a status event. The depth merge stations have
# one free-running flop each (their O_valid), so depth0 and depth1 sit at
# those. No top flop lies near column 3's east link pins, so wrap0 sits where
# the wrap enters the north spine, at column 3's merge station.
set spare_plan {
    {apb      apb     {IO_apb_clk IO_core_clk} {registers {^U_cpu_apb_module\.}}}
    {pix0     general IO_core_clk {registers {^U_pix_pixel_module\.} 2 0}}
    {pix1     general IO_core_clk {registers {^U_pix_pixel_module\.} 2 1}}
    {census0  general IO_core_clk {registers {^U_cost_census_module\.} 3 0}}
    {census1  general IO_core_clk {registers {^U_cost_census_module\.} 3 1}}
    {census2  general IO_core_clk {registers {^U_cost_census_module\.} 3 2}}
    {seq      general IO_core_clk {registers {^U_tile_sequencer_module\.[SO]_}}}
    {station0 general IO_core_clk {registers {^U_tile_sequencer_module\.U0_col_sequencer_station_block\.|^U_msg_msgstore_module\.U0_col_msgstore_merge_block\.}}}
    {station1 general IO_core_clk {registers {^U_tile_sequencer_module\.U1_col_sequencer_station_block\.|^U_msg_msgstore_module\.U1_col_msgstore_merge_block\.}}}
    {station2 general IO_core_clk {registers {^U_tile_sequencer_module\.U2_col_sequencer_station_block\.|^U_msg_msgstore_module\.U2_col_msgstore_merge_block\.}}}
    {station3 general IO_core_clk {registers {^U_tile_sequencer_module\.U3_col_sequencer_station_block\.|^U_msg_msgstore_module\.U3_col_msgstore_merge_block\.}}}
    {depth0   general IO_core_clk {registers {^U_out_depth_module\.U[01]_col_depth_merge_block\.}}}
    {depth1   general IO_core_clk {registers {^U_out_depth_module\.U[23]_col_depth_merge_block\.}}}
    {fifo     general IO_core_clk {registers {^U_out_depth_module\.U_out_depth_beat_fifo\.(G_beat_word|S_beat_full|S_read_ptr|S_write|S_reserved|S_group)}}}
    {out      general IO_core_clk {registers {^U_out_depth_module\.U_out_depth_beat_fifo\.(O_|S_skid|S_out)}}}
    {wrap0    general IO_core_clk {registers {^U_msg_msgstore_module\.U3_col_msgstore_merge_block\.} 1 0 {pins U3_col_column_module {^O_right_} 0 0}}}
    {wrap1    general IO_core_clk {registers {^U_left_wrap_module\.}}}
}

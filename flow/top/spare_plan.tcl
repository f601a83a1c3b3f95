# TOP SPARE CLUSTERS
# Regions follow the floorplan notes. The wrap's cluster at column 3 stands
# 30 um east of its link pins, beyond the rows' 15 um keep-out at the macro.
set spare_plan {
    {apb      apb     {registers {^U_cpu_apb_module\.}}}
    {pix0     general {registers {^U_pix_pixel_module\.} 2 0}}
    {pix1     general {registers {^U_pix_pixel_module\.} 2 1}}
    {census0  general {registers {^U_cost_census_module\.} 3 0}}
    {census1  general {registers {^U_cost_census_module\.} 3 1}}
    {census2  general {registers {^U_cost_census_module\.} 3 2}}
    {seq      general {registers {^U_tile_sequencer_module\.[SO]_}}}
    {station0 general {registers {^U_tile_sequencer_module\.U0_col_sequencer_station_block\.|^U_msg_msgstore_module\.U0_col_msgstore_merge_block\.}}}
    {station1 general {registers {^U_tile_sequencer_module\.U1_col_sequencer_station_block\.|^U_msg_msgstore_module\.U1_col_msgstore_merge_block\.}}}
    {station2 general {registers {^U_tile_sequencer_module\.U2_col_sequencer_station_block\.|^U_msg_msgstore_module\.U2_col_msgstore_merge_block\.}}}
    {station3 general {registers {^U_tile_sequencer_module\.U3_col_sequencer_station_block\.|^U_msg_msgstore_module\.U3_col_msgstore_merge_block\.}}}
    {depth0   general {registers {^U_out_depth_module\.U[01]_col_depth_merge_block\.}}}
    {depth1   general {registers {^U_out_depth_module\.U[23]_col_depth_merge_block\.}}}
    {fifo     general {registers {^U_out_depth_module\.U_out_depth_beat_fifo\.(G_beat_word|S_beat_full|S_read_ptr|S_write|S_reserved|S_group)}}}
    {out      general {registers {^U_out_depth_module\.U_out_depth_beat_fifo\.(O_|S_skid|S_out)}}}
    {wrap0    general {pins U3_col_column_module {^O_right_} 30 0}}
    {wrap1    general {registers {^U_left_wrap_module\.}}}
}

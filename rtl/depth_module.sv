// Depth output: merge stations, beat FIFO and the east-edge port registers.
module depth_module (
    input  logic             I_core_clk,
    input  logic             I_rst_n,
    input  logic             I_scan_en,

    input  logic [3:0]       I_col_depth_valid,
    input  logic [3:0][31:0] I_col_depth_data,

    input  logic             I_tile_start,
    input  logic             I_frame_first,
    input  logic             I_frame_last,
    output logic             O_room,
    output logic             O_beats_done,
    output logic             O_frame_done,

    output logic             O_depth_valid,
    input  logic             I_depth_ready,
    output logic [31:0]      O_depth_data,
    output logic             O_depth_frame_start
);

    // MERGE CHAIN
    logic [3:0]       S_chain_valid;
    logic [3:0][1:0]  S_chain_index;
    logic [3:0][31:0] S_chain_data;
    logic             S_chain_busy;
    logic             S_beat_clk;

    // The valids come straight from the columns' output registers and the
    // stations, and one gate serves the four stations.
    assign S_chain_busy = (|I_col_depth_valid) || (|S_chain_valid[2:0]);

    cell_clkgate U_beat_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_chain_busy),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_beat_clk)
    );

    // Runs east from column 0 to column 3 and on to the FIFO.
    depth_merge_block #(
        .C_INDEX (2'd0)
    ) U0_col_depth_merge_block (
        .I_core_clk  (I_core_clk),
        .I_rst_n     (I_rst_n),
        .I_beat_clk  (S_beat_clk),
        .I_own_valid (I_col_depth_valid[0]),
        .I_own_data  (I_col_depth_data[0]),
        .I_up_valid  (1'b0),
        .I_up_index  (2'd0),
        .I_up_data   (32'd0),
        .O_valid     (S_chain_valid[0]),
        .O_index     (S_chain_index[0]),
        .O_data      (S_chain_data[0])
    );

    depth_merge_block #(
        .C_INDEX (2'd1)
    ) U1_col_depth_merge_block (
        .I_core_clk  (I_core_clk),
        .I_rst_n     (I_rst_n),
        .I_beat_clk  (S_beat_clk),
        .I_own_valid (I_col_depth_valid[1]),
        .I_own_data  (I_col_depth_data[1]),
        .I_up_valid  (S_chain_valid[0]),
        .I_up_index  (S_chain_index[0]),
        .I_up_data   (S_chain_data[0]),
        .O_valid     (S_chain_valid[1]),
        .O_index     (S_chain_index[1]),
        .O_data      (S_chain_data[1])
    );

    depth_merge_block #(
        .C_INDEX (2'd2)
    ) U2_col_depth_merge_block (
        .I_core_clk  (I_core_clk),
        .I_rst_n     (I_rst_n),
        .I_beat_clk  (S_beat_clk),
        .I_own_valid (I_col_depth_valid[2]),
        .I_own_data  (I_col_depth_data[2]),
        .I_up_valid  (S_chain_valid[1]),
        .I_up_index  (S_chain_index[1]),
        .I_up_data   (S_chain_data[1]),
        .O_valid     (S_chain_valid[2]),
        .O_index     (S_chain_index[2]),
        .O_data      (S_chain_data[2])
    );

    depth_merge_block #(
        .C_INDEX (2'd3)
    ) U3_col_depth_merge_block (
        .I_core_clk  (I_core_clk),
        .I_rst_n     (I_rst_n),
        .I_beat_clk  (S_beat_clk),
        .I_own_valid (I_col_depth_valid[3]),
        .I_own_data  (I_col_depth_data[3]),
        .I_up_valid  (S_chain_valid[2]),
        .I_up_index  (S_chain_index[2]),
        .I_up_data   (S_chain_data[2]),
        .O_valid     (S_chain_valid[3]),
        .O_index     (S_chain_index[3]),
        .O_data      (S_chain_data[3])
    );

    // BEAT FIFO
    depth_beat_fifo U_out_depth_beat_fifo (
        .I_core_clk     (I_core_clk),
        .I_rst_n        (I_rst_n),
        .I_scan_en      (I_scan_en),
        .I_reserve      (I_tile_start),
        .I_frame_first  (I_frame_first),
        .I_frame_last   (I_frame_last),
        .O_room         (O_room),
        .I_write        (S_chain_valid[3]),
        .I_write_index  (S_chain_index[3]),
        .I_write_data   (S_chain_data[3]),
        .O_tile_written (O_beats_done),
        .O_valid        (O_depth_valid),
        .I_ready        (I_depth_ready),
        .O_data         (O_depth_data),
        .O_frame_start  (O_depth_frame_start),
        .O_frame_done   (O_frame_done)
    );

endmodule

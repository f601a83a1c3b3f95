// Depth beat FIFO of two tiles, written by column index.
module depth_beat_fifo (
    input  logic        I_core_clk,
    input  logic        I_rst_n,
    input  logic        I_scan_en,

    input  logic        I_reserve,
    input  logic        I_frame_first,
    input  logic        I_frame_last,
    output logic        O_room,

    input  logic        I_write,
    input  logic [1:0]  I_write_index,
    input  logic [31:0] I_write_data,
    output logic        O_tile_written,

    output logic        O_valid,
    input  logic        I_ready,
    output logic [31:0] O_data,
    output logic        O_frame_start,
    output logic        O_frame_done
);

    // STORAGE
    logic [31:0] A_beat_data [0:7];
    logic [7:0]  S_beat_full;
    logic [7:0]  S_beat_load;
    logic [1:0]  S_group_first;
    logic [1:0]  S_group_last;

    // POINTERS
    logic        S_write_group;                  // group of the tile started last
    logic [1:0]  S_write_cnt;
    logic [2:0]  S_read_ptr;
    logic [3:0]  S_reserved_cnt;                 // slots reserved or full, output stage excluded
    logic        S_read_take;
    logic [2:0]  S_write_addr;

    // OUTPUT STAGE
    logic        S_out_last;
    logic        S_skid_valid;
    logic [31:0] S_skid_data;
    logic        S_skid_frame_start;
    logic        S_skid_last;
    logic        S_out_transfer;
    logic [31:0] S_take_data;
    logic        S_take_frame_start;
    logic        S_take_last;

    // RESERVATION
    // A tile start reserves its four slots, so every beat of a started tile
    // has a place whatever order the beats arrive in.
    assign O_room = (S_reserved_cnt <= 4'd4);

    assign S_write_addr = {S_write_group, I_write_index};

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            S_beat_load[i] = I_write && (S_write_addr == i[2:0]);
        end
    end

    for (genvar i = 0; i < 8; i++) begin : G_beat_word
        logic        S_word_clk;
        logic [31:0] S_word;

        cell_clkgate U_word_cell_clkgate (
            .I_clk         (I_core_clk),
            .I_enable      (S_beat_load[i]),
            .I_test_enable (I_scan_en),
            .O_gated_clk   (S_word_clk)
        );

        always_ff @(posedge S_word_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                S_word <= 32'd0;
            end else begin
                S_word <= I_write_data;
            end
        end

        assign A_beat_data[i] = S_word;
    end

    // The FIFO is read while the skid register is empty, so the ready input
    // reaches only the two output registers and not the pointers.
    assign S_read_take = S_beat_full[S_read_ptr] && !S_skid_valid;

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_write_group  <= 1'b1;
            S_write_cnt    <= 2'd0;
            S_group_first  <= 2'd0;
            S_group_last   <= 2'd0;
            S_beat_full    <= 8'd0;
            S_read_ptr     <= 3'd0;
            S_reserved_cnt <= 4'd0;
            O_tile_written <= 1'b0;
        end else begin
            if (I_reserve) begin
                S_write_group                  <= !S_write_group;
                S_group_first[!S_write_group]  <= I_frame_first;
                S_group_last[!S_write_group]   <= I_frame_last;
            end
            if (I_write) begin
                S_write_cnt <= S_write_cnt + 2'd1;
            end
            O_tile_written <= I_write && (S_write_cnt == 2'd3);
            S_beat_full <= (S_beat_full & ~(S_read_take ? (8'd1 << S_read_ptr) : 8'd0)) | S_beat_load;
            if (S_read_take) begin
                S_read_ptr <= S_read_ptr + 3'd1;
            end
            S_reserved_cnt <= S_reserved_cnt + (I_reserve ? 4'd4 : 4'd0) - (S_read_take ? 4'd1 : 4'd0);
        end
    end

    // OUTPUT REGISTER AND SKID
    assign S_out_transfer     = O_valid && I_ready;
    assign S_take_data        = A_beat_data[S_read_ptr];
    assign S_take_frame_start = S_group_first[S_read_ptr[2]] && (S_read_ptr[1:0] == 2'd0);
    assign S_take_last        = S_group_last[S_read_ptr[2]] && (S_read_ptr[1:0] == 2'd3);

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_skid_valid       <= 1'b0;
            S_skid_data        <= 32'd0;
            S_skid_frame_start <= 1'b0;
            S_skid_last        <= 1'b0;
        end else if (S_read_take && O_valid && !I_ready) begin
            S_skid_valid       <= 1'b1;
            S_skid_data        <= S_take_data;
            S_skid_frame_start <= S_take_frame_start;
            S_skid_last        <= S_take_last;
        end else if (S_out_transfer) begin
            S_skid_valid       <= 1'b0;
        end
    end

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_valid       <= 1'b0;
            O_data        <= 32'd0;
            O_frame_start <= 1'b0;
            S_out_last    <= 1'b0;
        end else if (S_skid_valid && S_out_transfer) begin
            O_valid       <= 1'b1;
            O_data        <= S_skid_data;
            O_frame_start <= S_skid_frame_start;
            S_out_last    <= S_skid_last;
        end else if (S_read_take && (!O_valid || I_ready)) begin
            O_valid       <= 1'b1;
            O_data        <= S_take_data;
            O_frame_start <= S_take_frame_start;
            S_out_last    <= S_take_last;
        end else if (S_out_transfer) begin
            O_valid       <= 1'b0;
        end
    end

    // Registered, so that the ready input does not reach the frame counter
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_frame_done <= 1'b0;
        end else begin
            O_frame_done <= O_valid && I_ready && S_out_last;
        end
    end

endmodule

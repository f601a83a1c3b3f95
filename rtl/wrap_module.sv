// Column wrap: register file of column 3's rightward messages beside column 0.
module wrap_module (
    input  logic        I_core_clk,
    input  logic        I_rst_n,
    input  logic        I_scan_en,

    input  logic        I_wrap_valid,
    input  logic [2:0]  I_wrap_row,
    input  logic [63:0] I_wrap_msg,

    input  logic        I_col_depth_valid,
    input  logic [6:0]  I_tile_index,

    output logic        O_left_valid,
    output logic [2:0]  O_left_row,
    output logic [63:0] O_left_msg,
    output logic        O_copy_done,
    output logic        O_write_strobe
);

    localparam logic [6:0] C_LAST_INDEX = 7'd79;

    // REGISTER FILE
    logic [63:0] A_wrap_msg [0:7];
    logic [7:0]  S_row_write;

    // COPY
    logic        S_copy_busy;
    logic [2:0]  S_copy_row;

    // WRITE FROM COLUMN 3
    // The messages arrive straight from column 3's output register, with no
    // station, and are written in the cycle they arrive.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            S_row_write[i] = I_wrap_valid && (I_wrap_row == i[2:0]);
        end
    end

    for (genvar i = 0; i < 8; i++) begin : G_wrap_word
        logic        S_word_clk;
        logic [63:0] S_word;

        cell_clkgate U_word_cell_clkgate (
            .I_clk         (I_core_clk),
            .I_enable      (S_row_write[i]),
            .I_test_enable (I_scan_en),
            .O_gated_clk   (S_word_clk)
        );

        always_ff @(posedge S_word_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                S_word <= 64'd0;
            end else begin
                S_word <= I_wrap_msg;
            end
        end

        assign A_wrap_msg[i] = S_word;
    end

    // Mirrors the output register behind a column's write strobe, so that
    // every strobe reaches the counters with the same delay.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_write_strobe <= 1'b0;
        end else begin
            O_write_strobe <= I_wrap_valid;
        end
    end

    // COPY INTO COLUMN 0
    // Starts once column 0 has sent its depth beat and cleared its messages.
    // No copy follows the last tile of a tile row, since the next tile
    // starts with zero left messages.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_copy_busy  <= 1'b0;
            S_copy_row   <= 3'd0;
            O_left_valid <= 1'b0;
            O_left_row   <= 3'd0;
            O_left_msg   <= 64'd0;
            O_copy_done  <= 1'b0;
        end else begin
            if (I_col_depth_valid && I_tile_index != C_LAST_INDEX) begin
                S_copy_busy <= 1'b1;
            end else if (S_copy_row == 3'd7) begin
                S_copy_busy <= 1'b0;
            end
            if (S_copy_busy) begin
                S_copy_row <= S_copy_row + 3'd1;
            end
            O_left_valid <= S_copy_busy;
            if (S_copy_busy) begin
                O_left_row <= S_copy_row;
                O_left_msg <= A_wrap_msg[S_copy_row];
            end
            O_copy_done <= (I_col_depth_valid && I_tile_index == C_LAST_INDEX)
                           || (S_copy_busy && S_copy_row == 3'd7);
        end
    end

endmodule

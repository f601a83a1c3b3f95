// Message store: top-row messages of the next tile in, bottom-row messages out.
module msgstore_module (
    input  logic             I_core_clk,
    input  logic             I_rst_n,
    input  logic             I_scan_en,

    input  logic             I_tile_loaded,
    input  logic [4:0]       I_tile_row,
    input  logic [6:0]       I_tile_index,
    input  logic             I_tile_start,
    input  logic [6:0]       I_start_index,

    input  logic [3:0]       I_col_down_valid,
    input  logic [3:0][63:0] I_col_down_msg,

    output logic             O_word_soon,
    output logic             O_word_valid,
    output logic [1:0]       O_word_col,
    output logic [63:0]      O_word_data,
    output logic             O_next_loaded,
    output logic             O_downs_done
);

    // READ SEQUENCE
    logic        S_read_busy;
    logic [1:0]  S_read_count;
    logic [6:0]  S_read_index;
    logic        S_read_zero;                    // next tile is in tile row 0
    logic        S_read_issue;
    logic [2:0]  S_pipe_valid;
    logic [2:0]  S_pipe_zero;
    logic [2:0][1:0] S_pipe_col;

    // MERGE CHAIN
    logic [3:0]       S_chain_valid;
    logic [3:0][1:0]  S_chain_index;
    logic [3:0][63:0] S_chain_msg;

    // WRITE BUFFER
    logic [63:0] A_down_msg [0:3];
    logic [3:0]  S_down_pending;
    logic [3:0]  S_down_load;
    logic        S_write_issue;
    logic [1:0]  S_write_select;
    logic [1:0]  S_write_count;

    // SRAM PORT
    logic        S_ram_select;
    logic [8:0]  S_ram_addr;
    logic [31:0] S_low_rdata;
    logic [31:0] S_high_rdata;

    // NEXT-TILE READS
    // Started by the cost unit's report of the tile it loaded, which is the
    // next tile to run. Tile row 0 reads nothing and sends zero words.
    assign S_read_issue = S_read_busy && !S_read_zero;

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_read_busy  <= 1'b0;
            S_read_count <= 2'd0;
            S_read_index <= 7'd0;
            S_read_zero  <= 1'b0;
        end else if (I_tile_loaded) begin
            S_read_busy  <= 1'b1;
            S_read_count <= 2'd0;
            S_read_index <= I_tile_index;
            S_read_zero  <= (I_tile_row == 5'd0);
        end else if (S_read_busy) begin
            S_read_busy  <= (S_read_count != 2'd3);
            S_read_count <= S_read_count + 2'd1;
        end
    end

    // The pipe matches the three cycles from the wrapper input to its output.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_pipe_valid <= 3'd0;
            S_pipe_zero  <= 3'd0;
            S_pipe_col   <= '0;
        end else begin
            S_pipe_valid <= {S_pipe_valid[1:0], S_read_busy};
            S_pipe_zero  <= {S_pipe_zero[1:0], S_read_zero};
            S_pipe_col   <= {S_pipe_col[1:0], S_read_count};
        end
    end

    assign O_word_soon  = S_pipe_valid[1];
    assign O_word_valid = S_pipe_valid[2];
    assign O_word_col   = S_pipe_col[2];
    assign O_word_data  = S_pipe_zero[2] ? 64'd0 : {S_high_rdata, S_low_rdata};

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_next_loaded <= 1'b0;
        end else if (I_tile_start) begin
            O_next_loaded <= 1'b0;
        end else if (S_pipe_valid[2] && S_pipe_col[2] == 2'd3) begin
            O_next_loaded <= 1'b1;
        end
    end

    // BOTTOM-ROW MERGE CHAIN
    // Runs west from column 3 to column 0 and on to the store.
    msgstore_merge_block #(
        .C_INDEX (2'd3)
    ) U3_col_msgstore_merge_block (
        .I_core_clk  (I_core_clk),
        .I_rst_n     (I_rst_n),
        .I_own_valid (I_col_down_valid[3]),
        .I_own_msg   (I_col_down_msg[3]),
        .I_up_valid  (1'b0),
        .I_up_index  (2'd0),
        .I_up_msg    (64'd0),
        .O_valid     (S_chain_valid[3]),
        .O_index     (S_chain_index[3]),
        .O_msg       (S_chain_msg[3])
    );

    msgstore_merge_block #(
        .C_INDEX (2'd2)
    ) U2_col_msgstore_merge_block (
        .I_core_clk  (I_core_clk),
        .I_rst_n     (I_rst_n),
        .I_own_valid (I_col_down_valid[2]),
        .I_own_msg   (I_col_down_msg[2]),
        .I_up_valid  (S_chain_valid[3]),
        .I_up_index  (S_chain_index[3]),
        .I_up_msg    (S_chain_msg[3]),
        .O_valid     (S_chain_valid[2]),
        .O_index     (S_chain_index[2]),
        .O_msg       (S_chain_msg[2])
    );

    msgstore_merge_block #(
        .C_INDEX (2'd1)
    ) U1_col_msgstore_merge_block (
        .I_core_clk  (I_core_clk),
        .I_rst_n     (I_rst_n),
        .I_own_valid (I_col_down_valid[1]),
        .I_own_msg   (I_col_down_msg[1]),
        .I_up_valid  (S_chain_valid[2]),
        .I_up_index  (S_chain_index[2]),
        .I_up_msg    (S_chain_msg[2]),
        .O_valid     (S_chain_valid[1]),
        .O_index     (S_chain_index[1]),
        .O_msg       (S_chain_msg[1])
    );

    msgstore_merge_block #(
        .C_INDEX (2'd0)
    ) U0_col_msgstore_merge_block (
        .I_core_clk  (I_core_clk),
        .I_rst_n     (I_rst_n),
        .I_own_valid (I_col_down_valid[0]),
        .I_own_msg   (I_col_down_msg[0]),
        .I_up_valid  (S_chain_valid[1]),
        .I_up_index  (S_chain_index[1]),
        .I_up_msg    (S_chain_msg[1]),
        .O_valid     (S_chain_valid[0]),
        .O_index     (S_chain_index[0]),
        .O_msg       (S_chain_msg[0])
    );

    // WRITE BUFFER
    // One word per column, held until the port is free of reads.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            S_down_load[i] = S_chain_valid[0] && (S_chain_index[0] == i[1:0]);
        end
    end

    for (genvar i = 0; i < 4; i++) begin : G_down_word
        logic        S_word_clk;
        logic [63:0] S_word;

        cell_clkgate U_word_cell_clkgate (
            .I_clk         (I_core_clk),
            .I_enable      (S_down_load[i]),
            .I_test_enable (I_scan_en),
            .O_gated_clk   (S_word_clk)
        );

        always_ff @(posedge S_word_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                S_word <= 64'd0;
            end else begin
                S_word <= S_chain_msg[0];
            end
        end

        assign A_down_msg[i] = S_word;
    end

    always_comb begin
        S_write_select = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (S_down_pending[i]) begin
                S_write_select = i[1:0];
            end
        end
    end

    assign S_write_issue = !S_read_issue && (S_down_pending != 4'd0);

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_down_pending <= 4'd0;
            S_write_count  <= 2'd0;
            O_downs_done   <= 1'b0;
        end else begin
            S_down_pending <= (S_down_pending & ~(S_write_issue ? (4'd1 << S_write_select) : 4'd0)) | S_down_load;
            if (S_write_issue) begin
                S_write_count <= S_write_count + 2'd1;
            end
            O_downs_done <= S_write_issue && (S_write_count == 2'd3);
        end
    end

    // SRAM PORT
    // A read goes first and a pending write waits.
    assign S_ram_select = S_read_issue || S_write_issue;
    assign S_ram_addr   = S_read_issue ? {S_read_index, S_read_count} : {I_start_index, S_write_select};

    msgstore_512x32_dpram U_low_msgstore_512x32_dpram (
        .I_core_clk (I_core_clk),
        .I_rst_n    (I_rst_n),
        .I_scan_en  (I_scan_en),
        .I_select   (S_ram_select),
        .I_write    (S_write_issue),
        .I_addr     (S_ram_addr),
        .I_data     (A_down_msg[S_write_select][31:0]),
        .O_data     (S_low_rdata)
    );

    msgstore_512x32_dpram U_high_msgstore_512x32_dpram (
        .I_core_clk (I_core_clk),
        .I_rst_n    (I_rst_n),
        .I_scan_en  (I_scan_en),
        .I_select   (S_ram_select),
        .I_write    (S_write_issue),
        .I_addr     (S_ram_addr),
        .I_data     (A_down_msg[S_write_select][63:32]),
        .O_data     (S_high_rdata)
    );

endmodule

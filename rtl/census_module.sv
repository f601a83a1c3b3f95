// Census cost unit: loads the 32 cost words of each tile, one tile ahead of the columns.
module census_module (
    input  logic             I_core_clk,
    input  logic             I_rst_n,
    input  logic             I_scan_en,

    output logic             O_read_valid,
    output logic [4:0]       O_read_slot,
    output logic [6:0]       O_read_word,
    input  logic [31:0]      I_read_left_data,
    input  logic [31:0]      I_read_right_data,
    input  logic [8:0]       I_write_seq,
    output logic [8:0]       O_free_seq,

    input  logic [1:0][15:0] I_frame_cfg,

    output logic             O_load_valid,
    output logic [1:0]       O_load_col,
    output logic [2:0]       O_load_row,
    output logic [63:0]      O_load_data,
    input  logic             I_load_ready,

    output logic             O_tile_loaded,
    output logic [4:0]       O_tile_row,
    output logic [6:0]       O_tile_index,
    output logic             O_tile_frame_first,
    output logic [3:0]       O_tile_slope,
    output logic [3:0]       O_tile_trunc,
    input  logic             I_bank_free
);

    localparam int C_SLOTS        = 18;
    localparam int C_LAST_TILE    = 79;
    localparam int C_LAST_ROW     = 29;
    localparam int C_READ_ROWS    = 10;
    localparam int C_READ_LATENCY = 4;          // line-buffer request to data
    localparam int C_FIFO_DEPTH   = 2;

    localparam logic [1:0] C_idle_st  = 2'd0;
    localparam logic [1:0] C_prime_st = 2'd1;
    localparam logic [1:0] C_fetch_st = 2'd2;
    localparam logic [1:0] C_drain_st = 2'd3;

    function automatic logic [4:0] slot_add(input logic [4:0] slot, input logic [4:0] step);
        logic [5:0] sum;
        sum = {1'b0, slot} + {1'b0, step};
        if (sum >= 6'(C_SLOTS)) begin
            slot_add = 5'(sum - 6'(C_SLOTS));
        end else begin
            slot_add = sum[4:0];
        end
    endfunction

    // Bits 7 to 0 are the neighbours in raster order, set where less than the centre.
    function automatic logic [7:0] census_code(input logic [2:0][7:0] up,
                                               input logic [2:0][7:0] mid,
                                               input logic [2:0][7:0] down);
        census_code[7] = up[0] < mid[1];
        census_code[6] = up[1] < mid[1];
        census_code[5] = up[2] < mid[1];
        census_code[4] = mid[0] < mid[1];
        census_code[3] = mid[2] < mid[1];
        census_code[2] = down[0] < mid[1];
        census_code[1] = down[1] < mid[1];
        census_code[0] = down[2] < mid[1];
    endfunction

    // TILE POSITION
    logic [4:0]  S_tile_row_cnt;
    logic [6:0]  S_tile_index_cnt;
    logic        S_frame_parity;
    logic [8:0]  S_free_seq;
    logic [4:0]  S_free_slot;
    logic        S_bank_free;
    logic        S_tile_done;
    logic [4:0]  S_free_step;
    logic [8:0]  S_rows_ready;
    logic [8:0]  S_rows_needed;
    logic        S_rows_ok;

    // FRAME PARAMETERS
    logic [3:0]  S_slope;
    logic [3:0]  S_trunc;
    logic [15:0][3:0] A_scale;                  // one copy per lane
    logic [3:0]  S_cap;

    // READ SEQUENCE
    logic [1:0]  S_load_st;
    logic [3:0]  S_read_cnt;
    logic [4:0]  S_read_slot;
    logic [1:0]  S_credit_cnt;
    logic        S_start;
    logic        S_issue;
    logic        S_issue_census;
    logic        S_slot_hold;
    logic        S_read_prime;
    logic        S_read_edge;
    logic        S_read_census;
    logic [C_READ_LATENCY-1:0] A_return_valid;
    logic [C_READ_LATENCY-1:0] A_return_prime;
    logic [C_READ_LATENCY-1:0] A_return_edge;
    logic [C_READ_LATENCY-1:0] A_return_census;

    // PIXEL WINDOW
    logic [4:0][7:0] A_ring_left [C_READ_ROWS];  // columns 4t-1 to 4t+3
    logic [4:0][7:0] A_ring_right [C_READ_ROWS];
    logic [3:0][7:0] S_new_left;
    logic [3:0][7:0] S_new_right;
    logic [5:0][7:0] S_row_left;
    logic [5:0][7:0] S_row_right;
    logic [5:0][7:0] S_up_left;
    logic [5:0][7:0] S_up_right;
    logic [5:0][7:0] S_mid_left;
    logic [5:0][7:0] S_mid_right;
    logic [3:0][7:0] S_census_left;
    logic [3:0][7:0] S_census_right;
    logic            S_return_valid;
    logic            S_return_prime;
    logic            S_return_census;

    // CENSUS FIFO
    logic [C_FIFO_DEPTH-1:0] A_fifo_valid;
    logic [3:0][7:0]         A_fifo_left [C_FIFO_DEPTH];
    logic [3:0][7:0]         A_fifo_right [C_FIFO_DEPTH];
    logic                    S_fifo_push;
    logic                    S_fifo_pop;

    // WORD STAGE
    logic             S_w_valid;
    logic [1:0]       S_w_col;
    logic [2:0]       S_w_row;
    logic [3:0][7:0]  A_w_left;
    logic [18:0][7:0] A_w_right;                // columns 4t+c-15 to 4t+c+3
    logic [14:0][7:0] A_history [7];            // right census of the 15 columns left of the tile
    logic             S_w_issue;
    logic             S_w_load;
    logic             S_stall;
    logic [15:0][7:0] S_lane_right;
    logic [15:0]      S_lane_outside;
    logic [3:0]       S_column_x;

    // CLOCK GATES
    logic             S_window_clk;
    logic             S_word_open;              // a push, pop or word step may come next cycle
    logic             S_word_clk;
    logic             S_word_due;               // a word may issue next cycle

    // TILE ROW READINESS
    // Tile row n needs image rows 8n-1 to 8n+8 clamped to the frame, counted
    // here from the oldest row still kept.
    assign S_rows_ready  = I_write_seq - S_free_seq;
    assign S_rows_needed = ((S_tile_row_cnt == 5'd0) || (S_tile_row_cnt == 5'(C_LAST_ROW))) ? 9'd9 : 9'd10;
    assign S_start       = (S_load_st == C_idle_st) && !O_tile_loaded && S_bank_free && S_rows_ok;
    assign O_free_seq    = S_free_seq;

    // The test is registered, so the start waits one cycle after a tile is
    // loaded for the test of the next tile row.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_rows_ok <= 1'b0;
        end else begin
            S_rows_ok <= S_rows_ready >= S_rows_needed;
        end
    end

    // READ SEQUENCE
    // A read that yields a census row needs a free FIFO entry by the time its
    // data returns, counted by the credits.
    assign S_issue_census = (S_load_st == C_fetch_st) && (S_read_cnt >= 4'd2);
    assign S_issue        = (S_load_st == C_prime_st) ||
                            ((S_load_st == C_fetch_st) && (!S_issue_census || (S_credit_cnt != 2'd0)));
    assign S_slot_hold    = ((S_tile_row_cnt == 5'd0) && (S_read_cnt == 4'd0)) ||
                            ((S_tile_row_cnt == 5'(C_LAST_ROW)) && (S_read_cnt == 4'(C_READ_ROWS - 2)));

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_load_st   <= C_idle_st;
            S_read_cnt  <= 4'd0;
            S_read_slot <= 5'd0;
        end else if (S_start) begin
            S_load_st   <= (S_tile_index_cnt == 7'd0) ? C_prime_st : C_fetch_st;
            S_read_cnt  <= 4'd0;
            S_read_slot <= S_free_slot;
        end else if (S_issue && (S_read_cnt == 4'(C_READ_ROWS - 1))) begin
            S_load_st   <= (S_load_st == C_prime_st) ? C_fetch_st : C_drain_st;
            S_read_cnt  <= 4'd0;
            S_read_slot <= S_free_slot;
        end else if (S_issue) begin
            S_read_cnt  <= S_read_cnt + 4'd1;
            S_read_slot <= S_slot_hold ? S_read_slot : slot_add(S_read_slot, 5'd1);
        end else if (S_tile_done) begin
            S_load_st <= C_idle_st;
        end
    end

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_read_valid  <= 1'b0;
            O_read_slot   <= 5'd0;
            O_read_word   <= 7'd0;
            S_read_prime  <= 1'b0;
            S_read_edge   <= 1'b0;
            S_read_census <= 1'b0;
        end else begin
            O_read_valid  <= S_issue;
            O_read_slot   <= S_read_slot;
            S_read_prime  <= (S_load_st == C_prime_st);
            S_read_edge   <= (S_load_st == C_fetch_st) && (S_tile_index_cnt == 7'(C_LAST_TILE));
            S_read_census <= S_issue_census;
            if (S_load_st == C_prime_st) begin
                O_read_word <= 7'd0;
            end else if (S_tile_index_cnt == 7'(C_LAST_TILE)) begin
                O_read_word <= 7'(C_LAST_TILE);
            end else begin
                O_read_word <= S_tile_index_cnt + 7'd1;
            end
        end
    end

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            A_return_valid  <= '0;
            A_return_prime  <= '0;
            A_return_edge   <= '0;
            A_return_census <= '0;
        end else begin
            A_return_valid  <= {A_return_valid[C_READ_LATENCY-2:0], O_read_valid};
            A_return_prime  <= {A_return_prime[C_READ_LATENCY-2:0], S_read_prime};
            A_return_edge   <= {A_return_edge[C_READ_LATENCY-2:0], S_read_edge};
            A_return_census <= {A_return_census[C_READ_LATENCY-2:0], O_read_valid && S_read_census};
        end
    end

    assign S_return_valid  = A_return_valid[C_READ_LATENCY-1];
    assign S_return_prime  = A_return_prime[C_READ_LATENCY-1];
    assign S_return_census = A_return_census[C_READ_LATENCY-1];

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_credit_cnt <= 2'(C_FIFO_DEPTH);
        end else if (S_issue && S_issue_census && !S_fifo_pop) begin
            S_credit_cnt <= S_credit_cnt - 2'd1;
        end else if (S_fifo_pop && !(S_issue && S_issue_census)) begin
            S_credit_cnt <= S_credit_cnt + 2'd1;
        end
    end

    // PIXEL WINDOW
    // Past the right edge the word is replaced by copies of pixel 319, so
    // the census sees the clamped neighbour.
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            if (A_return_edge[C_READ_LATENCY-1]) begin
                S_new_left[index]  = A_ring_left[0][4];
                S_new_right[index] = A_ring_right[0][4];
            end else begin
                S_new_left[index]  = I_read_left_data[8 * index +: 8];
                S_new_right[index] = I_read_right_data[8 * index +: 8];
            end
        end
        S_row_left  = {S_new_left[0], A_ring_left[0]};
        S_row_right = {S_new_right[0], A_ring_right[0]};
    end

    // The window loads only on returned rows, which the return pipe announces
    // from a register.
    cell_clkgate U_window_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_return_valid),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_window_clk)
    );

    always_ff @(posedge S_window_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int row = 0; row < C_READ_ROWS; row++) begin
                A_ring_left[row]  <= '0;
                A_ring_right[row] <= '0;
            end
            S_up_left   <= '0;
            S_up_right  <= '0;
            S_mid_left  <= '0;
            S_mid_right <= '0;
        end else if (S_return_valid) begin
            for (int row = 0; row < C_READ_ROWS - 1; row++) begin
                A_ring_left[row]  <= A_ring_left[row + 1];
                A_ring_right[row] <= A_ring_right[row + 1];
            end
            if (S_return_prime) begin
                A_ring_left[C_READ_ROWS - 1]  <= {S_new_left, S_new_left[0]};
                A_ring_right[C_READ_ROWS - 1] <= {S_new_right, S_new_right[0]};
            end else begin
                A_ring_left[C_READ_ROWS - 1]  <= {S_new_left, A_ring_left[0][4]};
                A_ring_right[C_READ_ROWS - 1] <= {S_new_right, A_ring_right[0][4]};
                S_up_left   <= S_mid_left;
                S_up_right  <= S_mid_right;
                S_mid_left  <= S_row_left;
                S_mid_right <= S_row_right;
            end
        end
    end

    always_comb begin
        for (int col = 0; col < 4; col++) begin
            S_census_left[col]  = census_code(S_up_left[col +: 3], S_mid_left[col +: 3], S_row_left[col +: 3]);
            S_census_right[col] = census_code(S_up_right[col +: 3], S_mid_right[col +: 3], S_row_right[col +: 3]);
        end
    end

    // CENSUS FIFO
    assign S_fifo_push = S_return_valid && S_return_census;
    assign S_fifo_pop  = S_w_load;

    // WORD PATH CLOCK
    // A push needs a census row in the return pipe, a pop needs a full head
    // entry, and the head fills only by a push, so the enable is set a cycle
    // ahead from these.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_word_open <= 1'b0;
        end else begin
            S_word_open <= A_return_census[C_READ_LATENCY-2] || S_fifo_push || A_fifo_valid[0] || S_w_valid;
        end
    end

    cell_clkgate U_word_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_word_open),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_word_clk)
    );

    always_ff @(posedge S_word_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            A_fifo_valid <= '0;
            for (int entry = 0; entry < C_FIFO_DEPTH; entry++) begin
                A_fifo_left[entry]  <= '0;
                A_fifo_right[entry] <= '0;
            end
        end else begin
            if (S_fifo_pop) begin
                A_fifo_valid[0] <= A_fifo_valid[1];
                A_fifo_left[0]  <= A_fifo_left[1];
                A_fifo_right[0] <= A_fifo_right[1];
                A_fifo_valid[1] <= 1'b0;
            end
            if (S_fifo_push && S_fifo_pop) begin
                if (A_fifo_valid[1]) begin
                    A_fifo_valid[1] <= 1'b1;
                    A_fifo_left[1]  <= S_census_left;
                    A_fifo_right[1] <= S_census_right;
                end else begin
                    A_fifo_valid[0] <= 1'b1;
                    A_fifo_left[0]  <= S_census_left;
                    A_fifo_right[0] <= S_census_right;
                end
            end else if (S_fifo_push) begin
                if (A_fifo_valid[0]) begin
                    A_fifo_valid[1] <= 1'b1;
                    A_fifo_left[1]  <= S_census_left;
                    A_fifo_right[1] <= S_census_right;
                end else begin
                    A_fifo_valid[0] <= 1'b1;
                    A_fifo_left[0]  <= S_census_left;
                    A_fifo_right[0] <= S_census_right;
                end
            end
        end
    end

    // WORD STAGE
    // The word of column c uses lane d = 15 - j of a window shifted c times,
    // and the fourth shift goes with the copy back into the history.
    assign S_stall   = O_load_valid && !I_load_ready;
    assign S_w_issue = S_w_valid && !S_stall;
    assign S_w_load  = A_fifo_valid[0] && (!S_w_valid || (S_w_issue && (S_w_col == 2'd3)));

    always_ff @(posedge S_word_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_w_valid <= 1'b0;
            S_w_col   <= 2'd0;
            S_w_row   <= 3'd0;
            A_w_left  <= '0;
            A_w_right <= '0;
            for (int row = 0; row < 7; row++) begin
                A_history[row] <= '0;
            end
        end else if (S_w_load) begin
            S_w_valid <= 1'b1;
            S_w_col   <= 2'd0;
            S_w_row   <= S_w_valid ? S_w_row + 3'd1 : S_w_row;
            A_w_left  <= A_fifo_left[0];
            A_w_right <= {A_fifo_right[0], A_history[0]};
            for (int row = 0; row < 6; row++) begin
                A_history[row] <= A_history[row + 1];
            end
            A_history[6] <= A_w_right[15:1];
        end else if (S_w_issue && (S_w_col == 2'd3)) begin
            S_w_valid <= 1'b0;
            S_w_row   <= S_w_row + 3'd1;
        end else if (S_w_issue) begin
            S_w_col   <= S_w_col + 2'd1;
            A_w_left  <= {8'd0, A_w_left[3:1]};
            A_w_right <= {8'd0, A_w_right[18:1]};
        end
    end

    assign S_column_x = {S_tile_index_cnt[1:0], S_w_col};
    assign S_word_due = A_fifo_valid[0] || S_w_valid;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            S_lane_right[lane]   = A_w_right[15 - lane];
            S_lane_outside[lane] = (S_tile_index_cnt < 7'd4) && (4'(lane) > S_column_x);
        end
    end

    census_cost_block U_word_census_cost_block (
        .I_core_clk     (I_core_clk),
        .I_rst_n        (I_rst_n),
        .I_scan_en      (I_scan_en),
        .I_word_due     (S_word_due),
        .I_hold         (S_stall),
        .I_valid        (S_w_issue),
        .I_col          (S_w_col),
        .I_row          (S_w_row),
        .I_left_census  (A_w_left[0]),
        .I_right_census (S_lane_right),
        .I_lane_outside (S_lane_outside),
        .I_scale        (A_scale),
        .I_cap          (S_cap),
        .O_valid        (O_load_valid),
        .O_col          (O_load_col),
        .O_row          (O_load_row),
        .O_data         (O_load_data)
    );

    // TILE POSITION
    assign S_tile_done = O_load_valid && I_load_ready && (O_load_col == 2'd3) && (O_load_row == 3'd7);

    always_comb begin
        if (S_tile_row_cnt == 5'(C_LAST_ROW)) begin
            S_free_step = 5'd9;
        end else if (S_tile_row_cnt == 5'd0) begin
            S_free_step = 5'd7;
        end else begin
            S_free_step = 5'd8;
        end
    end

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_tile_row_cnt   <= 5'd0;
            S_tile_index_cnt <= 7'd0;
            S_frame_parity   <= 1'b0;
            S_free_seq       <= 9'd0;
            S_free_slot      <= 5'd0;
        end else if (S_tile_done && (S_tile_index_cnt == 7'(C_LAST_TILE))) begin
            S_tile_index_cnt <= 7'd0;
            S_tile_row_cnt   <= (S_tile_row_cnt == 5'(C_LAST_ROW)) ? 5'd0 : S_tile_row_cnt + 5'd1;
            S_frame_parity   <= S_frame_parity ^ (S_tile_row_cnt == 5'(C_LAST_ROW));
            S_free_seq       <= S_free_seq + {4'd0, S_free_step};
            S_free_slot      <= slot_add(S_free_slot, S_free_step);
        end else if (S_tile_done) begin
            S_tile_index_cnt <= S_tile_index_cnt + 7'd1;
        end
    end

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_bank_free <= 1'b1;
        end else if (S_start) begin
            S_bank_free <= 1'b0;
        end else if (I_bank_free) begin
            S_bank_free <= 1'b1;
        end
    end

    // FRAME PARAMETERS
    // The scale is kept once per lane, so that each copy drives its own
    // lane's product directly and no buffer tree stands before the cost.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_slope <= 4'd0;
            S_trunc <= 4'd0;
            A_scale <= '0;
            S_cap   <= 4'd0;
        end else if (S_start && (S_tile_row_cnt == 5'd0) && (S_tile_index_cnt == 7'd0)) begin
            S_slope <= I_frame_cfg[S_frame_parity][3:0];
            S_trunc <= I_frame_cfg[S_frame_parity][7:4];
            A_scale <= {16{I_frame_cfg[S_frame_parity][11:8]}};
            S_cap   <= I_frame_cfg[S_frame_parity][15:12];
        end
    end

    // TILE REPORT
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_tile_loaded      <= 1'b0;
            O_tile_row         <= 5'd0;
            O_tile_index       <= 7'd0;
            O_tile_frame_first <= 1'b0;
            O_tile_slope       <= 4'd0;
            O_tile_trunc       <= 4'd0;
        end else begin
            O_tile_loaded <= S_tile_done;
            if (S_tile_done) begin
                O_tile_row         <= S_tile_row_cnt;
                O_tile_index       <= S_tile_index_cnt;
                O_tile_frame_first <= (S_tile_row_cnt == 5'd0) && (S_tile_index_cnt == 7'd0);
                O_tile_slope       <= S_slope;
                O_tile_trunc       <= S_trunc;
            end
        end
    end

endmodule

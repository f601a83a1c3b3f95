// Four linked columns over two tiles of one tile row against a direct schedule of the phases.
module column_tile_tb #(
    parameter int C_LANES = 16,
    parameter int C_SEED  = 1
);

    localparam int C_TURNAROUND = (C_LANES == 16) ? 9 : 10;

    logic S_clk = 1'b0;
    logic S_rst_n = 1'b0;

    always #5 S_clk = !S_clk;

    // LINKS AND CONTROL
    logic        S_tile_start = 1'b0;
    logic [3:0]  S_slope = '0;
    logic [3:0]  S_trunc = '0;
    logic [3:0]  S_load_valid = '0;
    logic [1:0]  S_load_kind = '0;
    logic [2:0]  S_load_row = '0;
    logic [63:0] S_load_data = '0;
    logic        S_wrap_valid = 1'b0;
    logic [2:0]  S_wrap_row = '0;
    logic [63:0] S_wrap_msg = '0;

    logic        A_left_valid [5];
    logic [2:0]  A_left_row   [5];
    logic [63:0] A_left_msg   [5];
    logic        A_right_valid [5];
    logic [2:0]  A_right_row   [5];
    logic [63:0] A_right_msg   [5];
    logic        A_down_valid [4];
    logic [63:0] A_down_msg   [4];
    logic        A_depth_valid [4];
    logic [31:0] A_depth_data  [4];
    logic        A_perf_read  [4];
    logic        A_perf_write [4];

    // A_right_* [i] is what column i sends east, A_left_* [i+1] what column i+1 sends west.
    assign A_right_valid[4] = 1'b0;
    assign A_right_row[4]   = '0;
    assign A_right_msg[4]   = '0;
    assign A_left_valid[0]  = 1'b0;

    for (genvar i = 0; i < 4; i++) begin : G_column
        logic [1:0] S_scan_out;

        column_module #(
            .C_LANES (C_LANES)
        ) U_col_column_module (
            .I_core_clk    (S_clk),
            .I_rst_n       (S_rst_n),
            .I_scan_en     (1'b0),
            .I_scan_mode   (1'b0),
            .I_scan_in     (2'b00),
            .O_scan_out    (S_scan_out),
            .I_tile_start  (S_tile_start),
            .I_column_odd  (1'(i % 2)),
            .I_cfg_slope   (S_slope),
            .I_cfg_trunc   (S_trunc),
            .O_perf_read   (A_perf_read[i]),
            .O_perf_write  (A_perf_write[i]),
            .I_load_valid  (S_load_valid[i]),
            .I_load_kind   (S_load_kind),
            .I_load_row    (S_load_row),
            .I_load_data   (S_load_data),
            .I_left_valid  ((i == 0) ? S_wrap_valid : A_right_valid[(i + 3) % 4]),
            .I_left_row    ((i == 0) ? S_wrap_row : A_right_row[(i + 3) % 4]),
            .I_left_msg    ((i == 0) ? S_wrap_msg : A_right_msg[(i + 3) % 4]),
            .O_left_valid  (A_left_valid[i + 1]),
            .O_left_row    (A_left_row[i + 1]),
            .O_left_msg    (A_left_msg[i + 1]),
            .I_right_valid ((i == 3) ? 1'b0 : A_left_valid[i + 2]),
            .I_right_row   ((i == 3) ? 3'd0 : A_left_row[i + 2]),
            .I_right_msg   ((i == 3) ? 64'd0 : A_left_msg[i + 2]),
            .O_right_valid (A_right_valid[i]),
            .O_right_row   (A_right_row[i]),
            .O_right_msg   (A_right_msg[i]),
            .O_down_valid  (A_down_valid[i]),
            .O_down_msg    (A_down_msg[i]),
            .O_depth_valid (A_depth_valid[i]),
            .O_depth_data  (A_depth_data[i])
        );
    end

    // REFERENCE
    // Words of pixel (row, column): 0 D, 1 A, 2 B, 3 L, 4 R.
    logic [63:0] A_ref [8][4][5];
    logic [63:0] A_ref_wrap [8];
    logic [63:0] A_ref_down [4];
    logic [31:0] A_ref_depth [4];

    function automatic logic [63:0] message(input logic [63:0] V_words [5], input int V_source,
                                            input int V_slope, input int V_trunc);
        int          V_h [16];
        int          V_hmin;
        int          V_best;
        int          V_term;
        logic [63:0] V_result;
        V_hmin = 1000;
        for (int k = 0; k < 16; k++) begin
            V_h[k] = 0;
            for (int w = 0; w < 5; w++) begin
                if (w != V_source) V_h[k] += int'(V_words[w][4*k +: 4]);
            end
            if (V_h[k] < V_hmin) V_hmin = V_h[k];
        end
        for (int l = 0; l < 16; l++) begin
            V_best = 15;
            for (int k = 0; k < 16; k++) begin
                V_term = ((V_h[k] - V_hmin < V_trunc) ? V_h[k] - V_hmin : V_trunc) + V_slope * ((l > k) ? l - k : k - l);
                if (V_term < V_best) V_best = V_term;
            end
            V_result[4*l +: 4] = 4'(V_best);
        end
        return V_result;
    endfunction

    task automatic run_reference(input int V_slope, input int V_trunc);
        logic [63:0] V_next [8][4][5];
        logic [63:0] V_out;
        int          V_sum;
        int          V_best;
        for (int p = 0; p < 16; p++) begin
            V_next = A_ref;
            for (int r = 0; r < 8; r++) begin
                for (int c = 0; c < 4; c++) begin
                    if ((r + c) % 2 == p % 2) begin
                        V_out = message(A_ref[r][c], 1, V_slope, V_trunc);
                        if (r > 0) V_next[r-1][c][2] = V_out;
                        V_out = message(A_ref[r][c], 2, V_slope, V_trunc);
                        if (r < 7) V_next[r+1][c][1] = V_out;
                        else A_ref_down[c] = V_out;
                        V_out = message(A_ref[r][c], 3, V_slope, V_trunc);
                        if (c > 0) V_next[r][c-1][4] = V_out;
                        V_out = message(A_ref[r][c], 4, V_slope, V_trunc);
                        if (c < 3) V_next[r][c+1][3] = V_out;
                        else A_ref_wrap[r] = V_out;
                    end
                end
            end
            A_ref = V_next;
        end
        for (int c = 0; c < 4; c++) begin
            for (int r = 0; r < 8; r++) begin
                V_best = 1000;
                for (int l = 0; l < 16; l++) begin
                    V_sum = 0;
                    for (int w = 0; w < 5; w++) V_sum += int'(A_ref[r][c][w][4*l +: 4]);
                    if (V_sum < V_best) begin
                        V_best = V_sum;
                        A_ref_depth[c][4*r +: 4] = 4'(l);
                    end
                end
            end
        end
    endtask

    // STIMULUS
    function automatic logic [63:0] random_word(input int V_limit);
        logic [63:0] V_word;
        for (int l = 0; l < 16; l++) V_word[4*l +: 4] = 4'($urandom_range(0, V_limit));
        return V_word;
    endfunction

    task automatic load_word(input int V_column, input int V_kind, input int V_row, input logic [63:0] V_data);
        @(negedge S_clk);
        S_load_valid = 4'(1 << V_column);
        S_load_kind  = 2'(V_kind);
        S_load_row   = 3'(V_row);
        S_load_data  = V_data;
        @(negedge S_clk);
        S_load_valid = '0;
    endtask

    logic [63:0] A_cost [2][8][4];
    logic [63:0] A_top  [2][4];
    logic [63:0] A_wrap_seen [8];
    int          S_cycle_cnt = 0;
    int          S_start_cycle = 0;
    int          S_read_cycle = -1;
    int          S_turnaround = -1;
    int          S_pass_cnt = 0;
    int          S_fail_cnt = 0;

    always @(posedge S_clk) S_cycle_cnt <= S_cycle_cnt + 1;

    // column 3's rightward messages, as the wrap register file keeps them
    always @(posedge S_clk) begin
        if (A_right_valid[3]) A_wrap_seen[A_right_row[3]] <= A_right_msg[3];
        if (A_perf_read[0] && S_read_cycle < 0) S_read_cycle <= S_cycle_cnt;
        if (A_perf_write[1] && S_turnaround < 0) S_turnaround <= S_cycle_cnt - S_read_cycle + 1;
    end

    task automatic check_tile(input int V_tile);
        for (int c = 0; c < 4; c++) begin
            if (A_depth_data[c] !== A_ref_depth[c]) begin
                $error("tile %0d column %0d depth %h, expected %h", V_tile, c, A_depth_data[c], A_ref_depth[c]);
                S_fail_cnt++;
            end else begin
                S_pass_cnt++;
            end
            if (A_down_msg[c] !== A_ref_down[c]) begin
                $error("tile %0d column %0d down message %h, expected %h", V_tile, c, A_down_msg[c], A_ref_down[c]);
                S_fail_cnt++;
            end else begin
                S_pass_cnt++;
            end
        end
        for (int r = 0; r < 8; r++) begin
            if (A_wrap_seen[r] !== A_ref_wrap[r]) begin
                $error("tile %0d wrap row %0d %h, expected %h", V_tile, r, A_wrap_seen[r], A_ref_wrap[r]);
                S_fail_cnt++;
            end else begin
                S_pass_cnt++;
            end
        end
    endtask

    initial begin
        int V_slope [2];
        int V_trunc [2];
        int V_seed;
        V_seed = $urandom(C_SEED);

        for (int t = 0; t < 2; t++) begin
            V_slope[t] = $urandom_range(1, 4);
            V_trunc[t] = $urandom_range(3, 12);
            for (int c = 0; c < 4; c++) begin
                A_top[t][c] = random_word(V_trunc[t]);
                for (int r = 0; r < 8; r++) A_cost[t][r][c] = random_word(15);
            end
        end

        repeat (4) @(negedge S_clk);
        S_rst_n = 1'b1;
        repeat (4) @(negedge S_clk);

        // tile 0: costs and the top message before the start
        for (int c = 0; c < 4; c++) begin
            load_word(c, 1, 0, A_top[0][c]);
            for (int r = 0; r < 8; r++) load_word(c, 0, r, A_cost[0][r][c]);
        end

        for (int t = 0; t < 2; t++) begin
            for (int r = 0; r < 8; r++) begin
                for (int c = 0; c < 4; c++) begin
                    A_ref[r][c][0] = A_cost[t][r][c];
                    A_ref[r][c][1] = (r == 0) ? A_top[t][c] : 64'd0;
                    A_ref[r][c][2] = '0;
                    A_ref[r][c][3] = (c == 0 && t == 1) ? A_wrap_seen[r] : 64'd0;
                    A_ref[r][c][4] = '0;
                end
            end
            run_reference(V_slope[t], V_trunc[t]);

            @(negedge S_clk);
            S_slope = 4'(V_slope[t]);
            S_trunc = 4'(V_trunc[t]);
            S_tile_start = 1'b1;
            S_start_cycle = S_cycle_cnt;
            @(negedge S_clk);
            S_tile_start = 1'b0;
            S_slope = '0;
            S_trunc = '0;

            // next tile's words arrive during this one
            if (t == 0) begin
                repeat (30) @(negedge S_clk);
                for (int c = 0; c < 4; c++) begin
                    for (int r = 0; r < 8; r++) load_word(c, 0, r, A_cost[1][r][c]);
                    load_word(c, 1, 0, A_top[1][c]);
                end
            end

            wait (A_depth_valid[0] && A_depth_valid[1] && A_depth_valid[2] && A_depth_valid[3]);
            $display("FIGURE column_tile_cycles %0d", S_cycle_cnt - S_start_cycle);
            @(negedge S_clk);
            check_tile(t);

            // wrap copy into column 0
            if (t == 0) begin
                for (int r = 0; r < 8; r++) begin
                    S_wrap_valid = 1'b1;
                    S_wrap_row   = 3'(r);
                    S_wrap_msg   = A_wrap_seen[r];
                    @(negedge S_clk);
                end
                S_wrap_valid = 1'b0;
                repeat (3) @(negedge S_clk);
            end
        end

        $display("FIGURE column_turnaround_cycles %0d", S_turnaround);
        if (S_turnaround != C_TURNAROUND) begin
            $error("turnaround %0d, expected %0d", S_turnaround, C_TURNAROUND);
            S_fail_cnt++;
        end else begin
            S_pass_cnt++;
        end
        $display("column_tile_tb C_LANES=%0d: %0d passed, %0d failed", C_LANES, S_pass_cnt, S_fail_cnt);
        if (S_fail_cnt != 0) $fatal(1, "tile mismatches");
        $finish;
    end

endmodule

// Four linked columns over tiles of two tile rows against vectors from the reference model.
module column_model_tb #(
    parameter int C_LANES = 16
);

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

    // VECTORS
    localparam int C_RECORD_WORDS = 53;
    localparam int C_MAX_TILES    = 64;

    logic [63:0] A_vector [C_RECORD_WORDS * C_MAX_TILES];
    logic [63:0] A_wrap_seen [8];
    int          S_pass_cnt = 0;
    int          S_fail_cnt = 0;

    // column 3's rightward messages, as the wrap register file keeps them
    always @(posedge S_clk) begin
        if (A_right_valid[3]) A_wrap_seen[A_right_row[3]] <= A_right_msg[3];
    end

    function automatic logic [63:0] field(input int V_tile, input int V_word);
        return A_vector[V_tile * C_RECORD_WORDS + V_word];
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

    task automatic compare(input int V_tile, input string V_what, input int V_index,
                           input logic [63:0] V_got, input logic [63:0] V_expected);
        if (V_got !== V_expected) begin
            $error("tile %0d %s %0d: %h, model %h", V_tile, V_what, V_index, V_got, V_expected);
            S_fail_cnt++;
        end else begin
            S_pass_cnt++;
        end
    endtask

    initial begin
        string V_path;
        int    V_tiles;
        int    V_row_tiles;

        if (!$value$plusargs("vectors=%s", V_path)) $fatal(1, "no +vectors=FILE");
        if (!$value$plusargs("tiles=%d", V_tiles)) $fatal(1, "no +tiles=N");
        if (!$value$plusargs("row_tiles=%d", V_row_tiles)) $fatal(1, "no +row_tiles=N");
        if (V_tiles < 1 || V_tiles > C_MAX_TILES) $fatal(1, "tile count %0d out of range", V_tiles);
        for (int i = 0; i < C_RECORD_WORDS * C_MAX_TILES; i++) A_vector[i] = 'x;
        $readmemh(V_path, A_vector);
        if ($isunknown(field(V_tiles - 1, C_RECORD_WORDS - 1))) $fatal(1, "%s holds fewer than %0d tiles", V_path, V_tiles);

        repeat (4) @(negedge S_clk);
        S_rst_n = 1'b1;
        repeat (4) @(negedge S_clk);

        for (int t = 0; t < V_tiles; t++) begin
            for (int c = 0; c < 4; c++) begin
                for (int r = 0; r < 8; r++) load_word(c, 0, r, field(t, 1 + 4 * r + c));
                load_word(c, 1, 0, field(t, 33 + c));
            end

            @(negedge S_clk);
            S_slope = field(t, 0)[7:4];
            S_trunc = field(t, 0)[3:0];
            S_tile_start = 1'b1;
            @(negedge S_clk);
            S_tile_start = 1'b0;

            wait (A_depth_valid[0] && A_depth_valid[1] && A_depth_valid[2] && A_depth_valid[3]);
            @(negedge S_clk);
            for (int c = 0; c < 4; c++) begin
                compare(t, "depth of column", c, 64'(A_depth_data[c]), field(t, 37 + c));
                compare(t, "down message of column", c, A_down_msg[c], field(t, 41 + c));
            end
            for (int r = 0; r < 8; r++) compare(t, "wrap row", r, A_wrap_seen[r], field(t, 45 + r));

            // the design's own wrap goes on to column 0 within a tile row
            if ((t + 1) % V_row_tiles != 0) begin
                for (int r = 0; r < 8; r++) begin
                    S_wrap_valid = 1'b1;
                    S_wrap_row   = 3'(r);
                    S_wrap_msg   = A_wrap_seen[r];
                    @(negedge S_clk);
                end
                S_wrap_valid = 1'b0;
            end
            repeat (3) @(negedge S_clk);
        end

        $display("column_model_tb C_LANES=%0d, %0d tiles: %0d passed, %0d failed", C_LANES, V_tiles, S_pass_cnt, S_fail_cnt);
        if (S_fail_cnt != 0 || S_pass_cnt != 16 * V_tiles) $fatal(1, "column differs from the model");
        $finish;
    end

endmodule

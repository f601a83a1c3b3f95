// Message unit against a direct evaluation of the message and decision formulas.
module column_msg_tb #(
    parameter int C_LANES    = 16,
    parameter int C_MESSAGES = 4000
);

    localparam int C_SLOT_CYCLES = 16 / C_LANES;
    localparam int C_MSG_DELAY   = 6;                         // read cycle to the last stage
    localparam int C_WTA_DELAY   = 3;                         // read cycle to the decision

    logic        S_clk = 1'b0;
    logic        S_rst_n = 1'b0;
    logic        S_read_valid = 1'b0;
    logic        S_read_wta = 1'b0;
    logic [1:0]  S_read_target = '0;
    logic [2:0]  S_read_row = '0;
    logic        S_read_pass = 1'b0;
    logic [63:0] A_word [5];
    logic [3:0]  S_slope = '0;
    logic [3:0]  S_trunc = '0;
    logic        S_msg_valid;
    logic [1:0]  S_msg_target;
    logic [2:0]  S_msg_row;
    logic [63:0] S_msg_data;
    logic        S_wta_valid;
    logic [2:0]  S_wta_row;
    logic [3:0]  S_wta_label;

    always #5 S_clk = !S_clk;

    column_msg_block #(
        .C_LANES (C_LANES)
    ) U_dut_column_msg_block (
        .I_core_clk    (S_clk),
        .I_msg_clk     (S_clk),
        .I_rst_n       (S_rst_n),
        .I_read_valid  (S_read_valid),
        .I_read_wta    (S_read_wta),
        .I_read_target (S_read_target),
        .I_read_row    (S_read_row),
        .I_read_pass   (S_read_pass),
        .I_cost_word   (A_word[0]),
        .I_above_word  (A_word[1]),
        .I_below_word  (A_word[2]),
        .I_left_word   (A_word[3]),
        .I_right_word  (A_word[4]),
        .I_slope       (S_slope),
        .I_trunc       (S_trunc),
        .O_msg_valid   (S_msg_valid),
        .O_msg_target  (S_msg_target),
        .O_msg_row     (S_msg_row),
        .O_msg_data    (S_msg_data),
        .O_wta_valid   (S_wta_valid),
        .O_wta_row     (S_wta_row),
        .O_wta_label   (S_wta_label)
    );

    // REFERENCE
    function automatic int nibble(input logic [63:0] V_word, input int V_label);
        return int'(V_word[4*V_label +: 4]);
    endfunction

    // Words are D, A, B, L, R. The target's own message is the one that came from it:
    // up excludes A, down excludes B, left excludes L, right excludes R.
    function automatic logic [63:0] expected_message(input logic [63:0] V_words [5], input int V_target,
                                                     input int V_slope, input int V_trunc);
        int          V_h [16];
        int          V_hmin;
        int          V_g [16];
        int          V_best;
        int          V_term;
        logic [63:0] V_result;
        V_hmin = 1000;
        for (int k = 0; k < 16; k++) begin
            V_h[k] = nibble(V_words[0], k);
            for (int w = 1; w < 5; w++) begin
                if (w != V_target + 1) V_h[k] += nibble(V_words[w], k);
            end
            if (V_h[k] < V_hmin) V_hmin = V_h[k];
        end
        for (int k = 0; k < 16; k++) begin
            V_g[k] = (V_h[k] - V_hmin < V_trunc) ? V_h[k] - V_hmin : V_trunc;
        end
        for (int l = 0; l < 16; l++) begin
            V_best = 15;
            for (int k = 0; k < 16; k++) begin
                V_term = V_g[k] + V_slope * ((l > k) ? l - k : k - l);
                if (V_term > 15) V_term = 15;
                if (V_term < V_best) V_best = V_term;
            end
            V_result[4*l +: 4] = 4'(V_best);
        end
        return V_result;
    endfunction

    function automatic int expected_label(input logic [63:0] V_words [5]);
        int V_sum;
        int V_best;
        int V_label;
        V_best = 1000;
        V_label = 0;
        for (int l = 0; l < 16; l++) begin
            V_sum = 0;
            for (int w = 0; w < 5; w++) V_sum += nibble(V_words[w], l);
            if (V_sum < V_best) begin
                V_best = V_sum;
                V_label = l;
            end
        end
        return V_label;
    endfunction

    // STIMULUS
    // Values are drawn towards 0 and 15 so that ties, saturation and clamping all occur.
    function automatic logic [3:0] draw_value();
        int V_pick;
        V_pick = $urandom_range(0, 9);
        if (V_pick == 0) return 4'd0;
        if (V_pick == 1) return 4'd15;
        if (V_pick < 5) return 4'($urandom_range(0, 3));
        return 4'($urandom_range(0, 15));
    endfunction

    typedef struct {
        int          cycle;
        bit          wta;
        int          target;
        int          row;
        logic [63:0] message;
        int          label;
    } T_expect;

    T_expect A_pending_msg [$];
    T_expect A_pending_wta [$];
    int      S_cycle_cnt = 0;
    int      S_pass_cnt = 0;
    int      S_fail_cnt = 0;

    always @(posedge S_clk) S_cycle_cnt <= S_cycle_cnt + 1;

    initial begin
        T_expect V_item;
        logic [63:0] V_words [5];
        int V_gap;

        repeat (3) @(posedge S_clk);
        S_rst_n <= 1'b1;

        for (int n = 0; n < C_MESSAGES; n++) begin
            // new parameters now and then, after the pipeline has drained
            if (n % 500 == 0) begin
                @(negedge S_clk);
                S_read_valid = 1'b0;
                repeat (10) @(negedge S_clk);
                S_slope = draw_value();
                S_trunc = draw_value();
                repeat (2) @(negedge S_clk);
            end

            for (int w = 0; w < 5; w++) begin
                for (int l = 0; l < 16; l++) V_words[w][4*l +: 4] = draw_value();
            end
            V_item.wta     = ($urandom_range(0, 7) == 0);
            V_item.target  = $urandom_range(0, 3);
            V_item.row     = $urandom_range(0, 7);
            V_item.message = expected_message(V_words, V_item.target, int'(S_slope), int'(S_trunc));
            V_item.label   = expected_label(V_words);

            // decisions take one read at either lane count, as in the sequencer
            for (int p = 0; p < (V_item.wta ? 1 : C_SLOT_CYCLES); p++) begin
                @(negedge S_clk);
                S_read_valid  = 1'b1;
                S_read_wta    = V_item.wta;
                S_read_target = 2'(V_item.target);
                S_read_row    = 3'(V_item.row);
                S_read_pass   = (p == 1);
                for (int w = 0; w < 5; w++) A_word[w] = V_words[w];
                if (p == 0) begin
                    V_item.cycle = S_cycle_cnt;
                    if (V_item.wta) A_pending_wta.push_back(V_item);
                    else A_pending_msg.push_back(V_item);
                end
            end

            V_gap = ($urandom_range(0, 5) == 0) ? $urandom_range(1, 3) : 0;
            repeat (V_gap) begin
                @(negedge S_clk);
                S_read_valid = 1'b0;
                for (int w = 0; w < 5; w++) A_word[w] = {$urandom, $urandom};
            end
        end

        @(negedge S_clk);
        S_read_valid = 1'b0;
        repeat (20) @(negedge S_clk);

        if (A_pending_msg.size() != 0 || A_pending_wta.size() != 0) begin
            $error("%0d messages and %0d decisions never came out", A_pending_msg.size(), A_pending_wta.size());
            S_fail_cnt++;
        end
        if (S_pass_cnt == 0) begin
            $error("no result was checked");
            S_fail_cnt++;
        end
        $display("column_msg_tb C_LANES=%0d: %0d passed, %0d failed", C_LANES, S_pass_cnt, S_fail_cnt);
        if (S_fail_cnt != 0) $fatal(1, "message unit mismatches");
        $finish;
    end

    // CHECKS
    // Results are sampled before the clock edge, in the cycle the last stage holds them.
    always @(posedge S_clk) begin
        T_expect V_head;
        if (S_rst_n && S_msg_valid) begin
            if (A_pending_msg.size() == 0) begin
                $error("message out with none pending");
                S_fail_cnt++;
            end else begin
                V_head = A_pending_msg.pop_front();
                if (S_cycle_cnt - V_head.cycle != C_MSG_DELAY + C_SLOT_CYCLES - 1
                    || S_msg_data !== V_head.message
                    || int'(S_msg_target) != V_head.target
                    || int'(S_msg_row) != V_head.row) begin
                    $error("message read in cycle %0d: got %h (target %0d row %0d, cycle %0d), expected %h (target %0d row %0d, slope %0d trunc %0d)",
                           V_head.cycle, S_msg_data, S_msg_target, S_msg_row, S_cycle_cnt,
                           V_head.message, V_head.target, V_head.row, S_slope, S_trunc);
                    S_fail_cnt++;
                end else begin
                    S_pass_cnt++;
                end
            end
        end
        if (S_rst_n && S_wta_valid) begin
            if (A_pending_wta.size() == 0) begin
                $error("decision out with none pending");
                S_fail_cnt++;
            end else begin
                V_head = A_pending_wta.pop_front();
                if (S_cycle_cnt - V_head.cycle != C_WTA_DELAY
                    || int'(S_wta_label) != V_head.label
                    || int'(S_wta_row) != V_head.row) begin
                    $error("decision read in cycle %0d: got label %0d row %0d in cycle %0d, expected label %0d row %0d",
                           V_head.cycle, S_wta_label, S_wta_row, S_cycle_cnt, V_head.label, V_head.row);
                    S_fail_cnt++;
                end else begin
                    S_pass_cnt++;
                end
            end
        end
    end

endmodule

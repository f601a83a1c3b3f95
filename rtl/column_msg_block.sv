// Message unit: cost and message sum, minimum, clamp and distance transform.
module column_msg_block #(
    parameter int C_LANES = 16
) (
    input  logic        I_core_clk,
    input  logic        I_rst_n,
    input  logic        I_scan_en,

    input  logic        I_read_valid,
    input  logic        I_read_wta,
    input  logic [1:0]  I_read_target,
    input  logic [2:0]  I_read_row,
    input  logic        I_read_pass,

    input  logic [63:0] I_cost_word,
    input  logic [63:0] I_above_word,
    input  logic [63:0] I_below_word,
    input  logic [63:0] I_left_word,
    input  logic [63:0] I_right_word,

    input  logic [3:0]  I_slope,
    input  logic [3:0]  I_trunc,
    input  logic        I_param_new,           // slope and trunc took new values at the last edge

    output logic        O_msg_valid,
    output logic [1:0]  O_msg_target,
    output logic [2:0]  O_msg_row,
    output logic [63:0] O_msg_data,

    output logic        O_wta_valid,
    output logic [2:0]  O_wta_row,
    output logic [3:0]  O_wta_label
);

    localparam int C_LEVELS = 3;               // prefix distances 1, 2 and 4

    // One relaxation step, min(keep, value + step) with the sum saturated at 15. The sum
    // saturates exactly when value is above the tile constant 15 - step, and then keep wins, so
    // the 4-bit sum needs no carry out and the limit test runs beside the adder.
    function automatic logic [3:0] relax(input logic [3:0] V_keep, input logic [3:0] V_value,
                                         input logic [3:0] V_step, input logic [3:0] V_limit);
        logic [3:0] V_sum;
        V_sum = V_value + V_step;
        return ((V_value <= V_limit) && (V_sum < V_keep)) ? V_sum : V_keep;
    endfunction

    // The same step with the carry of a 5-bit sum in place of the limit test. It is slower by
    // the carry, and is used where a stage has the time, because it needs no limit register.
    function automatic logic [3:0] relax_carry(input logic [3:0] V_keep, input logic [3:0] V_value,
                                               input logic [3:0] V_step);
        logic [4:0] V_sum;
        V_sum = {1'b0, V_value} + {1'b0, V_step};
        return (!V_sum[4] && (V_sum[3:0] < V_keep)) ? V_sum[3:0] : V_keep;
    endfunction

    // Boundary extension of the 8-lane second pass and the minimum of both passes in one step,
    // min(first, second, value + step), with the three compares side by side.
    function automatic logic [3:0] relax_pair(input logic [3:0] V_first, input logic [3:0] V_second,
                                              input logic [3:0] V_value, input logic [3:0] V_step,
                                              input logic [3:0] V_limit);
        logic [3:0] V_sum;
        logic       V_sum_wins;
        V_sum      = V_value + V_step;
        V_sum_wins = (V_value <= V_limit) && (V_sum < V_first) && (V_sum < V_second);
        if (V_sum_wins) begin
            return V_sum;
        end
        return (V_second < V_first) ? V_second : V_first;
    endfunction

    // One-hot choice of the first minimum of four values, from six compares side by side.
    function automatic logic [3:0] first_minimum(input logic [3:0][6:0] V_value);
        logic [3:0][3:0] V_below;
        logic [3:0]      V_pick;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                V_below[i][j] = V_value[i] < V_value[j];
            end
        end
        for (int i = 0; i < 4; i++) begin
            V_pick[i] = 1'b1;
            for (int j = 0; j < 4; j++) begin
                if (j < i) begin
                    V_pick[i] = V_pick[i] & V_below[i][j];
                end
                if (j > i) begin
                    V_pick[i] = V_pick[i] & !V_below[j][i];
                end
            end
        end
        return V_pick;
    endfunction

    // STAGE CLOCKS
    // Stage s loads only when stage s-1 holds a read. Three gates serve the sum stage, the two
    // minimum stages and the three prefix stages, each opened by a flop that is high while any
    // of its stages loads. Registers of an empty stage keep stale values that no output takes,
    // because every output is qualified by the valid of its own stage.
    logic [6:1] S_stage_valid;
    logic [6:1] S_stage_wta;                   // a decision read is in the stage
    logic [6:1] S_stage_load;
    logic       S_minimum_open;
    logic       S_prefix_open;
    logic       S_sum_clk;
    logic       S_minimum_clk;
    logic       S_prefix_clk;

    assign S_stage_load = {S_stage_valid[5:1], I_read_valid};

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_minimum_open <= 1'b0;
            S_prefix_open  <= 1'b0;
        end else begin
            S_minimum_open <= I_read_valid || S_stage_valid[1];
            S_prefix_open  <= S_stage_valid[2] || S_stage_valid[3] || S_stage_valid[4];
        end
    end

    cell_clkgate U_sum_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (I_read_valid),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_sum_clk)
    );

    cell_clkgate U_minimum_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_minimum_open),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_minimum_clk)
    );

    cell_clkgate U_prefix_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_prefix_open),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_prefix_clk)
    );

    // TAG PIPELINE
    // Valid and decision tags run on the free clock so that an empty stage is marked as such.
    // Pass, target and row travel with the data of their stage.
    logic [5:0] A_stage_tag    [0:6];          // pass, target, row
    logic [6:1] S_stage_pass;
    logic [1:0] A_stage_target [1:6];
    logic [2:0] A_stage_row    [1:6];

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_stage_valid <= '0;
            S_stage_wta   <= '0;
        end else begin
            S_stage_valid <= {S_stage_valid[5:1], I_read_valid};
            S_stage_wta   <= {S_stage_wta[5:1], I_read_valid && I_read_wta};
        end
    end

    assign A_stage_tag[0] = {I_read_pass, I_read_target, I_read_row};

    for (genvar s = 1; s <= 6; s++) begin : G_stage_tag
        logic       S_tag_clk;
        logic [5:0] S_tag;

        if (s == 1) begin : G_sum
            assign S_tag_clk = S_sum_clk;
        end else if (s <= 3) begin : G_minimum
            assign S_tag_clk = S_minimum_clk;
        end else begin : G_prefix
            assign S_tag_clk = S_prefix_clk;
        end

        always_ff @(posedge S_tag_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                S_tag <= '0;
            end else if (S_stage_load[s]) begin
                S_tag <= A_stage_tag[s-1];
            end
        end

        assign A_stage_tag[s]    = S_tag;
        assign S_stage_pass[s]   = S_tag[5];
        assign A_stage_target[s] = S_tag[4:3];
        assign A_stage_row[s]    = S_tag[2:0];
    end

    // SLOPE STEPS
    // Entry j holds slope * 2^j saturated at 15 and its limit 15 - step, so no multiply sits in
    // the prefix levels. Forward and backward passes keep their own copies to halve the fanout.
    // The steps reload one cycle after the tile parameters. Limits reset to 15, the value for the
    // reset slope of 0.
    logic       S_param_clk;
    logic [3:0] A_fwd_step  [C_LEVELS];
    logic [3:0] A_fwd_limit [C_LEVELS];
    logic [3:0] A_bwd_step  [C_LEVELS];
    logic [3:0] A_bwd_limit [C_LEVELS];
    logic [3:0] A_span_step [C_LEVELS];

    cell_clkgate U_param_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (I_param_new),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_param_clk)
    );

    always_comb begin
        for (int j = 0; j < C_LEVELS; j++) begin
            A_span_step[j] = ((8'(I_slope) << j) > 8'd15) ? 4'd15 : 4'(I_slope << j);
        end
    end

    always_ff @(posedge S_param_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int j = 0; j < C_LEVELS; j++) begin
                A_fwd_step[j]  <= '0;
                A_fwd_limit[j] <= 4'd15;
                A_bwd_step[j]  <= '0;
                A_bwd_limit[j] <= 4'd15;
            end
        end else if (I_param_new) begin
            for (int j = 0; j < C_LEVELS; j++) begin
                A_fwd_step[j]  <= A_span_step[j];
                A_fwd_limit[j] <= 4'd15 - A_span_step[j];
                A_bwd_step[j]  <= A_span_step[j];
                A_bwd_limit[j] <= 4'd15 - A_span_step[j];
            end
        end
    end

    // STAGE 1: SUM
    // The phase sequencer masks the target's own message in the read select, so its word reads
    // as zero here. The five terms are added in one expression, so that synthesis builds a
    // single carry-save tree with one carry chain at its end.
    logic [6:0] A_sum [16];

    always_ff @(posedge S_sum_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int k = 0; k < 16; k++) begin
                A_sum[k] <= '0;
            end
        end else if (S_stage_load[1]) begin
            for (int k = 0; k < 16; k++) begin
                A_sum[k] <= 7'(I_cost_word[4*k +: 4]) + 7'(I_above_word[4*k +: 4]) + 7'(I_below_word[4*k +: 4])
                          + 7'(I_left_word[4*k +: 4]) + 7'(I_right_word[4*k +: 4]);
            end
        end
    end

    // STAGE 2: FIRST MINIMUM LEVEL
    // Each group of four labels gives its minimum, its index and the minimum plus trunc. Trunc
    // is added to every label beside the compares, so the add does not wait for the pick.
    logic [6:0]      A_sum_trunc        [16];
    logic [3:0]      A_group_pick       [4];
    logic [3:0][6:0] S_group_min_next;
    logic [3:0][6:0] S_group_trunc_next;
    logic [3:0][1:0] S_group_index_next;
    logic [6:0]      A_sum_held         [16];
    logic [3:0][6:0] S_group_min;
    logic [3:0][6:0] S_group_trunc;
    logic [3:0][1:0] S_group_index;

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            A_sum_trunc[k] = A_sum[k] + 7'(I_trunc);
        end
        for (int g = 0; g < 4; g++) begin
            A_group_pick[g]       = first_minimum({A_sum[4*g+3], A_sum[4*g+2], A_sum[4*g+1], A_sum[4*g]});
            S_group_min_next[g]   = '0;
            S_group_trunc_next[g] = '0;
            S_group_index_next[g] = '0;
            for (int i = 0; i < 4; i++) begin
                S_group_min_next[g]   = S_group_min_next[g] | (A_sum[4*g+i] & {7{A_group_pick[g][i]}});
                S_group_trunc_next[g] = S_group_trunc_next[g] | (A_sum_trunc[4*g+i] & {7{A_group_pick[g][i]}});
                S_group_index_next[g] = S_group_index_next[g] | (2'(i) & {2{A_group_pick[g][i]}});
            end
        end
    end

    always_ff @(posedge S_minimum_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int k = 0; k < 16; k++) begin
                A_sum_held[k] <= '0;
            end
            S_group_min   <= '0;
            S_group_trunc <= '0;
            S_group_index <= '0;
        end else if (S_stage_load[2]) begin
            for (int k = 0; k < 16; k++) begin
                A_sum_held[k] <= A_sum[k];
            end
            for (int g = 0; g < 4; g++) begin
                S_group_min[g]   <= S_group_min_next[g];
                S_group_trunc[g] <= S_group_trunc_next[g];
                S_group_index[g] <= S_group_index_next[g];
            end
        end
    end

    // STAGE 3: LAST MINIMUM LEVEL
    // Every label is compared with, and subtracted from, all four candidates for the minimum
    // while the last level picks one of them. The stage keeps the picked difference and whether
    // the label lies above the minimum plus trunc, and stage 4 applies the clamp. A clamped
    // value is at most trunc, so only the low four bits of each difference are needed.
    logic [3:0]      S_final_pick;
    logic [3:0]      S_label_next;
    logic [3:0]      A_above_trunc [16];
    logic [3:0][3:0] A_difference  [16];
    logic [3:0]      A_offset_next [16];
    logic [15:0]     S_clip_next;
    logic [3:0]      A_offset      [16];
    logic [15:0]     S_clip;                   // the label clamps to trunc
    logic [3:0]      S_label;

    always_comb begin
        S_final_pick = first_minimum(S_group_min);
        S_label_next = '0;
        for (int g = 0; g < 4; g++) begin
            S_label_next = S_label_next | ({2'(g), S_group_index[g]} & {4{S_final_pick[g]}});
        end
        for (int k = 0; k < 16; k++) begin
            A_offset_next[k] = '0;
            for (int g = 0; g < 4; g++) begin
                A_above_trunc[k][g] = A_sum_held[k] > S_group_trunc[g];
                A_difference[k][g]  = A_sum_held[k][3:0] - S_group_min[g][3:0];
                A_offset_next[k]    = A_offset_next[k] | (A_difference[k][g] & {4{S_final_pick[g]}});
            end
            S_clip_next[k] = |(A_above_trunc[k] & S_final_pick);
        end
    end

    always_ff @(posedge S_minimum_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int k = 0; k < 16; k++) begin
                A_offset[k] <= '0;
            end
            S_clip  <= '0;
            S_label <= '0;
        end else if (S_stage_load[3]) begin
            for (int k = 0; k < 16; k++) begin
                A_offset[k] <= A_offset_next[k];
            end
            S_clip  <= S_clip_next;
            S_label <= S_label_next;
        end
    end

    assign O_wta_valid = S_stage_wta[3];
    assign O_wta_row   = A_stage_row[3];
    assign O_wta_label = S_label;

    // STAGE 4: CLAMP AND PREFIX DISTANCE 1
    logic [3:0] A_clamp         [16];
    logic [3:0] A_fwd_start     [C_LANES];
    logic [3:0] A_bwd_start     [C_LANES];
    logic [3:0] A_fwd_near_next [C_LANES];
    logic [3:0] A_bwd_near_next [C_LANES];
    logic [3:0] A_fwd_near      [C_LANES];
    logic [3:0] A_bwd_near      [C_LANES];

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            A_clamp[k] = S_clip[k] ? I_trunc : A_offset[k];
        end
    end

    // With 8 lanes, pass 0 runs the forward pass over labels 0-7 and the backward pass over
    // labels 8-15; pass 1 runs the other two halves.
    if (C_LANES == 16) begin : G_start_full
        always_comb begin
            for (int l = 0; l < 16; l++) begin
                A_fwd_start[l] = A_clamp[l];
                A_bwd_start[l] = A_clamp[l];
            end
        end
    end else begin : G_start_half
        always_comb begin
            for (int l = 0; l < 8; l++) begin
                A_fwd_start[l] = S_stage_pass[3] ? A_clamp[l+8] : A_clamp[l];
                A_bwd_start[l] = S_stage_pass[3] ? A_clamp[l] : A_clamp[l+8];
            end
        end
    end

    always_comb begin
        for (int l = 0; l < C_LANES; l++) begin
            if (l >= 1) begin
                A_fwd_near_next[l] = relax(A_fwd_start[l], A_fwd_start[l-1], A_fwd_step[0], A_fwd_limit[0]);
            end else begin
                A_fwd_near_next[l] = A_fwd_start[l];
            end
            if (l + 1 < C_LANES) begin
                A_bwd_near_next[l] = relax(A_bwd_start[l], A_bwd_start[l+1], A_bwd_step[0], A_bwd_limit[0]);
            end else begin
                A_bwd_near_next[l] = A_bwd_start[l];
            end
        end
    end

    always_ff @(posedge S_prefix_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int l = 0; l < C_LANES; l++) begin
                A_fwd_near[l] <= '0;
                A_bwd_near[l] <= '0;
            end
        end else if (S_stage_load[4]) begin
            for (int l = 0; l < C_LANES; l++) begin
                A_fwd_near[l] <= A_fwd_near_next[l];
                A_bwd_near[l] <= A_bwd_near_next[l];
            end
        end
    end

    // STAGE 5: PREFIX DISTANCE 2
    logic [3:0] A_fwd_two [C_LANES];
    logic [3:0] A_bwd_two [C_LANES];

    always_ff @(posedge S_prefix_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int l = 0; l < C_LANES; l++) begin
                A_fwd_two[l] <= '0;
                A_bwd_two[l] <= '0;
            end
        end else if (S_stage_load[5]) begin
            for (int l = 0; l < C_LANES; l++) begin
                if (l >= 2) begin
                    A_fwd_two[l] <= relax(A_fwd_near[l], A_fwd_near[l-2], A_fwd_step[1], A_fwd_limit[1]);
                end else begin
                    A_fwd_two[l] <= A_fwd_near[l];
                end
                if (l + 2 < C_LANES) begin
                    A_bwd_two[l] <= relax(A_bwd_near[l], A_bwd_near[l+2], A_bwd_step[1], A_bwd_limit[1]);
                end else begin
                    A_bwd_two[l] <= A_bwd_near[l];
                end
            end
        end
    end

    // STAGE 6: PREFIX DISTANCE 4
    logic [3:0] A_fwd_mid_next [C_LANES];
    logic [3:0] A_bwd_mid_next [C_LANES];

    always_comb begin
        for (int l = 0; l < C_LANES; l++) begin
            if (l >= 4) begin
                A_fwd_mid_next[l] = relax(A_fwd_two[l], A_fwd_two[l-4], A_fwd_step[2], A_fwd_limit[2]);
            end else begin
                A_fwd_mid_next[l] = A_fwd_two[l];
            end
            if (l + 4 < C_LANES) begin
                A_bwd_mid_next[l] = relax(A_bwd_two[l], A_bwd_two[l+4], A_bwd_step[2], A_bwd_limit[2]);
            end else begin
                A_bwd_mid_next[l] = A_bwd_two[l];
            end
        end
    end

    // STAGE 7: LAST PREFIX LEVEL
    assign O_msg_valid  = S_stage_valid[6] && !S_stage_wta[6] && (C_LANES == 16 || S_stage_pass[6]);
    assign O_msg_target = A_stage_target[6];
    assign O_msg_row    = A_stage_row[6];

    if (C_LANES == 16) begin : G_finish_full
        // Labels 8-15 take the forward term from eight labels down, labels 0-7 the backward term
        // from eight labels up; the other pass already covers its whole range there. Stage 6
        // keeps the minimum of both passes of every label and the eight far terms, so stage 7 is
        // one relaxation step. Each group of four labels has its own copy of the step.
        logic       S_far_over;
        logic [3:0] S_far_step;
        logic [3:0] A_group_step [4];
        logic [3:0] A_pass_min   [16];
        logic [3:0] A_fwd_low    [8];          // forward values of labels 0-7
        logic [3:0] A_bwd_high   [8];          // backward values of labels 8-15

        assign S_far_over = (8'(I_slope) << 3) > 8'd15;
        assign S_far_step = S_far_over ? 4'd15 : 4'(I_slope << 3);

        always_ff @(posedge S_param_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                for (int g = 0; g < 4; g++) begin
                    A_group_step[g] <= '0;
                end
            end else if (I_param_new) begin
                for (int g = 0; g < 4; g++) begin
                    A_group_step[g] <= S_far_step;
                end
            end
        end

        always_ff @(posedge S_prefix_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                for (int l = 0; l < 16; l++) begin
                    A_pass_min[l] <= '0;
                end
                for (int l = 0; l < 8; l++) begin
                    A_fwd_low[l]  <= '0;
                    A_bwd_high[l] <= '0;
                end
            end else if (S_stage_load[6]) begin
                for (int l = 0; l < 16; l++) begin
                    A_pass_min[l] <= (A_bwd_mid_next[l] < A_fwd_mid_next[l]) ? A_bwd_mid_next[l] : A_fwd_mid_next[l];
                end
                for (int l = 0; l < 8; l++) begin
                    A_fwd_low[l]  <= A_fwd_mid_next[l];
                    A_bwd_high[l] <= A_bwd_mid_next[l+8];
                end
            end
        end

        always_comb begin
            for (int l = 0; l < 8; l++) begin
                O_msg_data[4*l +: 4]    = relax_carry(A_pass_min[l], A_bwd_high[l], A_group_step[l/4]);
                O_msg_data[4*l+32 +: 4] = relax_carry(A_pass_min[l+8], A_fwd_low[l], A_group_step[2+l/4]);
            end
        end
    end else begin : G_finish_half
        // Pass 0 leaves the finished forward values of labels 0-7 and backward values of labels
        // 8-15 in the hold registers; pass 1 extends its own halves across the boundary with them.
        logic       S_hold_clk;
        logic [3:0] A_carry_step  [1:8];
        logic [3:0] A_carry_limit [1:8];
        logic [3:0] A_fwd_hold    [8];
        logic [3:0] A_bwd_hold    [8];
        logic [3:0] A_fwd_mid     [8];
        logic [3:0] A_bwd_mid     [8];

        always_ff @(posedge S_prefix_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                for (int l = 0; l < 8; l++) begin
                    A_fwd_mid[l] <= '0;
                    A_bwd_mid[l] <= '0;
                end
            end else if (S_stage_load[6]) begin
                for (int l = 0; l < 8; l++) begin
                    A_fwd_mid[l] <= A_fwd_mid_next[l];
                    A_bwd_mid[l] <= A_bwd_mid_next[l];
                end
            end
        end

        always_ff @(posedge S_param_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                for (int d = 1; d <= 8; d++) begin
                    A_carry_step[d]  <= '0;
                    A_carry_limit[d] <= 4'd15;
                end
            end else if (I_param_new) begin
                for (int d = 1; d <= 8; d++) begin
                    A_carry_step[d]  <= (8'(I_slope) * 8'(d) > 8'd15) ? 4'd15 : 4'(I_slope * 4'(d));
                    A_carry_limit[d] <= (8'(I_slope) * 8'(d) > 8'd15) ? 4'd0 : 4'd15 - 4'(I_slope * 4'(d));
                end
            end
        end

        // The two passes of a message are read back to back, so the hold registers need to load
        // only while stage 6 holds a read.
        cell_clkgate U_hold_cell_clkgate (
            .I_clk         (I_core_clk),
            .I_enable      (S_stage_valid[6]),
            .I_test_enable (I_scan_en),
            .O_gated_clk   (S_hold_clk)
        );

        always_ff @(posedge S_hold_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                for (int l = 0; l < 8; l++) begin
                    A_fwd_hold[l] <= '0;
                    A_bwd_hold[l] <= '0;
                end
            end else if (S_stage_valid[6]) begin
                for (int l = 0; l < 8; l++) begin
                    A_fwd_hold[l] <= A_fwd_mid[l];
                    A_bwd_hold[l] <= A_bwd_mid[l];
                end
            end
        end

        always_comb begin
            for (int l = 0; l < 8; l++) begin
                O_msg_data[4*l +: 4]    = relax_pair(A_fwd_hold[l], A_bwd_mid[l], A_bwd_hold[0], A_carry_step[8-l], A_carry_limit[8-l]);
                O_msg_data[4*l+32 +: 4] = relax_pair(A_bwd_hold[l], A_fwd_mid[l], A_fwd_hold[7], A_carry_step[l+1], A_carry_limit[l+1]);
            end
        end
    end

endmodule

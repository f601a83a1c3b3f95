// Message unit: cost and message sum, minimum, clamp and distance transform.
module column_msg_block #(
    parameter int C_LANES = 16
) (
    input  logic        I_core_clk,
    input  logic        I_msg_clk,             // gated while the column is idle
    input  logic        I_rst_n,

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

    output logic        O_msg_valid,
    output logic [1:0]  O_msg_target,
    output logic [2:0]  O_msg_row,
    output logic [63:0] O_msg_data,

    output logic        O_wta_valid,
    output logic [2:0]  O_wta_row,
    output logic [3:0]  O_wta_label
);

    localparam logic [1:0] C_target_up    = 2'd0;
    localparam logic [1:0] C_target_down  = 2'd1;
    localparam logic [1:0] C_target_left  = 2'd2;
    localparam logic [1:0] C_target_right = 2'd3;

    localparam int C_LEVELS = (C_LANES == 16) ? 4 : 3;

    // One relaxation step, min(keep, value + step) with the sum saturated at 15. The sum uses
    // written-out lookahead carries because a ripple of library full adders is too slow at ss.
    function automatic logic [3:0] relax(input logic [3:0] V_keep, input logic [3:0] V_value, input logic [3:0] V_step);
        logic [3:0] V_generate;
        logic [3:0] V_propagate;
        logic [4:0] V_carry;
        logic [3:0] V_sum;
        logic [3:1] V_equal;
        logic       V_less;
        V_generate  = V_value & V_step;
        V_propagate = V_value ^ V_step;
        V_carry[0]  = 1'b0;
        V_carry[1]  = V_generate[0];
        V_carry[2]  = V_generate[1] | (V_propagate[1] & V_generate[0]);
        V_carry[3]  = V_generate[2] | (V_propagate[2] & V_generate[1]) | (V_propagate[2] & V_propagate[1] & V_generate[0]);
        V_carry[4]  = V_generate[3] | (V_propagate[3] & V_carry[3]);
        V_sum       = V_propagate ^ V_carry[3:0];
        V_equal     = ~(V_sum[3:1] ^ V_keep[3:1]);
        V_less      = (~V_sum[3] & V_keep[3])
                    | (V_equal[3] & ~V_sum[2] & V_keep[2])
                    | (V_equal[3] & V_equal[2] & ~V_sum[1] & V_keep[1])
                    | (V_equal[3] & V_equal[2] & V_equal[1] & ~V_sum[0] & V_keep[0]);
        return (V_less && !V_carry[4]) ? V_sum : V_keep;
    endfunction

    function automatic logic [3:0] minimum(input logic [3:0] V_first, input logic [3:0] V_second);
        return (V_second < V_first) ? V_second : V_first;
    endfunction

    // TAG PIPELINE
    // Tags run on the free clock so that no stale valid survives an idle gap of the data clock.
    logic [5:1] S_stage_valid;
    logic [5:1] S_stage_wta;
    logic [5:1] S_stage_pass;
    logic [1:0] A_stage_target [1:5];
    logic [2:0] A_stage_row    [1:5];

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_stage_valid <= '0;
            S_stage_wta   <= '0;
            S_stage_pass  <= '0;
            for (int s = 1; s <= 5; s++) begin
                A_stage_target[s] <= '0;
                A_stage_row[s]    <= '0;
            end
        end else begin
            S_stage_valid     <= {S_stage_valid[4:1], I_read_valid};
            S_stage_wta       <= {S_stage_wta[4:1], I_read_wta};
            S_stage_pass      <= {S_stage_pass[4:1], I_read_pass};
            A_stage_target[1] <= I_read_target;
            A_stage_row[1]    <= I_read_row;
            for (int s = 2; s <= 5; s++) begin
                A_stage_target[s] <= A_stage_target[s-1];
                A_stage_row[s]    <= A_stage_row[s-1];
            end
        end
    end

    // SLOPE STEPS
    // Entry j holds slope * 2^j saturated at 15, so no multiply sits in the prefix levels.
    logic [3:0] A_span_step [C_LEVELS];

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int j = 0; j < C_LEVELS; j++) begin
                A_span_step[j] <= '0;
            end
        end else begin
            for (int j = 0; j < C_LEVELS; j++) begin
                A_span_step[j] <= ((8'(I_slope) << j) > 8'd15) ? 4'd15 : 4'(I_slope << j);
            end
        end
    end

    // STAGE 1: MASK AND COST PLUS RIGHT
    logic       S_mask_above;
    logic       S_mask_below;
    logic       S_mask_left;
    logic       S_mask_right;
    logic [4:0] A_cost_term  [16];
    logic [3:0] A_above_term [16];
    logic [3:0] A_below_term [16];
    logic [3:0] A_left_term  [16];

    assign S_mask_above = !I_read_wta && (I_read_target == C_target_up);
    assign S_mask_below = !I_read_wta && (I_read_target == C_target_down);
    assign S_mask_left  = !I_read_wta && (I_read_target == C_target_left);
    assign S_mask_right = !I_read_wta && (I_read_target == C_target_right);

    always_ff @(posedge I_msg_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int k = 0; k < 16; k++) begin
                A_cost_term[k]  <= '0;
                A_above_term[k] <= '0;
                A_below_term[k] <= '0;
                A_left_term[k]  <= '0;
            end
        end else begin
            for (int k = 0; k < 16; k++) begin
                A_cost_term[k]  <= {1'b0, I_cost_word[4*k +: 4]} + {1'b0, I_right_word[4*k +: 4] & {4{!S_mask_right}}};
                A_above_term[k] <= I_above_word[4*k +: 4] & {4{!S_mask_above}};
                A_below_term[k] <= I_below_word[4*k +: 4] & {4{!S_mask_below}};
                A_left_term[k]  <= I_left_word[4*k +: 4] & {4{!S_mask_left}};
            end
        end
    end

    // STAGE 2: SUM AND FIRST MINIMUM LEVEL
    logic [6:0] A_sum_next      [16];
    logic [6:0] A_pair_min_next [8];
    logic [7:0] S_pair_pick;
    logic [6:0] A_sum           [16];
    logic [6:0] A_pair_min      [8];
    logic [7:0] S_pair_index;

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            A_sum_next[k] = (7'(A_cost_term[k]) + 7'(A_above_term[k])) + (7'(A_below_term[k]) + 7'(A_left_term[k]));
        end
        for (int i = 0; i < 8; i++) begin
            S_pair_pick[i]     = A_sum_next[2*i+1] < A_sum_next[2*i];
            A_pair_min_next[i] = S_pair_pick[i] ? A_sum_next[2*i+1] : A_sum_next[2*i];
        end
    end

    always_ff @(posedge I_msg_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int k = 0; k < 16; k++) begin
                A_sum[k] <= '0;
            end
            for (int i = 0; i < 8; i++) begin
                A_pair_min[i] <= '0;
            end
            S_pair_index <= '0;
        end else begin
            for (int k = 0; k < 16; k++) begin
                A_sum[k] <= A_sum_next[k];
            end
            for (int i = 0; i < 8; i++) begin
                A_pair_min[i] <= A_pair_min_next[i];
            end
            S_pair_index <= S_pair_pick;
        end
    end

    // STAGE 3: MINIMUM LEVELS 2 AND 3
    logic [6:0] A_quad_min       [4];
    logic [1:0] A_quad_index     [4];
    logic [6:0] A_half_min_next  [2];
    logic [2:0] A_half_index_next[2];
    logic [6:0] A_sum_held       [16];
    logic [6:0] A_half_min       [2];
    logic [2:0] A_half_index     [2];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            if (A_pair_min[2*i+1] < A_pair_min[2*i]) begin
                A_quad_min[i]   = A_pair_min[2*i+1];
                A_quad_index[i] = {1'b1, S_pair_index[2*i+1]};
            end else begin
                A_quad_min[i]   = A_pair_min[2*i];
                A_quad_index[i] = {1'b0, S_pair_index[2*i]};
            end
        end
        for (int i = 0; i < 2; i++) begin
            if (A_quad_min[2*i+1] < A_quad_min[2*i]) begin
                A_half_min_next[i]   = A_quad_min[2*i+1];
                A_half_index_next[i] = {1'b1, A_quad_index[2*i+1]};
            end else begin
                A_half_min_next[i]   = A_quad_min[2*i];
                A_half_index_next[i] = {1'b0, A_quad_index[2*i]};
            end
        end
    end

    always_ff @(posedge I_msg_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int k = 0; k < 16; k++) begin
                A_sum_held[k] <= '0;
            end
            for (int i = 0; i < 2; i++) begin
                A_half_min[i]   <= '0;
                A_half_index[i] <= '0;
            end
        end else begin
            for (int k = 0; k < 16; k++) begin
                A_sum_held[k] <= A_sum[k];
            end
            for (int i = 0; i < 2; i++) begin
                A_half_min[i]   <= A_half_min_next[i];
                A_half_index[i] <= A_half_index_next[i];
            end
        end
    end

    // STAGE 4: LAST MINIMUM LEVEL, CLAMP AND PREFIX DISTANCE 1
    logic       S_last_pick;
    logic [6:0] S_sum_min;
    logic [6:0] A_offset    [16];
    logic [3:0] A_clamp     [16];
    logic [3:0] A_fwd_start [C_LANES];
    logic [3:0] A_bwd_start [C_LANES];
    logic [3:0] A_fwd_near_next [C_LANES];
    logic [3:0] A_bwd_near_next [C_LANES];
    logic [3:0] A_fwd_near  [C_LANES];
    logic [3:0] A_bwd_near  [C_LANES];

    assign S_last_pick = A_half_min[1] < A_half_min[0];
    assign S_sum_min   = S_last_pick ? A_half_min[1] : A_half_min[0];
    assign O_wta_label = S_last_pick ? {1'b1, A_half_index[1]} : {1'b0, A_half_index[0]};
    assign O_wta_valid = S_stage_valid[3] && S_stage_wta[3];
    assign O_wta_row   = A_stage_row[3];

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            A_offset[k] = A_sum_held[k] - S_sum_min;
            A_clamp[k]  = (A_offset[k] > 7'(I_trunc)) ? I_trunc : A_offset[k][3:0];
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
                A_fwd_near_next[l] = relax(A_fwd_start[l], A_fwd_start[l-1], A_span_step[0]);
            end else begin
                A_fwd_near_next[l] = A_fwd_start[l];
            end
            if (l + 1 < C_LANES) begin
                A_bwd_near_next[l] = relax(A_bwd_start[l], A_bwd_start[l+1], A_span_step[0]);
            end else begin
                A_bwd_near_next[l] = A_bwd_start[l];
            end
        end
    end

    always_ff @(posedge I_msg_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int l = 0; l < C_LANES; l++) begin
                A_fwd_near[l] <= '0;
                A_bwd_near[l] <= '0;
            end
        end else begin
            for (int l = 0; l < C_LANES; l++) begin
                A_fwd_near[l] <= A_fwd_near_next[l];
                A_bwd_near[l] <= A_bwd_near_next[l];
            end
        end
    end

    // STAGE 5: PREFIX DISTANCES 2 AND 4
    logic [3:0] A_fwd_two  [C_LANES];
    logic [3:0] A_bwd_two  [C_LANES];
    logic [3:0] A_fwd_mid_next [C_LANES];
    logic [3:0] A_bwd_mid_next [C_LANES];
    logic [3:0] A_fwd_mid  [C_LANES];
    logic [3:0] A_bwd_mid  [C_LANES];

    always_comb begin
        for (int l = 0; l < C_LANES; l++) begin
            if (l >= 2) begin
                A_fwd_two[l] = relax(A_fwd_near[l], A_fwd_near[l-2], A_span_step[1]);
            end else begin
                A_fwd_two[l] = A_fwd_near[l];
            end
            if (l + 2 < C_LANES) begin
                A_bwd_two[l] = relax(A_bwd_near[l], A_bwd_near[l+2], A_span_step[1]);
            end else begin
                A_bwd_two[l] = A_bwd_near[l];
            end
        end
        for (int l = 0; l < C_LANES; l++) begin
            if (l >= 4) begin
                A_fwd_mid_next[l] = relax(A_fwd_two[l], A_fwd_two[l-4], A_span_step[2]);
            end else begin
                A_fwd_mid_next[l] = A_fwd_two[l];
            end
            if (l + 4 < C_LANES) begin
                A_bwd_mid_next[l] = relax(A_bwd_two[l], A_bwd_two[l+4], A_span_step[2]);
            end else begin
                A_bwd_mid_next[l] = A_bwd_two[l];
            end
        end
    end

    always_ff @(posedge I_msg_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            for (int l = 0; l < C_LANES; l++) begin
                A_fwd_mid[l] <= '0;
                A_bwd_mid[l] <= '0;
            end
        end else begin
            for (int l = 0; l < C_LANES; l++) begin
                A_fwd_mid[l] <= A_fwd_mid_next[l];
                A_bwd_mid[l] <= A_bwd_mid_next[l];
            end
        end
    end

    // STAGE 6: LAST PREFIX LEVEL AND BOTH PASSES
    assign O_msg_valid  = S_stage_valid[5] && !S_stage_wta[5] && (C_LANES == 16 || S_stage_pass[5]);
    assign O_msg_target = A_stage_target[5];
    assign O_msg_row    = A_stage_row[5];

    if (C_LANES == 16) begin : G_finish_full
        logic [3:0] A_fwd_far [16];
        logic [3:0] A_bwd_far [16];

        always_comb begin
            for (int l = 0; l < 16; l++) begin
                if (l >= 8) begin
                    A_fwd_far[l] = relax(A_fwd_mid[l], A_fwd_mid[l-8], A_span_step[3]);
                end else begin
                    A_fwd_far[l] = A_fwd_mid[l];
                end
                if (l + 8 < 16) begin
                    A_bwd_far[l] = relax(A_bwd_mid[l], A_bwd_mid[l+8], A_span_step[3]);
                end else begin
                    A_bwd_far[l] = A_bwd_mid[l];
                end
                O_msg_data[4*l +: 4] = minimum(A_fwd_far[l], A_bwd_far[l]);
            end
        end
    end else begin : G_finish_half
        // Pass 0 leaves the finished forward values of labels 0-7 and backward values of labels
        // 8-15 in the hold registers; pass 1 extends its own halves across the boundary with them.
        logic [3:0] A_carry_step [1:8];
        logic [3:0] A_fwd_hold   [8];
        logic [3:0] A_bwd_hold   [8];
        logic [3:0] A_fwd_upper  [8];
        logic [3:0] A_bwd_lower  [8];

        always_ff @(posedge I_core_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                for (int d = 1; d <= 8; d++) begin
                    A_carry_step[d] <= '0;
                end
            end else begin
                for (int d = 1; d <= 8; d++) begin
                    A_carry_step[d] <= (8'(I_slope) * 8'(d) > 8'd15) ? 4'd15 : 4'(I_slope * 4'(d));
                end
            end
        end

        always_ff @(posedge I_msg_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                for (int l = 0; l < 8; l++) begin
                    A_fwd_hold[l] <= '0;
                    A_bwd_hold[l] <= '0;
                end
            end else begin
                for (int l = 0; l < 8; l++) begin
                    A_fwd_hold[l] <= A_fwd_mid[l];
                    A_bwd_hold[l] <= A_bwd_mid[l];
                end
            end
        end

        always_comb begin
            for (int l = 0; l < 8; l++) begin
                A_fwd_upper[l]         = relax(A_fwd_mid[l], A_fwd_hold[7], A_carry_step[l+1]);
                A_bwd_lower[l]         = relax(A_bwd_mid[l], A_bwd_hold[0], A_carry_step[8-l]);
                O_msg_data[4*l +: 4]   = minimum(A_fwd_hold[l], A_bwd_lower[l]);
                O_msg_data[4*l+32 +: 4] = minimum(A_fwd_upper[l], A_bwd_hold[l]);
            end
        end
    end

endmodule

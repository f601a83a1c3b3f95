// Data cost of one column and row for all 16 labels, in two pipeline stages.
module census_cost_block (
    input  logic            I_core_clk,
    input  logic            I_rst_n,
    input  logic            I_scan_en,

    input  logic            I_word_due,         // I_valid may rise next cycle

    input  logic            I_hold,
    input  logic            I_valid,
    input  logic [1:0]      I_col,
    input  logic [2:0]      I_row,
    input  logic [7:0]      I_left_census,
    input  logic [15:0][7:0] I_right_census,    // lane d holds the right census at x - d
    input  logic [15:0]     I_lane_outside,     // x - d < 0
    input  logic [15:0][3:0] I_scale,           // one copy per lane
    input  logic [3:0]      I_cap,

    output logic            O_valid,
    output logic [1:0]      O_col,
    output logic [2:0]      O_row,
    output logic [63:0]     O_data
);

    localparam logic [3:0] C_OUTSIDE_DISTANCE = 4'd8;

    // HAMMING STAGE
    logic             S_ham_valid;
    logic [1:0]       S_ham_col;
    logic [2:0]       S_ham_row;
    logic [15:0][3:0] A_ham;
    logic [15:0][3:0] A_ham_next;

    // COST STAGE
    logic [15:0][6:0] A_product;
    logic [15:0][3:0] A_cost;

    // CLOCK GATE
    logic             S_stage_open;
    logic             S_stage_clk;

    function automatic logic [3:0] bit_count(input logic [7:0] value);
        bit_count = 4'd0;
        for (int index = 0; index < 8; index++) begin
            bit_count = bit_count + {3'd0, value[index]};
        end
    endfunction

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            if (I_lane_outside[lane]) begin
                A_ham_next[lane] = C_OUTSIDE_DISTANCE;
            end else begin
                A_ham_next[lane] = bit_count(I_left_census ^ I_right_census[lane]);
            end
        end
    end

    // STAGE CLOCK
    // The stage registers hold while their valid is low, and the gate opens
    // for a word due next cycle or one still in the stages.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_stage_open <= 1'b0;
        end else begin
            S_stage_open <= I_word_due || S_ham_valid;
        end
    end

    cell_clkgate U_stage_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_stage_open),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_stage_clk)
    );

    // HAMMING STAGE
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_ham_valid <= 1'b0;
        end else if (!I_hold) begin
            S_ham_valid <= I_valid;
        end
    end

    always_ff @(posedge S_stage_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_ham_col <= 2'd0;
            S_ham_row <= 3'd0;
            A_ham     <= '0;
        end else if (!I_hold && I_valid) begin
            S_ham_col <= I_col;
            S_ham_row <= I_row;
            A_ham     <= A_ham_next;
        end
    end

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            A_product[lane] = {3'd0, A_ham[lane]} * {3'd0, I_scale[lane]};
            if (A_product[lane] > {3'd0, I_cap}) begin
                A_cost[lane] = I_cap;
            end else begin
                A_cost[lane] = A_product[lane][3:0];
            end
        end
    end

    // COST STAGE
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_valid <= 1'b0;
        end else if (!I_hold) begin
            O_valid <= S_ham_valid;
        end
    end

    always_ff @(posedge S_stage_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_col  <= 2'd0;
            O_row  <= 3'd0;
            O_data <= 64'd0;
        end else if (!I_hold && S_ham_valid) begin
            O_col  <= S_ham_col;
            O_row  <= S_ham_row;
            O_data <= A_cost;
        end
    end

endmodule

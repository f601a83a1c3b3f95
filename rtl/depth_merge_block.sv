// Merge station on the shared depth bus beside one column.
module depth_merge_block #(
    parameter logic [1:0] C_INDEX = 2'd0
) (
    input  logic        I_core_clk,
    input  logic        I_rst_n,
    input  logic        I_beat_clk,             // core clock gated by the chain's valids

    input  logic        I_own_valid,
    input  logic [31:0] I_own_data,

    input  logic        I_up_valid,
    input  logic [1:0]  I_up_index,
    input  logic [31:0] I_up_data,

    output logic        O_valid,
    output logic [1:0]  O_index,
    output logic [31:0] O_data
);

    // All four columns send their beat in the same cycle, so every station
    // loads at once and the chain then shifts the beats out one a cycle.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_valid <= 1'b0;
        end else begin
            O_valid <= I_own_valid || I_up_valid;
        end
    end

    always_ff @(posedge I_beat_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_index <= 2'd0;
            O_data  <= 32'd0;
        end else if (I_own_valid) begin
            O_index <= C_INDEX;
            O_data  <= I_own_data;
        end else if (I_up_valid) begin
            O_index <= I_up_index;
            O_data  <= I_up_data;
        end
    end

    // A beat from upstream would be overwritten
    assert property (@(posedge I_core_clk) disable iff (!I_rst_n) !(I_own_valid && I_up_valid));

endmodule

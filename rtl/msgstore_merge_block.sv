// Merge station on the shared bottom-row message bus beside one column.
module msgstore_merge_block #(
    parameter logic [1:0] C_INDEX = 2'd0
) (
    input  logic        I_core_clk,
    input  logic        I_rst_n,

    input  logic        I_own_valid,
    input  logic [63:0] I_own_msg,

    input  logic        I_up_valid,
    input  logic [1:0]  I_up_index,
    input  logic [63:0] I_up_msg,

    output logic        O_valid,
    output logic [1:0]  O_index,
    output logic [63:0] O_msg
);

    // The columns run in lockstep, so all four load their station in the
    // same cycle and the chain then shifts the words out one a cycle.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_valid <= 1'b0;
            O_index <= 2'd0;
            O_msg   <= 64'd0;
        end else if (I_own_valid) begin
            O_valid <= 1'b1;
            O_index <= C_INDEX;
            O_msg   <= I_own_msg;
        end else begin
            O_valid <= I_up_valid;
            O_index <= I_up_index;
            O_msg   <= I_up_msg;
        end
    end

    // A word from upstream would be overwritten
    assert property (@(posedge I_core_clk) disable iff (!I_rst_n) !(I_own_valid && I_up_valid));

endmodule

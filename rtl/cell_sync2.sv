// Two-flop synchronizer for a single-bit level.
module cell_sync2 #(
    parameter logic C_RESET_VALUE = 1'b0
) (
    input  logic I_clk,
    input  logic I_rst_n,
    input  logic I_data,
    output logic O_data
);

    logic S_data_1buf;
    logic S_data_2buf;

    always_ff @(posedge I_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_data_1buf <= C_RESET_VALUE;
            S_data_2buf <= C_RESET_VALUE;
        end else begin
            S_data_1buf <= I_data;
            S_data_2buf <= S_data_1buf;
        end
    end

    assign O_data = S_data_2buf;

endmodule

// Reset synchronizer: asynchronous assertion, release after two clock edges.
module cell_rstsync (
    input  logic I_clk,
    input  logic I_rst_n,
    input  logic I_scan_mode,
    output logic O_rst_n
);

    logic S_rst_1buf;
    logic S_rst_2buf;

    always_ff @(posedge I_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_rst_1buf <= 1'b0;
            S_rst_2buf <= 1'b0;
        end else begin
            S_rst_1buf <= 1'b1;
            S_rst_2buf <= S_rst_1buf;
        end
    end

    // test mode hands the port's reset straight to the flops
    assign O_rst_n = I_scan_mode ? I_rst_n : S_rst_2buf;

endmodule

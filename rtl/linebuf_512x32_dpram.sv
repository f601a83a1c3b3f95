// Line-buffer SRAM with launch and capture registers at its port 0.
module linebuf_512x32_dpram (
    input  logic        I_core_clk,
    input  logic        I_rst_n,
    input  logic        I_scan_en,

    input  logic        I_select,
    input  logic        I_write,
    input  logic [3:0]  I_mask,
    input  logic [8:0]  I_addr,
    input  logic [31:0] I_data,
    output logic [31:0] O_data
);

    // LAUNCH REGISTERS
    logic        S_csb;
    logic        S_web;
    logic [3:0]  S_wmask;
    logic [8:0]  S_addr;
    logic [31:0] S_din;

    // CAPTURE REGISTER
    logic        S_read_sampled;                // macro took a read at the last edge
    logic [31:0] S_dout;
    logic [31:0] S_macro_dout;

    // MACRO CLOCK
    logic        S_macro_clk;

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_csb   <= 1'b1;
            S_web   <= 1'b1;
            S_wmask <= 4'd0;
            S_addr  <= 9'd0;
            S_din   <= 32'd0;
        end else begin
            S_csb <= !I_select;
            S_web <= !I_write;
            if (I_select) begin
                S_wmask <= I_mask;
                S_addr  <= I_addr;
                S_din   <= I_data;
            end
        end
    end

    // The macro samples its pins at the edge after the launch and drives
    // dout0 after the following falling edge, so the capture is one cycle on.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_read_sampled <= 1'b0;
            S_dout         <= 32'd0;
        end else begin
            S_read_sampled <= !S_csb && S_web;
            if (S_read_sampled) begin
                S_dout <= S_macro_dout;
            end
        end
    end

    assign O_data = S_dout;

    // The macro draws its clock energy on every edge whatever csb0 is, so its
    // clock passes only in the cycles that the launch registers hold an access.
    cell_clkgate U_macro_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (!S_csb),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_macro_clk)
    );

    // Port 1 is unused. Its chip select is held high and its clock low, so
    // its word lines never fire and its pins stay off the clock tree.
    sky130_sram_2kbyte_1rw1r_32x512_8 M_buffer_sram (
        .clk0   (S_macro_clk),
        .csb0   (S_csb),
        .web0   (S_web),
        .wmask0 (S_wmask),
        .addr0  (S_addr),
        .din0   (S_din),
        .dout0  (S_macro_dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

endmodule

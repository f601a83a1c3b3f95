// Message-store SRAM with launch and capture registers at its port 0.
module msgstore_512x32_dpram (
    input  logic        I_core_clk,
    input  logic        I_rst_n,

    input  logic        I_select,
    input  logic        I_write,
    input  logic [8:0]  I_addr,
    input  logic [31:0] I_data,
    output logic [31:0] O_data
);

    // LAUNCH REGISTERS
    logic        S_csb;
    logic        S_web;
    logic [8:0]  S_addr;
    logic [31:0] S_din;

    // CAPTURE REGISTER
    logic        S_read_sampled;
    logic [31:0] S_dout;
    logic [31:0] S_macro_dout;

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_csb  <= 1'b1;
            S_web  <= 1'b1;
            S_addr <= 9'd0;
            S_din  <= 32'd0;
        end else begin
            S_csb <= !I_select;
            S_web <= !I_write;
            if (I_select) begin
                S_addr <= I_addr;
                S_din  <= I_data;
            end
        end
    end

    // Read data leaves the macro after the falling edge of the cycle in which
    // it took the address, so it is captured at the rising edge after that.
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

    // Whole words only, so the mask is tied high. Port 1 is unused: its chip
    // select is held high and its clock pin runs on the core clock, because a
    // tied clock pin is an unclocked register pin for timing.
    sky130_sram_2kbyte_1rw1r_32x512_8 M_store_sram (
        .clk0   (I_core_clk),
        .csb0   (S_csb),
        .web0   (S_web),
        .wmask0 (4'b1111),
        .addr0  (S_addr),
        .din0   (S_din),
        .dout0  (S_macro_dout),
        .clk1   (I_core_clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

endmodule

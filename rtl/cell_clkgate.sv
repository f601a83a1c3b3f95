// Integrated clock gate of the library, opened by the enable or the scan enable.
module cell_clkgate (
    input  logic I_clk,
    input  logic I_enable,
    input  logic I_test_enable,
    output logic O_gated_clk
);

    sky130_fd_sc_hd__sdlclkp_1 M_icg_sdlclkp (
        .CLK  (I_clk),
        .GATE (I_enable),
        .SCE  (I_test_enable),
        .GCLK (O_gated_clk)
    );

endmodule

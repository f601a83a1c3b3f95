// Proof models of the clock gate cell and the SRAM macro, whose read data is left free.
module sky130_fd_sc_hd__sdlclkp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    (* anyseq *) logic [31:0] read_data0;
    (* anyseq *) logic [31:0] read_data1;

    assign dout0 = read_data0;
    assign dout1 = read_data1;

endmodule

// Behavioural model of the 512 x 32 two-port SRAM macro for simulation.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,

    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] mem [0:511];

    // INPUT REGISTERS
    reg        csb0_q;
    reg        web0_q;
    reg [3:0]  wmask0_q;
    reg [8:0]  addr0_q;
    reg [31:0] din0_q;
    reg        csb1_q;
    reg [8:0]  addr1_q;

    integer byte_index;

    initial begin
        csb0_q = 1'b1;
        csb1_q = 1'b1;
    end

    always @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
    end

    always @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
    end

    // PORT 0 ACCESS
    // Read data is undefined during a write.
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                if (wmask0_q[byte_index]) begin
                    mem[addr0_q][8 * byte_index +: 8] <= din0_q[8 * byte_index +: 8];
                end
            end
            dout0 <= 32'bx;
        end else if (!csb0_q) begin
            dout0 <= mem[addr0_q];
        end
    end

    // PORT 1 ACCESS
    always @(negedge clk1) begin
        if (!csb1_q) begin
            dout1 <= mem[addr1_q];
        end
    end

endmodule

package sram_port1_package;
    int monitors;
    int failures;
    longint cycles;
endpackage

// Bound to every SRAM macro: port 1 must stay deselected and unclocked.
module sram_port1_monitor (
    input wire clk0,
    input wire clk1,
    input wire csb1
);

    initial begin
        sram_port1_package::monitors++;
    end

    always @(posedge clk0) begin
        sram_port1_package::cycles++;
        if (csb1 !== 1'b1 || clk1 !== 1'b0) begin
            if (sram_port1_package::failures < 8) begin
                $display("FOUR-STATE FAIL %m csb1 is %b, clk1 is %b at %0t", csb1, clk1, $time);
            end
            sram_port1_package::failures++;
        end
    end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_port1_monitor U_port1_monitor (
    .clk0 (clk0),
    .clk1 (clk1),
    .csb1 (csb1)
);

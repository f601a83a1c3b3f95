`timescale 1ns / 1ps
package sram_port1_package;
    int monitors;
    int failures;
    longint cycles;
endpackage

// Bound to every SRAM macro: port 1 must stay deselected and unclocked.
// The pins are sampled on the bench's core clock, because clk0 is gated and
// rises only with an access. Once checking starts, clk0 must be known.
module sram_port1_monitor (
    input wire core_clk,
    input wire checking,
    input wire clk0,
    input wire clk1,
    input wire csb1
);

    initial begin
        sram_port1_package::monitors++;
    end

    always @(posedge core_clk) begin
        sram_port1_package::cycles++;
        if (csb1 !== 1'b1 || clk1 !== 1'b0) begin
            if (sram_port1_package::failures < 8) begin
                $display("FOUR-STATE FAIL %m csb1 is %b, clk1 is %b at %0t", csb1, clk1, $time);
            end
            sram_port1_package::failures++;
        end
    end

    // Read in the high phase, where the gate's latch reaches clk0
    always @(posedge core_clk) begin
        #1;
        if (checking && clk0 !== 1'b0 && clk0 !== 1'b1) begin
            if (sram_port1_package::failures < 8) begin
                $display("FOUR-STATE FAIL %m clk0 is %b at %0t", clk0, $time);
            end
            sram_port1_package::failures++;
        end
    end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_port1_monitor U_port1_monitor (
    .core_clk (four_state_tb.S_core_clk),
    .checking (four_state_tb.S_checking),
    .clk0     (clk0),
    .clk1     (clk1),
    .csb1     (csb1)
);

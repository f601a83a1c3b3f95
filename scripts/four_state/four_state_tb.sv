`timescale 1ns / 1ps

module four_state_tb;

    localparam real C_CORE_PERIOD_NS = 10.416;
    localparam real C_APB_PERIOD_NS = 40.0;
    localparam real C_RESET_NS = 3 * C_APB_PERIOD_NS;   // minimum length of either reset
    localparam int C_SRAMS = 8;
    localparam int C_RUN_CORE_CYCLES = 400;            // after each release
    localparam logic [31:0] C_ID = 32'hB9E0_0100;

    logic        S_core_clk;
    logic        S_apb_clk;
    logic        S_core_rst_n;
    logic        S_apb_rst_n;
    logic [11:0] S_paddr;
    logic        S_psel;
    logic        S_penable;
    logic        S_pwrite;
    logic [31:0] S_pwdata;
    logic [31:0] S_prdata;
    logic        S_pready;
    logic        S_pslverr;
    logic        S_irq;
    logic        S_pix_ready;
    logic        S_depth_valid;
    logic        S_depth_frame_start;
    logic [31:0] S_depth_data;
    logic [9:0]  S_scan_out;

    castlegar_bpe_top U_dut (
        .IO_core_clk          (S_core_clk),
        .IO_core_rst_n        (S_core_rst_n),
        .IO_apb_clk           (S_apb_clk),
        .IO_apb_rst_n         (S_apb_rst_n),
        .IO_scan_en           (1'b0),
        .IO_scan_mode         (1'b0),
        .IO_scan_in           (10'd0),
        .IO_scan_out          (S_scan_out),
        .IO_pix_valid         (1'b0),
        .IO_pix_ready         (S_pix_ready),
        .IO_pix_left_data     (8'd0),
        .IO_pix_right_data    (8'd0),
        .IO_pix_frame_start   (1'b0),
        .IO_pix_line_start    (1'b0),
        .IO_apb_paddr         (S_paddr),
        .IO_apb_psel          (S_psel),
        .IO_apb_penable       (S_penable),
        .IO_apb_pwrite        (S_pwrite),
        .IO_apb_pwdata        (S_pwdata),
        .IO_apb_prdata        (S_prdata),
        .IO_apb_pready        (S_pready),
        .IO_apb_pslverr       (S_pslverr),
        .IO_apb_irq           (S_irq),
        .IO_depth_valid       (S_depth_valid),
        .IO_depth_ready       (1'b1),
        .IO_depth_data        (S_depth_data),
        .IO_depth_frame_start (S_depth_frame_start)
    );

    // CLOCKS
    // The APB clock starts a third of a period late so that edges of the two
    // clocks do not coincide.
    initial begin
        S_core_clk = 1'b0;
        forever #(C_CORE_PERIOD_NS / 2) S_core_clk = !S_core_clk;
    end

    initial begin
        S_apb_clk = 1'b0;
        #(C_APB_PERIOD_NS / 3);
        forever #(C_APB_PERIOD_NS / 2) S_apb_clk = !S_apb_clk;
    end

    // CONTROL OUTPUTS
    // Sampled in the middle of every cycle of either clock once the first
    // reset is released, away from the updates at the rising edges.
    logic S_checking;
    int   S_failures;
    int   S_samples;
    int   S_core_cycles;

    task automatic check_controls(string clock_name);
        if (!S_checking) begin
            return;
        end
        S_samples++;
        if ($isunknown({S_pix_ready, S_pready, S_pslverr, S_irq, S_depth_valid, S_depth_frame_start})) begin
            if (S_failures < 8) begin
                $display("FOUR-STATE FAIL at %0t (%s): pix_ready %b pready %b pslverr %b irq %b depth_valid %b depth_frame_start %b",
                    $time, clock_name, S_pix_ready, S_pready, S_pslverr, S_irq, S_depth_valid, S_depth_frame_start);
            end
            S_failures++;
        end
    endtask

    always @(posedge S_core_clk) begin
        S_core_cycles++;
    end

    always @(negedge S_core_clk) begin
        check_controls("core_clk");
    end

    always @(negedge S_apb_clk) begin
        check_controls("apb_clk");
    end

    // APB READ
    task automatic apb_read(logic [11:0] address, logic [31:0] expected, logic error);
        int waits;
        @(negedge S_apb_clk);
        S_paddr = address;
        S_pwrite = 1'b0;
        S_psel = 1'b1;
        S_penable = 1'b0;
        @(negedge S_apb_clk);
        S_penable = 1'b1;
        waits = 0;
        #(C_APB_PERIOD_NS / 2 - 1.0);
        while (S_pready !== 1'b1 && waits < 16) begin
            waits++;
            #(C_APB_PERIOD_NS);
        end
        if (S_pready !== 1'b1 || S_pslverr !== error || (!error && S_prdata !== expected)) begin
            $display("FOUR-STATE FAIL read 0x%03h: pready %b pslverr %b prdata %h, expected pslverr %b prdata %h",
                address, S_pready, S_pslverr, S_prdata, error, expected);
            S_failures++;
        end
        @(posedge S_apb_clk);
        @(negedge S_apb_clk);
        S_psel = 1'b0;
        S_penable = 1'b0;
    endtask

    // IRQ_TEST must read 0 without an error after either reset, so its force
    // bit is sampled for unknowns as well.
    task automatic run_after_release();
        apb_read(12'h000, C_ID, 1'b0);
        apb_read(12'h034, 32'd0, 1'b0);
        apb_read(12'hFFC, 32'd0, 1'b1);
        repeat (C_RUN_CORE_CYCLES) @(posedge S_core_clk);
    endtask

    // RESET SEQUENCE
    // Both resets together from an unknown start, then each alone, every one
    // at its minimum length and asserted away from the clock edges. The
    // resets themselves start unknown and fall before the first clock edge,
    // so that no RTL assertion samples the state before it is reset.
    initial begin
        S_checking = 1'b0;
        S_failures = 0;
        S_samples = 0;
        S_core_cycles = 0;
        S_psel = 1'b0;
        S_penable = 1'b0;
        S_pwrite = 1'b0;
        S_paddr = 12'd0;
        S_pwdata = 32'd0;

        #1.0;
        S_core_rst_n = 1'b0;
        S_apb_rst_n = 1'b0;
        #(C_RESET_NS);
        S_core_rst_n = 1'b1;
        S_apb_rst_n = 1'b1;
        S_checking = 1'b1;
        run_after_release();

        #2.1;
        S_core_rst_n = 1'b0;
        #(C_RESET_NS);
        S_core_rst_n = 1'b1;
        run_after_release();

        #3.7;
        S_apb_rst_n = 1'b0;
        #(C_RESET_NS);
        S_apb_rst_n = 1'b1;
        run_after_release();

        // VERDICT
        $display("FOUR-STATE samples %0d control failures %0d", S_samples, S_failures);
        $display("FOUR-STATE SRAM monitors %0d port 1 cycles %0d failures %0d",
            sram_port1_package::monitors, sram_port1_package::cycles, sram_port1_package::failures);
        if (sram_port1_package::monitors != C_SRAMS) begin
            $display("FOUR-STATE FAIL %0d SRAM monitors bound, expected %0d", sram_port1_package::monitors, C_SRAMS);
            S_failures++;
        end
        if (sram_port1_package::cycles < longint'(C_SRAMS) * (S_core_cycles - 1)) begin
            $display("FOUR-STATE FAIL port 1 was sampled in %0d cycles, expected %0d",
                sram_port1_package::cycles, C_SRAMS * S_core_cycles);
            S_failures++;
        end
        if (S_failures > 0 || sram_port1_package::failures > 0 || S_samples == 0) begin
            $fatal(1, "FOUR-STATE FAIL");
        end
        $display("FOUR-STATE PASS");
        $finish;
    end

endmodule

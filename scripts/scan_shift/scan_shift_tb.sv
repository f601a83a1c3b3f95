`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int C_CHAINS = 10;
`else
    localparam int C_CHAINS = 2;
`endif
    localparam real C_PERIOD_NS = 40.0;
    localparam int C_MARGIN = 64;   // extra cycles beyond the longest chain
    localparam int C_STAGGER = 5;   // cycles between the walking ones of two chains

    logic                S_clk;
    logic                S_rst_n;
    logic [C_CHAINS-1:0] S_scan_in;
    logic [C_CHAINS-1:0] S_scan_out;

    // DESIGN IN SHIFT MODE
`ifdef SCAN_TOP
    castlegar_bpe_top U_dut (
        .IO_core_clk          (S_clk),
        .IO_core_rst_n        (S_rst_n),
        .IO_apb_clk           (S_clk),
        .IO_apb_rst_n         (S_rst_n),
        .IO_scan_en           (1'b1),
        .IO_scan_mode         (1'b1),
        .IO_scan_in           (S_scan_in),
        .IO_scan_out          (S_scan_out),
        .IO_pix_valid         (1'b0),
        .IO_pix_ready         (),
        .IO_pix_left_data     (8'd0),
        .IO_pix_right_data    (8'd0),
        .IO_pix_frame_start   (1'b0),
        .IO_pix_line_start    (1'b0),
        .IO_apb_paddr         (12'd0),
        .IO_apb_psel          (1'b0),
        .IO_apb_penable       (1'b0),
        .IO_apb_pwrite        (1'b0),
        .IO_apb_pwdata        (32'd0),
        .IO_apb_prdata        (),
        .IO_apb_pready        (),
        .IO_apb_pslverr       (),
        .IO_depth_valid       (),
        .IO_depth_ready       (1'b0),
        .IO_depth_data        (),
        .IO_depth_frame_start ()
    );
`else
    column_module U_dut (
        .I_core_clk    (S_clk),
        .I_rst_n       (S_rst_n),
        .I_scan_en     (1'b1),
        .I_scan_mode   (1'b1),
        .I_scan_in     (S_scan_in),
        .O_scan_out    (S_scan_out),
        .I_column_odd  (1'b0),
        .I_tile_start  (1'b0),
        .I_cfg_slope   (4'd0),
        .I_cfg_trunc   (4'd0),
        .I_load_valid  (1'b0),
        .I_load_kind   (2'd0),
        .I_load_row    (3'd0),
        .I_load_data   (64'd0),
        .I_left_valid  (1'b0),
        .I_left_row    (3'd0),
        .I_left_msg    (64'd0),
        .I_right_valid (1'b0),
        .I_right_row   (3'd0),
        .I_right_msg   (64'd0),
        .O_left_valid  (),
        .O_left_row    (),
        .O_left_msg    (),
        .O_right_valid (),
        .O_right_row   (),
        .O_right_msg   (),
        .O_down_valid  (),
        .O_down_msg    (),
        .O_depth_valid (),
        .O_depth_data  (),
        .O_perf_read   (),
        .O_perf_write  ()
    );
`endif

    // PATTERN
    // Zeros flush the chain, a single one at a cycle of its own for each chain
    // measures the length, and 0011 repeated follows it.
    function automatic logic pattern_bit(int chain, int cycle, int flush);
        int walking_one;
        walking_one = flush + C_STAGGER * chain;
        if (cycle < walking_one) begin
            return 1'b0;
        end
        if (cycle == walking_one) begin
            return 1'b1;
        end
        return ((cycle - walking_one - 1) % 4) >= 2;
    endfunction

    int A_length [C_CHAINS];
    int A_measured [C_CHAINS];
    int A_errors [C_CHAINS];
    int A_unknown [C_CHAINS];
    int A_compared [C_CHAINS];

    initial begin
        int longest;
        int flush;
        int cycles;
        int failures;
        logic expected;

        // CHAIN LENGTHS
        failures = 0;
        longest = 0;
        // Each length is read into a plain variable first, because the
        // unrolled loop lost a plusarg read straight into an array element.
        for (int chain = 0; chain < C_CHAINS; chain++) begin
            int length;
            length = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
                $display("SCAN FAIL chain %0d has no length (+length%0d=N)", chain, chain);
                failures++;
            end
            A_length[chain] = length;
            if (A_length[chain] > longest) begin
                longest = A_length[chain];
            end
            A_measured[chain] = -1;
            A_errors[chain] = 0;
            A_unknown[chain] = 0;
            A_compared[chain] = 0;
        end
        if (failures > 0) begin
            $fatal(1, "SCAN FAIL");
        end
        flush = longest + C_MARGIN;
        // The 0011 stretch is longer than every chain, so it fills each one and
        // all of it reaches the output.
        cycles = 2 * flush + C_STAGGER * C_CHAINS + longest;

        // SHIFT
        S_rst_n = 1'b1;
        S_clk = 1'b0;
        S_scan_in = '0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(C_PERIOD_NS / 2);
            S_clk = 1'b0;
            for (int chain = 0; chain < C_CHAINS; chain++) begin
                if ($isunknown(S_scan_out[chain])) begin
                    if (cycle >= A_length[chain]) begin
                        if (A_unknown[chain] < 4) begin
                            $display("SCAN FAIL chain %0d cycle %0d output is unknown", chain, cycle);
                        end
                        A_unknown[chain]++;
                    end
                end else if (cycle >= A_length[chain]) begin
                    expected = pattern_bit(chain, cycle - A_length[chain], flush);
                    A_compared[chain]++;
                    if (S_scan_out[chain] !== expected) begin
                        if (A_errors[chain] < 4) begin
                            $display("SCAN FAIL chain %0d cycle %0d output %b expected %b",
                                chain, cycle, S_scan_out[chain], expected);
                        end
                        A_errors[chain]++;
                    end
                end
                if (A_measured[chain] < 0 && cycle > flush && S_scan_out[chain] === 1'b1) begin
                    A_measured[chain] = cycle - (flush + C_STAGGER * chain);
                end
                S_scan_in[chain] = pattern_bit(chain, cycle, flush);
            end
            #(C_PERIOD_NS / 2);
            S_clk = 1'b1;
        end

        // VERDICT
        for (int chain = 0; chain < C_CHAINS; chain++) begin
            $display("SCAN chain %0d length %0d measured %0d compared %0d errors %0d unknown %0d",
                chain, A_length[chain], A_measured[chain], A_compared[chain], A_errors[chain], A_unknown[chain]);
            if (A_measured[chain] != A_length[chain] || A_errors[chain] > 0 || A_unknown[chain] > 0
                || A_compared[chain] != cycles - A_length[chain]) begin
                failures++;
            end
        end
        if (failures > 0) begin
            $fatal(1, "SCAN FAIL %0d of %0d chains", failures, C_CHAINS);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule

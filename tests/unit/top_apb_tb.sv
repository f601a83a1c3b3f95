// Unit testbench of the APB registers and both clock-domain handshakes.
`timescale 1ns / 1ps

module top_apb_tb;

    localparam real C_CORE_HALF = 5.952;
    localparam real C_APB_HALF  = 20.0;
    localparam int  C_RESET_NS  = 120;

    // REGISTER OFFSETS
    localparam logic [11:0] C_ID        = 12'h000;
    localparam logic [11:0] C_CTRL      = 12'h004;
    localparam logic [11:0] C_STATUS    = 12'h008;
    localparam logic [11:0] C_SMOOTH    = 12'h00C;
    localparam logic [11:0] C_COST      = 12'h010;
    localparam logic [11:0] C_TILE_LAST = 12'h020;
    localparam logic [11:0] C_TILE_MAX  = 12'h024;
    localparam logic [11:0] C_TURN_MAX  = 12'h028;
    localparam logic [11:0] C_FRAMES    = 12'h02C;

    logic        core_clk = 1'b0;
    logic        apb_clk  = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        apb_rst_n  = 1'b0;
    logic        scan_mode  = 1'b0;

    logic [11:0] paddr   = '0;
    logic        psel    = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite  = 1'b0;
    logic [31:0] pwdata  = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        enable;
    logic [3:0]  slope;
    logic [3:0]  trunc;
    logic [3:0]  scale;
    logic [3:0]  cap;
    logic [4:0]  status_event = '0;
    logic [15:0] tile_last = 16'd431;
    logic [15:0] tile_max  = 16'd447;
    logic [7:0]  turn_max  = 8'd8;
    logic [15:0] frames    = 16'd3;

    logic        core_rst_sync_n;
    logic        apb_rst_sync_n;
    logic        core_link_rst_n;
    logic        apb_link_rst_n;

    int          errors = 0;
    int          checks = 0;

    // Parameter sets the core may legally hold: the reset set and the set
    // after every write
    logic [15:0] legal_sets [$];
    logic [7:0]  model_smooth = 8'h62;
    logic [7:0]  model_cost   = 8'hF1;

    always #(C_CORE_HALF) core_clk = !core_clk;
    always #(C_APB_HALF) apb_clk = !apb_clk;

    reset_module U_sys_reset_module (
        .I_core_clk        (core_clk),
        .I_apb_clk         (apb_clk),
        .I_core_rst_n      (core_rst_n),
        .I_apb_rst_n       (apb_rst_n),
        .I_scan_mode       (scan_mode),
        .O_core_rst_n      (core_rst_sync_n),
        .O_apb_rst_n       (apb_rst_sync_n),
        .O_core_link_rst_n (core_link_rst_n),
        .O_apb_link_rst_n  (apb_link_rst_n)
    );

    apb_module U_dut_apb_module (
        .I_apb_clk         (apb_clk),
        .I_apb_rst_n       (apb_rst_sync_n),
        .I_apb_link_rst_n  (apb_link_rst_n),
        .I_core_clk        (core_clk),
        .I_core_rst_n      (core_rst_sync_n),
        .I_core_link_rst_n (core_link_rst_n),
        .I_apb_paddr       (paddr),
        .I_apb_psel        (psel),
        .I_apb_penable     (penable),
        .I_apb_pwrite      (pwrite),
        .I_apb_pwdata      (pwdata),
        .O_apb_prdata      (prdata),
        .O_apb_pready      (pready),
        .O_apb_pslverr     (pslverr),
        .O_enable          (enable),
        .O_cfg_slope       (slope),
        .O_cfg_trunc       (trunc),
        .O_cfg_scale       (scale),
        .O_cfg_cap         (cap),
        .I_status_event    (status_event),
        .I_tile_last       (tile_last),
        .I_tile_max        (tile_max),
        .I_turn_max        (turn_max),
        .I_frames          (frames)
    );

    // CHECK HELPERS
    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want) begin
            errors++;
            $error("%s: got 0x%08h, expected 0x%08h", what, got, want);
        end
    endtask

    // APB TRANSFERS
    // Returns the number of access-phase cycles, so zero-wait transfers show 1.
    task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output logic err, output int cycles);
        @(posedge apb_clk);
        #1;
        paddr   = addr;
        pwrite  = write;
        pwdata  = data;
        psel    = 1'b1;
        penable = 1'b0;
        @(posedge apb_clk);
        #1;
        penable = 1'b1;
        cycles  = 1;
        while (1) begin
            @(posedge apb_clk);
            if (pready === 1'b1) begin
                break;
            end
            cycles++;
            if (cycles > 200) begin
                errors++;
                $error("no pready for address 0x%03h", addr);
                break;
            end
        end
        rdata = prdata;
        err   = pslverr;
        #1;
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        logic        err;
        int          cycles;
        apb_access(1'b1, addr, data, rdata, err, cycles);
        expect_equal($sformatf("pslverr on write 0x%03h", addr), {31'd0, err}, 32'd0);
        if (addr == C_SMOOTH) begin
            model_smooth = {data[11:8], data[3:0]};
        end
        if (addr == C_COST) begin
            model_cost = {data[11:8], data[3:0]};
        end
        legal_sets.push_back({model_cost, model_smooth});
    endtask

    task automatic apb_read_check(input logic [11:0] addr, input logic [31:0] want);
        logic [31:0] rdata;
        logic        err;
        int          cycles;
        apb_access(1'b0, addr, 32'd0, rdata, err, cycles);
        expect_equal($sformatf("read 0x%03h", addr), rdata, want);
        expect_equal($sformatf("pslverr on read 0x%03h", addr), {31'd0, err}, 32'd0);
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic expect_core(input string what, input logic en, input logic [15:0] set);
        expect_equal({what, " enable"}, {31'd0, enable}, {31'd0, en});
        expect_equal({what, " set"}, {16'd0, cap, scale, trunc, slope}, {16'd0, set});
    endtask

    // QUALIFIED CAPTURE CHECK
    // At every core edge the shadow must hold the reset set or a set that
    // was written, whatever the resets do.
    always @(posedge core_clk) begin
        if (core_rst_sync_n === 1'b1) begin
            logic found;
            found = 1'b0;
            foreach (legal_sets[i]) begin
                if (legal_sets[i] === {cap, scale, trunc, slope}) begin
                    found = 1'b1;
                end
            end
            if (!found) begin
                errors++;
                $error("core shadow holds 0x%04h, which was never written", {cap, scale, trunc, slope});
            end
        end
    end

    // STIMULUS
    initial begin
        logic [31:0] rdata;
        logic        err;
        int          cycles;
        int          offset;

        legal_sets.push_back(16'hF162);

        // Both resets
        #(C_RESET_NS + 13);
        core_rst_n = 1'b1;
        #7;
        apb_rst_n = 1'b1;
        wait_core(40);

        // Reset values
        apb_read_check(C_ID, 32'hB9E0_0100);
        apb_read_check(C_CTRL, 32'd0);
        apb_read_check(C_STATUS, 32'd0);
        apb_read_check(C_SMOOTH, 32'h0000_0602);
        apb_read_check(C_COST, 32'h0000_0F01);
        expect_core("after reset", 1'b0, 16'hF162);

        // Zero-wait read
        apb_access(1'b0, C_ID, 32'd0, rdata, err, cycles);
        expect_equal("access cycles of a read", cycles, 1);

        // Write, read back, core copy
        apb_write(C_SMOOTH, 32'h0000_0305);
        apb_write(C_COST, 32'h0000_0A03);
        apb_write(C_CTRL, 32'h0000_0001);
        apb_read_check(C_SMOOTH, 32'h0000_0305);
        apb_read_check(C_COST, 32'h0000_0A03);
        apb_read_check(C_CTRL, 32'h0000_0001);
        wait_core(60);
        expect_core("after writes", 1'b1, 16'hA335);

        // Unused bits read 0
        apb_write(C_SMOOTH, 32'hFFFF_F3F5);
        apb_read_check(C_SMOOTH, 32'h0000_0305);

        // Unmapped addresses
        apb_access(1'b0, 12'h014, 32'd0, rdata, err, cycles);
        expect_equal("pslverr on unmapped read", {31'd0, err}, 32'd1);
        apb_access(1'b1, 12'h030, 32'h0000_0777, rdata, err, cycles);
        expect_equal("pslverr on unmapped write", {31'd0, err}, 32'd1);
        apb_access(1'b1, 12'hFFC, 32'h0000_0777, rdata, err, cycles);
        expect_equal("pslverr on top address", {31'd0, err}, 32'd1);
        apb_read_check(C_SMOOTH, 32'h0000_0305);
        apb_read_check(C_COST, 32'h0000_0A03);

        // Read-only registers ignore writes without error
        apb_write(C_ID, 32'h1234_5678);
        apb_read_check(C_ID, 32'hB9E0_0100);

        // Status events are sticky and cleared by a write of 1
        @(posedge core_clk);
        status_event = 5'b00101;
        @(posedge core_clk);
        status_event = 5'b00000;
        wait_core(80);
        apb_read_check(C_STATUS, 32'h0000_0005);
        apb_write(C_STATUS, 32'h0000_0001);
        apb_read_check(C_STATUS, 32'h0000_0004);
        apb_write(C_STATUS, 32'h0000_0004);
        apb_read_check(C_STATUS, 32'h0000_0000);

        // Performance figures
        apb_read_check(C_TILE_LAST, 32'd431);
        apb_read_check(C_TILE_MAX, 32'd447);
        apb_read_check(C_TURN_MAX, 32'd8);
        apb_read_check(C_FRAMES, 32'd3);

        // Core reset alone, in mid-traffic: status pending, parameter change on its way
        @(posedge core_clk);
        status_event = 5'b10000;
        @(posedge core_clk);
        status_event = 5'b00000;
        fork
            apb_write(C_SMOOTH, 32'h0000_0307);
            begin
                #(37);
                core_rst_n = 1'b0;
            end
        join
        #2;
        expect_equal("core enable during core reset", {31'd0, enable}, 32'd0);
        #(C_RESET_NS);

        // Access in the first cycle after the core reset: the setup phase of a
        // CTRL write is on the bus as the reset ends, and the write must wait
        fork
            apb_access(1'b1, C_CTRL, 32'h0000_0001, rdata, err, cycles);
            begin
                @(posedge apb_clk);
                #2;
                core_rst_n = 1'b1;
            end
        join
        expect_equal("pslverr on CTRL write after core reset", {31'd0, err}, 32'd0);
        wait_core(80);
        apb_read_check(C_CTRL, 32'h0000_0001);
        apb_read_check(C_SMOOTH, 32'h0000_0307);
        apb_read_check(C_COST, 32'h0000_0A03);
        expect_core("after core reset", 1'b1, 16'hA337);
        apb_read_check(C_TILE_LAST, 32'd431);

        // APB reset alone: registers and enable to reset values, the set is sent again
        apb_rst_n = 1'b0;
        model_smooth = 8'h62;
        model_cost   = 8'hF1;
        #2;
        expect_equal("core enable during APB reset", {31'd0, enable}, 32'd0);
        #(C_RESET_NS);
        apb_rst_n = 1'b1;
        apb_read_check(C_SMOOTH, 32'h0000_0602);
        wait_core(80);
        apb_read_check(C_CTRL, 32'd0);
        apb_read_check(C_STATUS, 32'd0);
        apb_read_check(C_COST, 32'h0000_0F01);
        expect_core("after APB reset", 1'b0, 16'hF162);

        // Each reset at the minimum length at every core-cycle offset across a transfer
        for (offset = 0; offset < 24; offset++) begin
            logic [15:0] set;
            set = {4'(offset), 4'(offset + 3), 4'(offset + 5), 4'(offset + 7)};
            apb_write(C_COST, {20'd0, set[15:12], 4'd0, set[11:8]});
            fork
                apb_write(C_SMOOTH, {20'd0, set[7:4], 4'd0, set[3:0]});
                begin
                    #(C_CORE_HALF * 2 * offset + 1.3);
                    if (offset % 2 == 0) begin
                        apb_rst_n = 1'b0;
                        model_smooth = 8'h62;
                        model_cost   = 8'hF1;
                    end else begin
                        core_rst_n = 1'b0;
                    end
                    #(C_RESET_NS);
                    apb_rst_n  = 1'b1;
                    core_rst_n = 1'b1;
                end
            join
            wait_core(100);
            // The write lands before or after the reset, as the offset falls
            apb_read_check(C_SMOOTH, {20'd0, model_smooth[7:4], 4'd0, model_smooth[3:0]});
            apb_read_check(C_COST, {20'd0, model_cost[7:4], 4'd0, model_cost[3:0]});
            expect_core($sformatf("reset at offset %0d", offset), 1'b0, {model_cost, model_smooth});
        end

        // Both resets together
        apb_write(C_CTRL, 32'h0000_0001);
        core_rst_n = 1'b0;
        apb_rst_n  = 1'b0;
        model_smooth = 8'h62;
        model_cost   = 8'hF1;
        #(C_RESET_NS);
        core_rst_n = 1'b1;
        apb_rst_n  = 1'b1;
        wait_core(100);
        apb_read_check(C_CTRL, 32'd0);
        expect_core("after both resets", 1'b0, 16'hF162);

        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $fatal(1, "top_apb_tb failed");
        end
        $finish;
    end

endmodule

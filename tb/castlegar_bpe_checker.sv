// Protocol and reset checks on the ports of the stereo engine.
`timescale 1ns/1ps

module castlegar_bpe_checker (
    input  logic        core_clk,
    input  logic        apb_clk,
    input  logic        core_rst_n,
    input  logic        apb_rst_n,

    input  logic        pix_valid,
    input  logic        pix_ready,
    input  logic [17:0] pix_beat,          // frame start, line start, left, right

    input  logic        depth_valid,
    input  logic        depth_ready,
    input  logic [32:0] depth_beat,        // frame start, data

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_prdata,
    input  logic        apb_pready,
    input  logic        apb_pslverr,

    output int          error_count
);

    // ERROR REPORTING
    initial error_count = 0;

    function automatic void report(string message);
        error_count++;
        if (error_count <= 20) begin
            $display("BENCH FAIL %t checker: %s", $realtime, message);
        end
    endfunction

    // ARMING
    // Outputs are judged only once their domain's reset has been asserted. At power-on a two-state
    // start can hold an internal reset net low from time 0, which gives no edge, so the first reset
    // is judged only after two core clock edges inside it.
    bit core_armed = 1'b0;
    bit apb_armed = 1'b0;
    bit core_reset_seen = 1'b0;
    bit powered = 1'b0;
    int reset_edges = 0;

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0 && reset_edges < 2) reset_edges++;
        if (reset_edges >= 2) powered = 1'b1;
    end

    always @(negedge core_rst_n) begin
        core_armed = 1'b1;
        core_reset_seen = 1'b1;
        #0.1;
        if (powered) begin
            if (pix_ready !== 1'b0) report("IO_pix_ready not low as the core reset is asserted");
            if (depth_valid !== 1'b0) report("IO_depth_valid not low as the core reset is asserted");
        end
    end

    // CORE DOMAIN OUTPUTS
    logic        last_depth_valid;
    logic        last_depth_ready;
    logic [32:0] last_depth_beat;
    logic        last_pix_valid;
    logic        last_pix_ready;
    logic [17:0] last_pix_beat;
    bit          last_valid_sample = 1'b0;
    logic [32:0] held_depth_beat = 33'h0;       // last beat shown with IO_depth_valid high

    always @(negedge core_clk) begin
        if (core_rst_n === 1'b0) core_armed = 1'b1;
        if (core_armed && powered) begin
            if ($isunknown(pix_ready)) report("IO_pix_ready is unknown");
            if ($isunknown(depth_valid)) report("IO_depth_valid is unknown");

            if (core_rst_n !== 1'b1) begin
                if (pix_ready !== 1'b0) report("IO_pix_ready high during core reset");
                if (depth_valid !== 1'b0) report("IO_depth_valid high during core reset");
                held_depth_beat = 33'h0;
            end

            // Data and frame start hold the last beat while valid is low, and are 0 after a core reset.
            if (depth_valid === 1'b1) begin
                held_depth_beat = depth_beat;
            end else if (depth_beat !== held_depth_beat) begin
                report($sformatf("depth beat %09h while IO_depth_valid is low, expected the held %09h",
                                 depth_beat, held_depth_beat));
                held_depth_beat = depth_beat;
            end

            // Valid must stay and data hold while the beat waits for ready.
            if (last_valid_sample && !core_reset_seen && core_rst_n === 1'b1) begin
                if (last_depth_valid === 1'b1 && last_depth_ready !== 1'b1) begin
                    if (depth_valid !== 1'b1) begin
                        report("IO_depth_valid dropped before the beat was taken");
                    end else if (depth_beat !== last_depth_beat) begin
                        report($sformatf("depth beat changed while waiting: %09h to %09h",
                                         last_depth_beat, depth_beat));
                    end
                end
                if (last_pix_valid === 1'b1 && last_pix_ready !== 1'b1) begin
                    if (pix_valid !== 1'b1 || pix_beat !== last_pix_beat) begin
                        report("pixel beat withdrawn or changed while waiting for ready");
                    end
                end
            end

            last_depth_valid = depth_valid;
            last_depth_ready = depth_ready;
            last_depth_beat = depth_beat;
            last_pix_valid = pix_valid;
            last_pix_ready = pix_ready;
            last_pix_beat = pix_beat;
            last_valid_sample = (core_rst_n === 1'b1);
            core_reset_seen = 1'b0;
        end
    end

    // APB DOMAIN OUTPUTS
    // Read data and error are loaded only at the edge that ends a setup phase or a wait cycle, and
    // hold otherwise. An APB reset clears them.
    logic [32:0] last_response;
    logic        last_pready = 1'b0;
    bit          response_may_change = 1'b1;

    // Select and enable can rise between samples, so the loading edge is judged at the edge itself.
    always @(posedge apb_clk) begin
        if (apb_psel === 1'b1 && (apb_penable !== 1'b1 || last_pready !== 1'b1)) response_may_change = 1'b1;
    end

    always @(apb_rst_n) response_may_change = 1'b1;

    always @(negedge apb_clk) begin
        if (apb_rst_n === 1'b0) apb_armed = 1'b1;
        if (apb_armed) begin
            if ($isunknown(apb_pready)) report("IO_apb_pready is unknown");
            if ($isunknown(apb_pslverr)) report("IO_apb_pslverr is unknown");

            if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
                report("IO_apb_pready high outside an access phase");
            end
            if (apb_rst_n !== 1'b1 && (apb_pready !== 1'b0 || {apb_pslverr, apb_prdata} !== 33'h0)) begin
                report("APB outputs not 0 during APB reset");
            end
            if (!response_may_change && apb_rst_n === 1'b1 && {apb_pslverr, apb_prdata} !== last_response) begin
                report($sformatf("IO_apb_prdata or IO_apb_pslverr changed outside an access, %09h to %09h",
                                 last_response, {apb_pslverr, apb_prdata}));
            end
            last_response = {apb_pslverr, apb_prdata};
            last_pready = apb_pready;
            response_may_change = (apb_rst_n !== 1'b1);

            if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
                if (apb_rst_n !== 1'b1) begin
                    report("APB access completed during APB reset");
                end
                if (apb_pwrite === 1'b0 && $isunknown(apb_prdata)) begin
                    report("IO_apb_prdata is unknown at the end of a read");
                end
            end
        end
    end

endmodule

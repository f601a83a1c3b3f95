// Checks of the interrupt port against the APB accesses that the bench makes.
`timescale 1ns/1ps

module castlegar_bpe_irq_checker (
    input  logic        apb_clk,
    input  logic        apb_rst_n,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [31:0] apb_prdata,
    input  logic        apb_pready,
    input  logic        apb_irq,

    output int          error_count
);

    localparam logic [9:0] C_STATUS_WORD = 10'h002;
    localparam logic [9:0] C_IRQ_ENABLE_WORD = 10'h00C;
    localparam logic [9:0] C_IRQ_TEST_WORD = 10'h00D;

    initial error_count = 0;

    function automatic void report(string message);
        error_count++;
        if (error_count <= 20) begin
            $display("BENCH FAIL %t irq checker: %s", $realtime, message);
        end
    endfunction

    // RESET
    bit armed = 1'b0;
    bit reset_seen = 1'b0;

    always @(negedge apb_rst_n) begin
        armed = 1'b1;
        reset_seen = 1'b1;
        #0.1;
        if (apb_irq !== 1'b0) report("IO_apb_irq not low as the APB reset is asserted");
    end

    // ENABLE, FORCE AND INTERRUPT MODEL
    // Sampled at the falling edge after APB edge k. The enables and force after edge k - 1 and
    // after edge k follow from the writes that the bench completed, and IO_apb_irq after edge k
    // must equal force OR the OR of STATUS and the enables after edge k - 1.
    logic [5:0] enable_now = 6'h0;
    logic [5:0] enable_before = 6'h0;
    logic [5:0] enable_written = 6'h0;
    bit         enable_write = 1'b0;
    logic       force_now = 1'b0;
    logic       force_before = 1'b0;
    logic       force_written = 1'b0;
    bit         force_write = 1'b0;
    bit         clear_write = 1'b0;                 // a clear at the next edge
    bit         clear_now = 1'b0;                   // at edge k
    bit         clear_before = 1'b0;                // at edge k - 1
    logic       last_irq = 1'b0;

    always @(negedge apb_clk) begin
        bit completing;

        if (apb_rst_n === 1'b0) armed = 1'b1;
        if (armed) begin
            enable_before = enable_now;
            force_before = force_now;
            clear_before = clear_now;
            clear_now = clear_write;
            if (reset_seen || apb_rst_n !== 1'b1) begin
                enable_now = 6'h0;
                enable_before = 6'h0;
                force_now = 1'b0;
                force_before = 1'b0;
            end else begin
                if (enable_write) enable_now = enable_written;
                if (force_write) force_now = force_written;
            end

            if ($isunknown(apb_irq)) report("IO_apb_irq is unknown");
            if (apb_rst_n !== 1'b1 && apb_irq !== 1'b0) report("IO_apb_irq high during APB reset");

            if (apb_rst_n === 1'b1 && !reset_seen) begin
                if (apb_irq === 1'b1 && enable_before == 6'h0 && !force_before) begin
                    report("IO_apb_irq high one edge after IRQ_ENABLE and force were 0");
                end
                if (apb_irq !== 1'b1 && force_before) begin
                    report("IO_apb_irq low one edge after force was 1");
                end
                if (last_irq === 1'b1 && apb_irq === 1'b0 && !clear_before) begin
                    report("IO_apb_irq fell without a write that clears STATUS, IRQ_ENABLE or force one edge before");
                end
            end

            // Accesses that complete at the next edge
            completing = apb_rst_n === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
            enable_write = completing && apb_pwrite === 1'b1 && apb_paddr[11:2] == C_IRQ_ENABLE_WORD;
            enable_written = apb_pwdata[5:0];
            force_write = completing && apb_pwrite === 1'b1 && apb_paddr[11:2] == C_IRQ_TEST_WORD;
            force_written = apb_pwdata[0];
            clear_write = completing && apb_pwrite === 1'b1
                       && ((apb_paddr[11:2] == C_STATUS_WORD && apb_pwdata[5:0] != 6'h0)
                           || apb_paddr[11:2] == C_IRQ_ENABLE_WORD
                           || (apb_paddr[11:2] == C_IRQ_TEST_WORD && apb_pwdata[0] === 1'b0));

            // A read returns the registers after the edge before this one, which also give the interrupt now.
            if (completing && apb_pwrite === 1'b0 && !reset_seen) begin
                if (apb_paddr[11:2] == C_STATUS_WORD
                    && apb_irq !== (force_before | (|(apb_prdata[5:0] & enable_before)))) begin
                    report($sformatf("IO_apb_irq %b with STATUS %02h read, IRQ_ENABLE %02h and force %b", apb_irq,
                                     apb_prdata[5:0], enable_before, force_before));
                end
                if (apb_paddr[11:2] == C_IRQ_ENABLE_WORD && apb_prdata !== {26'h0, enable_before}) begin
                    report($sformatf("IRQ_ENABLE reads %08h, expected %08h", apb_prdata, {26'h0, enable_before}));
                end
                if (apb_paddr[11:2] == C_IRQ_TEST_WORD && apb_prdata !== {31'h0, force_before}) begin
                    report($sformatf("IRQ_TEST reads %08h, expected %08h", apb_prdata, {31'h0, force_before}));
                end
            end

            last_irq = apb_irq;
            reset_seen = 1'b0;
        end
    end

endmodule

diff -ruN a/tb/castlegar_bpe_irq_checker.sv b/tb/castlegar_bpe_irq_checker.sv
--- a/tb/castlegar_bpe_irq_checker.sv
+++ b/tb/castlegar_bpe_irq_checker.sv
@@ -0,0 +1,107 @@
+// Checks of the interrupt port against the APB accesses that the bench makes.
+`timescale 1ns/1ps
+
+module castlegar_bpe_irq_checker (
+    input  logic        apb_clk,
+    input  logic        apb_rst_n,
+
+    input  logic        apb_psel,
+    input  logic        apb_penable,
+    input  logic        apb_pwrite,
+    input  logic [11:0] apb_paddr,
+    input  logic [31:0] apb_pwdata,
+    input  logic [31:0] apb_prdata,
+    input  logic        apb_pready,
+    input  logic        apb_irq,
+
+    output int          error_count
+);
+
+    localparam logic [9:0] C_STATUS_WORD = 10'h002;
+    localparam logic [9:0] C_IRQ_ENABLE_WORD = 10'h00C;
+
+    initial error_count = 0;
+
+    function automatic void report(string message);
+        error_count++;
+        if (error_count <= 20) begin
+            $display("BENCH FAIL %t irq checker: %s", $realtime, message);
+        end
+    endfunction
+
+    // RESET
+    bit armed = 1'b0;
+    bit reset_seen = 1'b0;
+
+    always @(negedge apb_rst_n) begin
+        armed = 1'b1;
+        reset_seen = 1'b1;
+        #0.1;
+        if (apb_irq !== 1'b0) report("IO_apb_irq not low as the APB reset is asserted");
+    end
+
+    // ENABLE AND INTERRUPT MODEL
+    // Sampled at the falling edge after APB edge k. The enables after edge k - 1 and after edge k
+    // follow from the writes that the bench completed, and IO_apb_irq after edge k must equal the
+    // OR of STATUS and the enables after edge k - 1.
+    logic [5:0] enable_now = 6'h0;
+    logic [5:0] enable_before = 6'h0;
+    logic [5:0] enable_written = 6'h0;
+    bit         enable_write = 1'b0;
+    bit         clear_write = 1'b0;                 // a clear at the next edge
+    bit         clear_now = 1'b0;                   // at edge k
+    bit         clear_before = 1'b0;                // at edge k - 1
+    logic       last_irq = 1'b0;
+
+    always @(negedge apb_clk) begin
+        bit completing;
+
+        if (apb_rst_n === 1'b0) armed = 1'b1;
+        if (armed) begin
+            enable_before = enable_now;
+            clear_before = clear_now;
+            clear_now = clear_write;
+            if (reset_seen || apb_rst_n !== 1'b1) begin
+                enable_now = 6'h0;
+                enable_before = 6'h0;
+            end else if (enable_write) begin
+                enable_now = enable_written;
+            end
+
+            if ($isunknown(apb_irq)) report("IO_apb_irq is unknown");
+            if (apb_rst_n !== 1'b1 && apb_irq !== 1'b0) report("IO_apb_irq high during APB reset");
+
+            if (apb_rst_n === 1'b1 && !reset_seen) begin
+                if (apb_irq === 1'b1 && enable_before == 6'h0) begin
+                    report("IO_apb_irq high one edge after IRQ_ENABLE was 0");
+                end
+                if (last_irq === 1'b1 && apb_irq === 1'b0 && !clear_before) begin
+                    report("IO_apb_irq fell without a write that clears STATUS or IRQ_ENABLE one edge before");
+                end
+            end
+
+            // Accesses that complete at the next edge
+            completing = apb_rst_n === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
+            enable_write = completing && apb_pwrite === 1'b1 && apb_paddr[11:2] == C_IRQ_ENABLE_WORD;
+            enable_written = apb_pwdata[5:0];
+            clear_write = completing && apb_pwrite === 1'b1
+                       && ((apb_paddr[11:2] == C_STATUS_WORD && apb_pwdata[5:0] != 6'h0)
+                           || apb_paddr[11:2] == C_IRQ_ENABLE_WORD);
+
+            // A read returns the registers after the edge before this one, which also give the interrupt now.
+            if (completing && apb_pwrite === 1'b0 && !reset_seen) begin
+                if (apb_paddr[11:2] == C_STATUS_WORD && apb_irq !== |(apb_prdata[5:0] & enable_before)) begin
+                    report($sformatf("IO_apb_irq %b with STATUS %02h read and IRQ_ENABLE %02h", apb_irq,
+                                     apb_prdata[5:0], enable_before));
+                end
+                if (apb_paddr[11:2] == C_IRQ_ENABLE_WORD && apb_prdata !== {26'h0, enable_before}) begin
+                    report($sformatf("IRQ_ENABLE reads %08h, expected %08h", apb_prdata, {26'h0, enable_before}));
+                end
+            end
+
+            last_irq = apb_irq;
+            reset_seen = 1'b0;
+        end
+    end
+
+endmodule
diff -ruN a/tb/castlegar_bpe_tb.sv b/tb/castlegar_bpe_tb.sv
--- a/tb/castlegar_bpe_tb.sv
+++ b/tb/castlegar_bpe_tb.sv
@@ -13,6 +13,7 @@
     localparam logic [11:0] C_ADDR_TILE_MAX  = 12'h024;
     localparam logic [11:0] C_ADDR_TURN_MAX  = 12'h028;
     localparam logic [11:0] C_ADDR_FRAMES    = 12'h02C;
+    localparam logic [11:0] C_ADDR_IRQ_ENABLE = 12'h030;
 
     localparam logic [31:0] C_ID_VALUE     = 32'hB9E0_0100;
     localparam logic [31:0] C_SMOOTH_RESET = 32'h0000_0602;
@@ -36,6 +37,7 @@
     localparam logic [31:0] C_STATUS_EARLY_END  = 32'h04;
     localparam logic [31:0] C_STATUS_LINES_PAST = 32'h08;
     localparam logic [31:0] C_STATUS_DROPPED    = 32'h10;
+    localparam logic [31:0] C_STATUS_FRAME_DONE = 32'h20;
 
     // FRAME GEOMETRY
     localparam int C_WIDTH = 320;
@@ -127,6 +129,7 @@
     wire         apb_pready;
     wire         apb_pslverr;
     wire  [9:0]  scan_out;
+    wire         apb_irq;
 
     castlegar_bpe_top dut (
         .IO_core_clk          (core_clk),
@@ -151,6 +154,7 @@
         .IO_apb_prdata        (apb_prdata),
         .IO_apb_pready        (apb_pready),
         .IO_apb_pslverr       (apb_pslverr),
+        .IO_apb_irq           (apb_irq),
         .IO_depth_valid       (depth_valid),
         .IO_depth_ready       (depth_ready),
         .IO_depth_data        (depth_data),
@@ -179,6 +183,22 @@
         .error_count (checker_errors)
     );
 
+    int irq_checker_errors;
+
+    castlegar_bpe_irq_checker irq_checker (
+        .apb_clk     (apb_clk),
+        .apb_rst_n   (apb_rst_n),
+        .apb_psel    (apb_psel),
+        .apb_penable (apb_penable),
+        .apb_pwrite  (apb_pwrite),
+        .apb_paddr   (apb_paddr),
+        .apb_pwdata  (apb_pwdata),
+        .apb_prdata  (apb_prdata),
+        .apb_pready  (apb_pready),
+        .apb_irq     (apb_irq),
+        .error_count (irq_checker_errors)
+    );
+
     // ERRORS AND THE END OF A RUN
     int error_count = 0;
     bit run_complete = 1'b0;
@@ -192,7 +212,7 @@
 
     task automatic finish_run();
         int total;
-        total = error_count + checker_errors;
+        total = error_count + checker_errors + irq_checker_errors;
         $display("RUN %s seed %0d: %0d core cycles, %0d errors", test_name, seed, core_cycle, total);
         if (total == 0 && run_complete) begin
             $display("BENCH PASS");
@@ -572,6 +592,7 @@
                 apb_check(A_REG_ADDRESS[index], A_REG_RESET[index], what);
             end
         end
+        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, what);
     endtask
 
     task automatic write_parameters(input logic [15:0] fields);
@@ -784,8 +805,10 @@
 
         wait_ns(C_STATUS_SETTLE_NS);
         predict_status(slot, stop, required, allowed);
+        if (complete_frames(slot, beats) > 0) required |= C_STATUS_FRAME_DONE;
         $display("%s: STATUS bits %02h required, %02h allowed", name, required, allowed);
         check_status(required, allowed, name);
+        irq_walk(name);
         apb_check(C_ADDR_FRAMES, complete_frames(slot, beats), {name, " frames completed"});
     endtask
 
@@ -894,6 +917,7 @@
         record = stream_record(0, stop + 2);
         if (record[19:16] != 4'b0000) abort("early_rows: frame 2 does not start with three pixel beats");
         start_design();
+        irq_enable_write(C_STATUS_FRAME_DONE, "early_rows frame 1");
         open_window(0, 0, C_FRAME_BEATS, 1'b1);
         play_records(0, 0, stop + 2, 1'b0);
 
@@ -918,11 +942,13 @@
         send_pixel(record[17:0]);
 
         wait_for_beats(C_FRAME_BEATS, "early_rows frame 1");
+        irq_frame_done_check("early_rows frame 1");
         close_window(C_FRAME_BEATS, "early_rows frame 1");
         wait_ns(C_STATUS_SETTLE_NS);
         predict_status(0, stop + 3, required, allowed);
-        check_status(required, allowed, "early_rows frame 1");
+        check_status(required | C_STATUS_FRAME_DONE, allowed, "early_rows frame 1");
         apb_check(C_ADDR_FRAMES, 32'h1, "FRAMES after the early frame");
+        irq_after_frame(required);
         run_complete = 1'b1;
     endtask
 
@@ -985,7 +1011,7 @@
         logic        error;
         logic [31:0] smooth;
         logic [31:0] cost;
-        logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
+        logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
         longint      first_probe;
 
         start_design();
@@ -1078,6 +1104,7 @@
         reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
         wait_ns(C_WRITE_SETTLE_NS);
         apb_write(C_ADDR_STATUS, C_STATUS_MASK);
+        irq_enable_write(C_STATUS_DROPPED, "STATUS probes");
         first_probe = core_cycle + 10;
         for (int probe = 0; probe < C_STATUS_PROBES; probe++) begin
             // Gaps of 101 and 103 cycles, primes, put the events at every offset of the status
@@ -1095,6 +1122,9 @@
         check_status_after($realtime - 1.0, C_STATUS_DROPPED, 32'h0, "STATUS after a dropped beat");
         reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
         check_reset_values("after an APB reset");
+        irq_register_checks();
+        irq_source_checks();
+        irq_collisions();
         run_complete = 1'b1;
     endtask
 
@@ -1207,6 +1237,7 @@
         apb_read(C_ADDR_TILE_MAX, data);
         if (data[15:0] == 0) fail("TILE_MAX is 0 after three tiles");
         core_wait(1);
+        irq_enable_write(6'h3F, "before a core reset in mid-frame");
         taken_before = window_beats();
         window_limit = taken_before;
         reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
@@ -1222,7 +1253,8 @@
         apb_check(C_ADDR_TILE_MAX, 32'h0, "TILE_MAX after a core reset");
         apb_check(C_ADDR_TURN_MAX, 32'h0, "TURN_MAX after a core reset");
         apb_check(C_ADDR_FRAMES, 32'h0, "FRAMES after a core reset");
-        apb_write(C_ADDR_STATUS, C_STATUS_MASK);
+        apb_check(C_ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after a core reset in mid-frame");
+        irq_level_check(1'b1, "after a core reset in mid-frame with STATUS bit 4 set");
 
         // Next frame uses the written set. Two APB resets alone while it runs must not change it,
         // one with a pixel beat and one with a depth beat waiting as the reset ends.
@@ -1231,6 +1263,7 @@
         fork
             begin
                 while (pixels_accepted < taken_before + 1500) core_wait(1);
+                irq_level_check(1'b1, "before an APB reset in mid-frame");
                 reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
                 apb_check(C_ADDR_CTRL, 32'h0, "CTRL read in the first APB cycle after an APB reset", 1'b1);
                 check_first_access(C_APB_READY_EDGES, "CTRL read in the first APB cycle after an APB reset");
@@ -1308,6 +1341,7 @@
         core_wait(8);
 
         write_parameters(fields);
+        irq_enable_write(C_STATUS_DROPPED, what);
         send_pixel({2'b00, 16'h0F0F});
         core_wait(offset);
         reset_pulse(kind != 1, kind != 0, C_RESET_MIN_NS);
@@ -1321,6 +1355,7 @@
         apb_check(C_ADDR_SMOOTH, smooth_expect, what);
         apb_check(C_ADDR_COST, cost_expect, what);
         apb_check(C_ADDR_CTRL, 32'h1, what);
+        apb_check(C_ADDR_IRQ_ENABLE, kind == 0 ? C_STATUS_DROPPED : 32'h0, what);
         check_status(32'h0, kind == 2 ? 32'h0 : C_STATUS_DROPPED, what);
 
         // the status handshake still works: a beat before the frame start is dropped
@@ -1359,6 +1394,466 @@
         run_complete = 1'b1;
     endtask
 
+    // INTERRUPT
+    // The falling edge of apb_clk after APB edge k sees the level that edge k gave, so the edges
+    // below are counted like apb_cycle.
+    localparam int C_FRAME_IRQ_EDGES = 14;          // last depth beat to IO_apb_irq with bit 5 enabled
+    localparam int C_FRAME_IRQ_FIRST = 6;           // earliest such edge, after a request that follows the beat
+    localparam int C_COLLISION_TRIALS = 40;
+
+    logic [5:0] irq_enable_value = 6'h0;            // IRQ_ENABLE as last written
+    logic       irq_level = 1'b0;
+    int         irq_rises = 0;
+    longint     irq_rise_edge = -1;
+    longint     irq_fall_edge = -1;
+
+    always @(negedge apb_clk) begin
+        if (apb_irq === 1'b1 && irq_level !== 1'b1) begin
+            irq_rises++;
+            irq_rise_edge = apb_cycle;
+        end
+        if (apb_irq !== 1'b1 && irq_level === 1'b1) irq_fall_edge = apb_cycle;
+        irq_level = apb_irq;
+    end
+
+    always @(negedge apb_rst_n) irq_enable_value = 6'h0;
+
+    // LAST BEAT OF EACH FRAME
+    int      frame_beats_seen = 0;
+    int      frames_done = 0;
+    realtime frame_done_time = 0.0;                 // the accepting edge A
+    longint  frame_done_apb_edge = 0;               // APB edges before A
+    bit      frame_done_next = 1'b0;
+
+    always @(negedge core_clk) begin
+        frame_done_next = 1'b0;
+        if (core_rst_n !== 1'b1) begin
+            frame_beats_seen = 0;
+        end else if (depth_valid === 1'b1 && depth_ready === 1'b1) begin
+            frame_beats_seen = depth_frame_start === 1'b1 ? 1 : frame_beats_seen + 1;
+            frame_done_next = (frame_beats_seen == C_FRAME_BEATS);
+        end
+    end
+
+    always @(posedge core_clk) begin
+        if (frame_done_next) begin
+            frames_done++;
+            frame_done_time = $realtime;
+            frame_done_apb_edge = apb_cycle;
+        end
+    end
+
+    // INTERRUPT HELPERS
+    // Both checks leave 1 ns after the falling edge, so that a reset that follows is not
+    // asserted at the edge where the port checkers sample.
+    task automatic irq_level_check(input logic expected, input string what);
+        @(negedge apb_clk);
+        if (apb_irq !== expected) fail($sformatf("%s: IO_apb_irq %b, expected %b", what, apb_irq, expected));
+        #1;
+    endtask
+
+    task automatic irq_enable_write(input logic [5:0] value, input string what);
+        apb_write(C_ADDR_IRQ_ENABLE, {26'h0, value});
+        irq_enable_value = value;
+    endtask
+
+    // Writes a register. IO_apb_irq must keep its level at the edge that completes the write and
+    // take the new one at the next edge.
+    task automatic irq_write_check(input logic [11:0] address, input logic [31:0] data, input logic held,
+                                   input logic changed, input string what);
+        longint done;
+        apb_write(address, data);
+        done = apb_cycle_at_done;
+        if (address == C_ADDR_IRQ_ENABLE) irq_enable_value = data[5:0];
+        @(negedge apb_clk);
+        if (apb_irq !== held) begin
+            fail($sformatf("%s: IO_apb_irq %b at the edge that completes the write, expected %b", what, apb_irq, held));
+        end
+        @(negedge apb_clk);
+        if (apb_irq !== changed) begin
+            fail($sformatf("%s: IO_apb_irq %b at the edge after the write, expected %b", what, apb_irq, changed));
+        end
+        #1;
+    endtask
+
+    // Each STATUS bit alone through its enable and each one masked, then the enables restored.
+    task automatic irq_walk(input string what);
+        logic [31:0] status;
+        logic [5:0]  saved;
+        logic [5:0]  mask;
+        logic        level;
+
+        saved = irq_enable_value;
+        apb_read(C_ADDR_STATUS, status);
+        level = |(status[5:0] & saved);
+        for (int index = 0; index < 6; index++) begin
+            mask = 6'(1) << index;
+            irq_write_check(C_ADDR_IRQ_ENABLE, {26'h0, mask}, level, status[index],
+                            $sformatf("%s, STATUS %02h, IRQ_ENABLE %02h", what, status, mask));
+            level = status[index];
+            irq_write_check(C_ADDR_IRQ_ENABLE, {26'h0, ~mask}, level, |(status[5:0] & ~mask),
+                            $sformatf("%s, STATUS %02h, IRQ_ENABLE %02h", what, status, ~mask));
+            level = |(status[5:0] & ~mask);
+        end
+        irq_write_check(C_ADDR_IRQ_ENABLE, {26'h0, saved}, level, |(status[5:0] & saved), {what, ", enables restored"});
+    endtask
+
+    // Starts from a core reset, which keeps STATUS and IRQ_ENABLE, and makes one event of a STATUS
+    // bit. Returns the core edge of the beat that makes it.
+    task automatic irq_event(input int index, output realtime event_edge);
+        core_wait(1);
+        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
+        if (index != 4) apb_write(C_ADDR_CTRL, 32'h1);
+        wait_ns(C_WRITE_SETTLE_NS);
+        case (index)
+            0: begin
+                send_pixel({2'b10, 16'h1111});
+                repeat (3) send_pixel({2'b00, 16'h2222});
+                send_pixel({2'b01, 16'h3333});
+            end
+            1: begin
+                send_pixel({2'b10, 16'h1111});
+                repeat (C_WIDTH) send_pixel({2'b00, 16'h4444});
+            end
+            2: begin
+                send_pixel({2'b10, 16'h1111});
+                repeat (C_WIDTH - 1) send_pixel({2'b00, 16'h4444});
+                send_pixel({2'b10, 16'h5555});
+            end
+            default: send_pixel({2'b00, 16'h6666});
+        endcase
+        event_edge = $realtime - 1.0;
+    endtask
+
+    // TEST STEP: INTERRUPT REGISTERS
+    task automatic irq_register_checks();
+        logic [31:0] value;
+
+        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
+        apb_write(C_ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+        apb_check(C_ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after writing FFFFFFFF");
+        apb_write(C_ADDR_IRQ_ENABLE, 32'hFFFF_FFC0);
+        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing FFFFFFC0");
+        for (int round = 0; round < 4; round++) begin
+            value = {16'(random_below(65536)), 16'(random_below(65536))};
+            apb_write(C_ADDR_IRQ_ENABLE, value);
+            apb_check(C_ADDR_IRQ_ENABLE, value & 32'h3F, "IRQ_ENABLE read back");
+            apb_check(12'h033, value & 32'h3F, "IRQ_ENABLE at 033");
+        end
+        irq_enable_write(6'h0, "IRQ_ENABLE cleared");
+        apb_check(C_ADDR_STATUS, 32'h0, "STATUS bit 5 without a frame");
+    endtask
+
+    // TEST STEP: EACH STATUS SOURCE ON THE INTERRUPT
+    // Bit 3 needs 240 lines and bit 5 a whole frame, so they are checked in the frame runs.
+    task automatic irq_source_step(input int index);
+        logic [31:0] mask;
+        string       what;
+        int          rises;
+        realtime     event_edge;
+
+        mask = 32'(1) << index;
+        what = $sformatf("STATUS bit %0d", index);
+
+        // event with its enable clear
+        irq_enable_write(~mask[5:0], what);
+        rises = irq_rises;
+        irq_event(index, event_edge);
+        if (index == 4) check_status_after(event_edge, mask, 32'h0, {what, " with its enable clear"});
+        else begin
+            wait_ns(C_STATUS_SETTLE_NS);
+            check_status(mask, 32'h0, {what, " with its enable clear"});
+        end
+        if (irq_rises != rises || apb_irq !== 1'b0) fail({what, ": IO_apb_irq rose with the bit's enable clear"});
+
+        // enable set while the bit is 1, then a write of 1
+        irq_write_check(C_ADDR_IRQ_ENABLE, mask, 1'b0, 1'b1, {what, ": enable set while the bit is 1"});
+        irq_write_check(C_ADDR_STATUS, mask, 1'b1, 1'b0, {what, ": write of 1 to the bit"});
+
+        // event with its enable set, then the enable cleared
+        rises = irq_rises;
+        irq_event(index, event_edge);
+        if (index == 4) check_status_after(event_edge, mask, 32'h0, {what, " with its enable set"});
+        else begin
+            wait_ns(C_STATUS_SETTLE_NS);
+            check_status(mask, 32'h0, {what, " with its enable set"});
+        end
+        if (irq_rises != rises + 1 || apb_irq !== 1'b1) fail({what, ": IO_apb_irq did not rise once with the bit's enable set"});
+        irq_write_check(C_ADDR_IRQ_ENABLE, 32'h0, 1'b1, 1'b0, {what, ": enable cleared while the bit is 1"});
+        apb_write(C_ADDR_STATUS, mask);
+    endtask
+
+    task automatic irq_source_checks();
+        int sources [4] = '{0, 1, 2, 4};
+        foreach (sources[index]) irq_source_step(sources[index]);
+    endtask
+
+    // TEST STEP: COLLISIONS AT ONE APB EDGE
+    // A dropped beat sets STATUS bit 4 at the edge C of a status transfer, and a write to STATUS or
+    // IRQ_ENABLE completes at an edge W swept over the edges after the beat. Where IO_apb_irq rises,
+    // it gives C as the edge before.
+    task automatic irq_collision_step(input int kind, input int delay, output int order);
+        int          rises;
+        longint      write_edge;
+        longint      transfer_edge;
+        realtime     event_edge;
+        logic [31:0] status;
+        string       what;
+
+        rises = irq_rises;
+        send_pixel({2'b00, 16'h7777});
+        event_edge = $realtime - 1.0;
+        repeat (delay) @(posedge apb_clk);
+        case (kind)
+            0: apb_write(C_ADDR_STATUS, C_STATUS_DROPPED);
+            1: irq_enable_write(C_STATUS_DROPPED, "collision");
+            default: irq_enable_write(6'h0, "collision");
+        endcase
+        write_edge = apb_cycle_at_done;
+        while ($realtime < event_edge + (C_STATUS_APB_EDGES + 2) * C_APB_PERIOD_NS) @(posedge apb_clk);
+        core_wait(1);
+        transfer_edge = irq_rise_edge - 1;
+        what = $sformatf("%s at APB edge %0d, transfer at %0d",
+                         kind == 0 ? "write of 1 to STATUS bit 4" : kind == 1 ? "IRQ_ENABLE set" : "IRQ_ENABLE cleared",
+                         write_edge, irq_rises == rises ? -1 : transfer_edge);
+        order = -1;
+        case (kind)
+            // the bit stays set unless the write comes after the transfer
+            0: begin
+                if (irq_rises != rises + 1) begin
+                    fail($sformatf("%s: IO_apb_irq rose %0d times, expected once", what, irq_rises - rises));
+                end else if (write_edge <= transfer_edge) begin
+                    order = write_edge == transfer_edge ? 1 : 0;
+                    if (apb_irq !== 1'b1) fail({what, ": IO_apb_irq fell, the event was lost"});
+                    check_status(C_STATUS_DROPPED, 32'h0, what);
+                end else begin
+                    order = 2;
+                    if (apb_irq !== 1'b0 || irq_fall_edge != write_edge + 1) begin
+                        fail($sformatf("%s: IO_apb_irq %b, fell at %0d, expected a fall at %0d", what, apb_irq,
+                                       irq_fall_edge, write_edge + 1));
+                    end
+                    check_status(32'h0, 32'h0, what);
+                end
+            end
+            // the write first, then the event
+            1: begin
+                if (irq_rises != rises + 1 || apb_irq !== 1'b1) begin
+                    fail($sformatf("%s: IO_apb_irq rose %0d times and is %b, expected once and 1", what, irq_rises - rises, apb_irq));
+                end else if (irq_rise_edge == write_edge + 1) begin
+                    order = 1;
+                end else if (irq_rise_edge > write_edge + 1) begin
+                    order = 0;
+                end else begin
+                    fail({what, ": IO_apb_irq rose before the enable was written"});
+                end
+                check_status(C_STATUS_DROPPED, 32'h0, what);
+                irq_write_check(C_ADDR_STATUS, C_STATUS_DROPPED, 1'b1, 1'b0, {what, ", then a write of 1"});
+                irq_enable_write(6'h0, what);
+            end
+            default: begin
+                if (irq_rises == rises) begin
+                    order = 1;
+                end else if (irq_rises == rises + 1 && transfer_edge < write_edge && irq_fall_edge == write_edge + 1) begin
+                    order = 0;
+                end else begin
+                    fail($sformatf("%s: IO_apb_irq rose %0d times and fell at %0d, expected no rise or a fall at %0d",
+                                   what, irq_rises - rises, irq_fall_edge, write_edge + 1));
+                end
+                if (apb_irq !== 1'b0) fail({what, ": IO_apb_irq high after the enable was cleared"});
+                check_status(C_STATUS_DROPPED, 32'h0, what);
+                irq_write_check(C_ADDR_IRQ_ENABLE, C_STATUS_DROPPED, 1'b0, 1'b1, {what, ", then the enable set"});
+            end
+        endcase
+        apb_write(C_ADDR_STATUS, C_STATUS_DROPPED);
+    endtask
+
+    task automatic irq_collisions();
+        int order;
+        int count [3][3];
+
+        core_wait(1);
+        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
+        apb_write(C_ADDR_STATUS, C_STATUS_MASK | C_STATUS_FRAME_DONE);
+        foreach (count[kind, order]) count[kind][order] = 0;
+        for (int kind = 0; kind < 3; kind++) begin
+            irq_enable_write(kind == 1 ? 6'h0 : C_STATUS_DROPPED, "collisions");
+            for (int trial = 0; trial < C_COLLISION_TRIALS; trial++) begin
+                irq_collision_step(kind, trial % 10, order);
+                if (order >= 0) count[kind][order]++;
+            end
+        end
+        $display("collisions, write before / at or after / after the transfer: STATUS %0d %0d %0d, enable set %0d %0d, enable cleared %0d %0d",
+                 count[0][0], count[0][1], count[0][2], count[1][0], count[1][1], count[2][0], count[2][1]);
+        if (count[0][0] == 0 || count[0][1] == 0 || count[0][2] == 0) begin
+            fail("a write of 1 to STATUS was not seen before, at and after the transfer that sets the bit");
+        end
+        if (count[1][0] == 0 || count[1][1] == 0 || count[2][0] == 0 || count[2][1] == 0) begin
+            fail("a write to IRQ_ENABLE was not seen on both sides of the transfer that sets the bit");
+        end
+        irq_enable_write(6'h0, "after the collisions");
+    endtask
+
+    // TEST STEP: BIT 5 AT THE END OF A WHOLE FRAME
+    // Called as the last beat of the frame transfers, with only bit 5 enabled.
+    task automatic irq_frame_done_check(input string what);
+        longint edges;
+
+        if (frames_done != 1) fail($sformatf("%s: %0d frames seen at the depth port, expected 1", what, frames_done));
+        check_status_after(frame_done_time, C_STATUS_FRAME_DONE, C_STATUS_MASK, what);
+        edges = irq_rise_edge - frame_done_apb_edge;
+        $display("%s: last depth beat to IO_apb_irq %0d APB edges", what, edges);
+        if (irq_rises != 1 || edges < C_FRAME_IRQ_FIRST || edges > C_FRAME_IRQ_EDGES) begin
+            fail($sformatf("%s: IO_apb_irq rose %0d times, last at APB edge %0d after the last depth beat, expected once at edge %0d to %0d",
+                           what, irq_rises, edges, C_FRAME_IRQ_FIRST, C_FRAME_IRQ_EDGES));
+        end
+    endtask
+
+    // After the frame: bit 5 cleared by a write of 1, then an APB reset alone with the interrupt high
+    // and a core reset alone, both while the next frame has begun and FRAMES is 1 in the core.
+    task automatic irq_after_frame(input logic [31:0] others);
+        int rises;
+
+        irq_walk("after a whole frame");
+        irq_write_check(C_ADDR_STATUS, C_STATUS_FRAME_DONE, 1'b1, 1'b0, "write of 1 to STATUS bit 5");
+        apb_check(C_ADDR_STATUS, others, "STATUS after a write of 1 to bit 5");
+        irq_write_check(C_ADDR_IRQ_ENABLE, others | C_STATUS_FRAME_DONE, 1'b0, |others[5:0], "enable of the bits left in STATUS");
+
+        reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
+        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE read in the first APB cycle after an APB reset", 1'b1);
+        check_first_access(C_APB_READY_EDGES, "IRQ_ENABLE read in the first APB cycle after an APB reset");
+        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after an APB reset");
+        irq_enable_write(6'h3F, "after an APB reset");
+        rises = irq_rises;
+        wait_ns(C_STATUS_SETTLE_NS);
+        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after the release of an APB reset with FRAMES 1 in the core");
+        apb_check(C_ADDR_FRAMES, 32'h1, "FRAMES after an APB reset");
+
+        core_wait(1);
+        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
+        wait_ns(C_STATUS_SETTLE_NS);
+        apb_check(C_ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after a core reset");
+        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after a core reset with FRAMES 1 in the core");
+        apb_check(C_ADDR_FRAMES, 32'h0, "FRAMES after a core reset");
+        if (irq_rises != rises) fail("IO_apb_irq rose after an APB reset or a core reset with no new event");
+    endtask
+
+    // TEST: BIT 5 ONCE PER FRAME
+    // The two whole frames of early_frame follow each other. Bit 5 is cleared after each one and
+    // must rise again only with the last beat of the next.
+    task automatic test_frames_irq();
+        int          first;
+        int          frames;
+        int          cleared;
+        longint      edges;
+        logic [31:0] required;
+        logic [31:0] allowed;
+
+        load_case(0, "early_frame");
+        first = find_frame_start(0, 0);
+        for (int index = first; index < A_stream_count[0]; index++) begin
+            logic [19:0] record;
+            record = stream_record(0, index);
+            if (record[19:18] == 2'd1 || record[19:18] == 2'd2) abort("early_frame writes a register after its first frame start");
+        end
+        frames = complete_frames(0, A_expect_count[0]);
+        if (frames < 2) abort("early_frame holds fewer than two whole frames");
+        start_design();
+        irq_enable_write(C_STATUS_FRAME_DONE, "frames");
+        open_window(0, 0, A_expect_count[0], 1'b1);
+        play_records(0, 0, first, 1'b0);
+        fork
+            play_records(0, first, A_stream_count[0], 1'b1);
+        join_none
+
+        cleared = 0;
+        while (cleared < frames) begin
+            while (irq_rises == cleared) core_wait(16);
+            edges = irq_rise_edge - frame_done_apb_edge;
+            $display("frame %0d: last depth beat to IO_apb_irq %0d APB edges", cleared + 1, edges);
+            if (frames_done != cleared + 1 || edges < C_FRAME_IRQ_FIRST || edges > C_FRAME_IRQ_EDGES) begin
+                fail($sformatf("IO_apb_irq rise %0d with %0d frames complete, at APB edge %0d after the last beat of the last one",
+                               cleared + 1, frames_done, edges));
+            end
+            check_status(C_STATUS_FRAME_DONE, C_STATUS_MASK, $sformatf("STATUS after frame %0d", cleared + 1));
+            irq_write_check(C_ADDR_STATUS, C_STATUS_FRAME_DONE, 1'b1, 1'b0, $sformatf("bit 5 cleared after frame %0d", cleared + 1));
+            cleared++;
+        end
+
+        wait_for_beats(A_expect_count[0], "early_frame");
+        close_window(A_expect_count[0], "early_frame");
+        wait_ns(C_STATUS_SETTLE_NS);
+        predict_status(0, A_stream_count[0], required, allowed);
+        check_status(required, allowed, "early_frame after bit 5 was cleared");
+        apb_check(C_ADDR_FRAMES, frames, "FRAMES after early_frame");
+        if (irq_rises != frames) fail($sformatf("IO_apb_irq rose %0d times for %0d frames", irq_rises, frames));
+        run_complete = 1'b1;
+    endtask
+
+    // TEST: A CORE RESET AFTER THE LAST BEAT OF A FRAME
+    // Frame 1 of early_rows is played again after each core reset, which is asserted a number of
+    // core edges after the edge that takes the last beat. Inside the loss window the frame may set
+    // bit 5 or be lost, never set it twice. Outside it the bit must be set.
+    localparam real C_LOSS_WINDOW_NS = 520.0;
+
+    task automatic test_frame_loss();
+        int      stop;
+        int      first_offset;
+        int      offset_step;
+        int      offsets;
+        int      seen [2];
+        int      frames;
+        longint  done_edge;
+
+        if (!$value$plusargs("loss_first=%d", first_offset)) first_offset = 0;
+        if (!$value$plusargs("loss_step=%d", offset_step)) offset_step = 3;
+        if (!$value$plusargs("loss_offsets=%d", offsets)) offsets = 18;
+        load_case(0, "early_rows");
+        stop = find_line_end(0, find_frame_start(0, 0), 1);
+        start_design();
+        seen = '{0, 0};
+
+        for (int step = 0; step < offsets; step++) begin
+            int          offset;
+            int          rises;
+            bit          reported;
+            real         offset_ns;
+            logic [31:0] status;
+            string       what;
+
+            offset = first_offset + step * offset_step;
+            irq_enable_write(C_STATUS_FRAME_DONE, "frame loss");
+            rises = irq_rises;
+            frames = frames_done;
+            received_count = 0;
+            open_window(0, 0, C_FRAME_BEATS, 1'b1);
+            play_records(0, 0, stop + 3, 1'b0);
+            wait_for_beats(C_FRAME_BEATS, "early_rows frame 1");
+            if (frames_done != frames + 1) abort("early_rows frame 1 did not complete after a core reset");
+            done_edge = core_cycle;
+            while (core_cycle < done_edge + offset) core_wait(1);
+            offset_ns = $realtime - frame_done_time;
+            reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
+            compare_on = 1'b0;
+            wait_ns(C_STATUS_SETTLE_NS);
+
+            apb_read(C_ADDR_STATUS, status);
+            reported = status[5];
+            what = $sformatf("core reset %0.3f ns after the last beat", offset_ns);
+            if (reported) $display("%s: bit 5 set", what);
+            else $display("%s: bit 5 lost", what);
+            seen[reported]++;
+            if (irq_rises != rises + reported) fail($sformatf("%s: IO_apb_irq rose %0d times", what, irq_rises - rises));
+            if (!reported && offset_ns >= C_LOSS_WINDOW_NS) fail({what, ": frame lost outside the loss window"});
+            irq_write_check(C_ADDR_STATUS, C_STATUS_MASK | C_STATUS_FRAME_DONE, reported, 1'b0, {what, ", STATUS cleared"});
+            wait_ns(C_STATUS_SETTLE_NS);
+            check_status(32'h0, 32'h0, {what, ", a second time"});
+            if (irq_rises != rises + reported) fail({what, ": IO_apb_irq rose again"});
+        end
+        $display("frame loss: %0d frames lost, %0d set bit 5", seen[0], seen[1]);
+        if (seen[0] == 0 || seen[1] == 0) fail("the offsets did not give both a lost and a reported frame");
+        run_complete = 1'b1;
+    endtask
+
     // SETTINGS AND CLOCKS
     initial begin
         $timeformat(-9, 3, " ns", 12);
@@ -1378,6 +1873,7 @@
                 "backpressure": watchdog_us = 20000.0;
                 "reset_sweep":  watchdog_us = 30000.0;
                 "early_rows":   watchdog_us = 20000.0;
+                "frame_loss":   watchdog_us = 600000.0;
                 default:        watchdog_us = 80000.0;
             endcase
         end
@@ -1410,6 +1906,8 @@
             "wrap", "messages", "messages_odd", "messages_flat", "params", "errors", "early_frame", "disable": test_case(test_name);
             "messages_odd_flat": test_cases('{"messages_odd", "messages_flat"});
             "early_rows":   test_early_rows();
+            "frames_irq":   test_frames_irq();
+            "frame_loss":   test_frame_loss();
             "params_tile_row":  test_case_tile_row("params", 1);
             "errors_tile_row":  test_case_tile_row("errors", 1);
             "disable_tile_row": test_case_tile_row("disable", 3);

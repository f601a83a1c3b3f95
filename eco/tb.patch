diff -ruN a/tb/castlegar_bpe_irq_checker.sv b/tb/castlegar_bpe_irq_checker.sv
--- a/tb/castlegar_bpe_irq_checker.sv	2026-12-26 04:05:29.259201976 +0000
+++ b/tb/castlegar_bpe_irq_checker.sv	2026-12-26 04:05:38.416894622 +0000
@@ -19,6 +19,7 @@
 
     localparam logic [9:0] C_STATUS_WORD = 10'h002;
     localparam logic [9:0] C_IRQ_ENABLE_WORD = 10'h00C;
+    localparam logic [9:0] C_IRQ_TEST_WORD = 10'h00D;
 
     initial error_count = 0;
 
@@ -40,14 +41,18 @@
         if (apb_irq !== 1'b0) report("IO_apb_irq not low as the APB reset is asserted");
     end
 
-    // ENABLE AND INTERRUPT MODEL
-    // Sampled at the falling edge after APB edge k. The enables after edge k - 1 and after edge k
-    // follow from the writes that the bench completed, and IO_apb_irq after edge k must equal the
-    // OR of STATUS and the enables after edge k - 1.
+    // ENABLE, FORCE AND INTERRUPT MODEL
+    // Sampled at the falling edge after APB edge k. The enables and force after edge k - 1 and
+    // after edge k follow from the writes that the bench completed, and IO_apb_irq after edge k
+    // must equal force OR the OR of STATUS and the enables after edge k - 1.
     logic [5:0] enable_now = 6'h0;
     logic [5:0] enable_before = 6'h0;
     logic [5:0] enable_written = 6'h0;
     bit         enable_write = 1'b0;
+    logic       force_now = 1'b0;
+    logic       force_before = 1'b0;
+    logic       force_written = 1'b0;
+    bit         force_write = 1'b0;
     bit         clear_write = 1'b0;                 // a clear at the next edge
     bit         clear_now = 1'b0;                   // at edge k
     bit         clear_before = 1'b0;                // at edge k - 1
@@ -59,24 +64,31 @@
         if (apb_rst_n === 1'b0) armed = 1'b1;
         if (armed) begin
             enable_before = enable_now;
+            force_before = force_now;
             clear_before = clear_now;
             clear_now = clear_write;
             if (reset_seen || apb_rst_n !== 1'b1) begin
                 enable_now = 6'h0;
                 enable_before = 6'h0;
-            end else if (enable_write) begin
-                enable_now = enable_written;
+                force_now = 1'b0;
+                force_before = 1'b0;
+            end else begin
+                if (enable_write) enable_now = enable_written;
+                if (force_write) force_now = force_written;
             end
 
             if ($isunknown(apb_irq)) report("IO_apb_irq is unknown");
             if (apb_rst_n !== 1'b1 && apb_irq !== 1'b0) report("IO_apb_irq high during APB reset");
 
             if (apb_rst_n === 1'b1 && !reset_seen) begin
-                if (apb_irq === 1'b1 && enable_before == 6'h0) begin
-                    report("IO_apb_irq high one edge after IRQ_ENABLE was 0");
+                if (apb_irq === 1'b1 && enable_before == 6'h0 && !force_before) begin
+                    report("IO_apb_irq high one edge after IRQ_ENABLE and force were 0");
+                end
+                if (apb_irq !== 1'b1 && force_before) begin
+                    report("IO_apb_irq low one edge after force was 1");
                 end
                 if (last_irq === 1'b1 && apb_irq === 1'b0 && !clear_before) begin
-                    report("IO_apb_irq fell without a write that clears STATUS or IRQ_ENABLE one edge before");
+                    report("IO_apb_irq fell without a write that clears STATUS, IRQ_ENABLE or force one edge before");
                 end
             end
 
@@ -84,19 +96,26 @@
             completing = apb_rst_n === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
             enable_write = completing && apb_pwrite === 1'b1 && apb_paddr[11:2] == C_IRQ_ENABLE_WORD;
             enable_written = apb_pwdata[5:0];
+            force_write = completing && apb_pwrite === 1'b1 && apb_paddr[11:2] == C_IRQ_TEST_WORD;
+            force_written = apb_pwdata[0];
             clear_write = completing && apb_pwrite === 1'b1
                        && ((apb_paddr[11:2] == C_STATUS_WORD && apb_pwdata[5:0] != 6'h0)
-                           || apb_paddr[11:2] == C_IRQ_ENABLE_WORD);
+                           || apb_paddr[11:2] == C_IRQ_ENABLE_WORD
+                           || (apb_paddr[11:2] == C_IRQ_TEST_WORD && apb_pwdata[0] === 1'b0));
 
             // A read returns the registers after the edge before this one, which also give the interrupt now.
             if (completing && apb_pwrite === 1'b0 && !reset_seen) begin
-                if (apb_paddr[11:2] == C_STATUS_WORD && apb_irq !== |(apb_prdata[5:0] & enable_before)) begin
-                    report($sformatf("IO_apb_irq %b with STATUS %02h read and IRQ_ENABLE %02h", apb_irq,
-                                     apb_prdata[5:0], enable_before));
+                if (apb_paddr[11:2] == C_STATUS_WORD
+                    && apb_irq !== (force_before | (|(apb_prdata[5:0] & enable_before)))) begin
+                    report($sformatf("IO_apb_irq %b with STATUS %02h read, IRQ_ENABLE %02h and force %b", apb_irq,
+                                     apb_prdata[5:0], enable_before, force_before));
                 end
                 if (apb_paddr[11:2] == C_IRQ_ENABLE_WORD && apb_prdata !== {26'h0, enable_before}) begin
                     report($sformatf("IRQ_ENABLE reads %08h, expected %08h", apb_prdata, {26'h0, enable_before}));
                 end
+                if (apb_paddr[11:2] == C_IRQ_TEST_WORD && apb_prdata !== {31'h0, force_before}) begin
+                    report($sformatf("IRQ_TEST reads %08h, expected %08h", apb_prdata, {31'h0, force_before}));
+                end
             end
 
             last_irq = apb_irq;
diff -ruN a/tb/castlegar_bpe_tb.sv b/tb/castlegar_bpe_tb.sv
--- a/tb/castlegar_bpe_tb.sv	2026-12-26 04:05:29.259251429 +0000
+++ b/tb/castlegar_bpe_tb.sv	2026-12-26 04:24:33.725441567 +0000
@@ -14,6 +14,7 @@
     localparam logic [11:0] C_ADDR_TURN_MAX  = 12'h028;
     localparam logic [11:0] C_ADDR_FRAMES    = 12'h02C;
     localparam logic [11:0] C_ADDR_IRQ_ENABLE = 12'h030;
+    localparam logic [11:0] C_ADDR_IRQ_TEST  = 12'h034;
 
     localparam logic [31:0] C_ID_VALUE     = 32'hB9E0_0100;
     localparam logic [31:0] C_SMOOTH_RESET = 32'h0000_0602;
@@ -62,6 +63,7 @@
     localparam int  C_PIXEL_READY_EDGES = 3;        // IO_pix_ready rises after a core reset
     localparam int  C_APB_READY_EDGES = 3;          // IO_apb_pready rises after an APB reset
     localparam int  C_CTRL_READY_EDGES = 4;         // IO_apb_pready for a CTRL write after either reset
+    localparam int  C_CORE_RESET_READY_EDGES = 1;   // IO_apb_pready for other accesses after a core reset alone
     localparam int  C_PARAM_APB_EDGES = 2;          // a completed write to the request flop
     localparam int  C_PARAM_CORE_EDGES = 5;         // request to the core shadow
     localparam int  C_PARAM_ACK_APB_EDGES = 3;      // commit to the request falling
@@ -596,6 +598,7 @@
             end
         end
         apb_check(C_ADDR_IRQ_ENABLE, 32'h0, what);
+        apb_check(C_ADDR_IRQ_TEST, 32'h0, what);
     endtask
 
     task automatic write_parameters(input logic [15:0] fields);
@@ -1040,7 +1043,7 @@
         logic        error;
         logic [31:0] smooth;
         logic [31:0] cost;
-        logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
+        logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
         longint      first_probe;
 
         start_design();
@@ -1087,6 +1090,8 @@
         apb_check(C_ADDR_SMOOTH, 32'h0000_0A05, "SMOOTH after unmapped writes");
         apb_check(C_ADDR_COST, 32'h0000_0C03, "COST after unmapped writes");
         apb_check(C_ADDR_STATUS, 32'h0, "STATUS after unmapped writes");
+        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
+        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after unmapped writes");
 
         // STATUS events: beats dropped before a frame, a short line and a long line
         core_wait(1);
@@ -1152,7 +1157,9 @@
         reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
         check_reset_values("after an APB reset");
         irq_register_checks();
+        irq_force_register_checks();
         irq_source_checks();
+        irq_force_checks();
         irq_collisions();
         run_complete = 1'b1;
     endtask
@@ -1304,6 +1311,19 @@
         apb_check(C_ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after a core reset in mid-frame");
         irq_level_check(1'b1, "after a core reset in mid-frame with STATUS bit 4 set");
 
+        // Force alone through a core reset
+        irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b1, 1'b1, "force set before a core reset");
+        irq_write_check(C_ADDR_IRQ_ENABLE, 32'h0, 1'b1, 1'b1, "enables cleared before a core reset with force set");
+        core_wait(1);
+        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
+        apb_check(C_ADDR_IRQ_TEST, 32'h1, "IRQ_TEST read in the first APB cycle after a core reset", 1'b1);
+        check_first_access(C_CORE_RESET_READY_EDGES, "IRQ_TEST read in the first APB cycle after a core reset");
+        irq_level_check(1'b1, "after a core reset with force set");
+        irq_write_check(C_ADDR_IRQ_TEST, 32'h0, 1'b1, 1'b0, "force cleared after a core reset");
+        irq_write_check(C_ADDR_IRQ_ENABLE, 32'h3F, 1'b0, 1'b1, "enables restored after a core reset");
+        apb_write(C_ADDR_CTRL, 32'h1);
+        wait_ns(C_WRITE_SETTLE_NS);
+
         // Next frame uses the written set. Two APB resets alone while it runs must not change it,
         // one with a pixel beat and one with a depth beat waiting as the reset ends.
         open_window(1, 0, C_TILE_ROW_BEATS, 1'b1);
@@ -1316,6 +1336,13 @@
                 apb_check(C_ADDR_CTRL, 32'h0, "CTRL read in the first APB cycle after an APB reset", 1'b1);
                 check_first_access(C_APB_READY_EDGES, "CTRL read in the first APB cycle after an APB reset");
                 check_reset_values("after an APB reset in mid-frame", 1'b1, 1'b0);
+
+                // Force alone through an APB reset
+                irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b0, 1'b1, "force set in mid-frame");
+                reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
+                apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST read in the first APB cycle after an APB reset", 1'b1);
+                check_first_access(C_APB_READY_EDGES, "IRQ_TEST read in the first APB cycle after an APB reset");
+                irq_level_check(1'b0, "after an APB reset with force set");
                 apb_write(C_ADDR_CTRL, 32'h1);
 
                 while (window_beats() < 100) core_wait(1);
@@ -1344,6 +1371,14 @@
                 apb_check(C_ADDR_SMOOTH, C_SMOOTH_RESET, "SMOOTH read issued during an APB reset");
             end
         join
+        irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b0, 1'b1, "force set before an APB reset");
+        fork
+            reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
+            begin
+                #(C_APB_PERIOD_NS);
+                apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST read issued during an APB reset");
+            end
+        join
 
         // Both resets together in mid-frame, then a pixel beat in the first core cycle.
         core_wait(1);
@@ -1401,6 +1436,7 @@
 
         write_parameters(fields);
         irq_enable_write(C_STATUS_DROPPED, what);
+        apb_write(C_ADDR_IRQ_TEST, 32'h1);
         send_pixel({2'b00, 16'h0F0F});
         core_wait(offset);
         reset_pulse(kind != 1, kind != 0, C_RESET_MIN_NS);
@@ -1415,6 +1451,7 @@
         apb_check(C_ADDR_COST, cost_expect, what);
         apb_check(C_ADDR_CTRL, 32'h1, what);
         apb_check(C_ADDR_IRQ_ENABLE, kind == 0 ? C_STATUS_DROPPED : 32'h0, what);
+        apb_check(C_ADDR_IRQ_TEST, kind == 0 ? 32'h1 : 32'h0, what);
         check_status(32'h0, kind == 2 ? 32'h0 : C_STATUS_DROPPED, what);
 
         // the status handshake still works: a beat before the frame start is dropped
@@ -1459,10 +1496,13 @@
     localparam int C_FRAME_IRQ_EDGES = 14;          // last depth beat to IO_apb_irq with bit 5 enabled
     localparam int C_FRAME_IRQ_FIRST = 6;           // earliest such edge, after a request that follows the beat
     localparam int C_COLLISION_TRIALS = 40;
+    localparam int C_FORCE_COLLISION_TRIALS = 64;
+    localparam int C_TRANSFER_CORE_EDGES = 36;      // about one status transfer
 
     logic [5:0] irq_enable_value = 6'h0;            // IRQ_ENABLE as last written
     logic       irq_level = 1'b0;
     int         irq_rises = 0;
+    int         irq_falls = 0;
     longint     irq_rise_edge = -1;
     longint     irq_fall_edge = -1;
 
@@ -1471,7 +1511,10 @@
             irq_rises++;
             irq_rise_edge = apb_cycle;
         end
-        if (apb_irq !== 1'b1 && irq_level === 1'b1) irq_fall_edge = apb_cycle;
+        if (apb_irq !== 1'b1 && irq_level === 1'b1) begin
+            irq_falls++;
+            irq_fall_edge = apb_cycle;
+        end
         irq_level = apb_irq;
     end
 
@@ -1603,6 +1646,87 @@
         apb_check(C_ADDR_STATUS, 32'h0, "STATUS bit 5 without a frame");
     endtask
 
+    // TEST STEP: INTERRUPT TEST REGISTER
+    // Bit 0 alone is held, and neither IRQ_TEST nor the other registers write into each other.
+    task automatic irq_force_register_checks();
+        logic [31:0] value;
+
+        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST reset value");
+        irq_write_check(C_ADDR_IRQ_TEST, 32'hFFFF_FFFE, 1'b0, 1'b0, "IRQ_TEST written FFFFFFFE");
+        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after writing FFFFFFFE");
+        irq_write_check(C_ADDR_IRQ_TEST, 32'h0000_0002, 1'b0, 1'b0, "IRQ_TEST written 00000002");
+        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after writing 00000002");
+        irq_write_check(C_ADDR_IRQ_TEST, 32'hFFFF_FFFF, 1'b0, 1'b1, "IRQ_TEST written FFFFFFFF");
+        apb_check(C_ADDR_IRQ_TEST, 32'h1, "IRQ_TEST after writing FFFFFFFF");
+        apb_check(12'h037, 32'h1, "IRQ_TEST at 037");
+        for (int index = 0; index < C_REGISTERS; index++) begin
+            apb_check(A_REG_ADDRESS[index], A_REG_RESET[index], "register after IRQ_TEST was written FFFFFFFF");
+        end
+        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after IRQ_TEST was written FFFFFFFF");
+        irq_write_check(12'h035, 32'h0000_0001, 1'b1, 1'b1, "IRQ_TEST written 1 at 035");
+        irq_write_check(C_ADDR_IRQ_TEST, 32'h0000_0000, 1'b1, 1'b0, "IRQ_TEST written 0");
+        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after writing 0");
+        for (int round = 0; round < 4; round++) begin
+            value = {16'(random_below(65536)), 16'(random_below(65536))};
+            value[0] = ~round[0];
+            apb_write(C_ADDR_IRQ_TEST, value);
+            apb_check(C_ADDR_IRQ_TEST, value & 32'h1, "IRQ_TEST read back");
+        end
+
+        // writes of ones elsewhere leave force clear
+        apb_write(C_ADDR_IRQ_ENABLE, 32'hFFFF_FFC0);
+        apb_write(C_ADDR_STATUS, 32'hFFFF_FFFF);
+        apb_write(C_ADDR_SMOOTH, 32'hFFFF_FFFF);
+        apb_write(C_ADDR_COST, 32'hFFFF_FFFF);
+        apb_write(C_ADDR_FRAMES, 32'hFFFF_FFFF);
+        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after writes of ones to other registers");
+    endtask
+
+    // TEST STEP: FORCE AGAINST STATUS AND IRQ_ENABLE
+    // Force is set and cleared with STATUS bit 4 clear and set, under enables that leave it off,
+    // cover other bits only, and cover it. The port must take force OR the enabled STATUS bits one
+    // edge after each write.
+    task automatic irq_force_step(input logic [5:0] status, input logic [5:0] enable, input string what);
+        logic level;
+        logic set;
+
+        level = |(status & irq_enable_value);
+        set = |(status & enable);
+        what = $sformatf("%s, STATUS %02h, IRQ_ENABLE %02h", what, status, enable);
+        irq_write_check(C_ADDR_IRQ_ENABLE, {26'h0, enable}, level, set, {what, ", enables written"});
+        irq_write_check(C_ADDR_IRQ_TEST, 32'h0000_0001, set, 1'b1, {what, ", force set"});
+        irq_write_check(C_ADDR_IRQ_TEST, 32'hFFFF_FFFF, 1'b1, 1'b1, {what, ", force set again"});
+        apb_check(C_ADDR_IRQ_TEST, 32'h1, what);
+        irq_write_check(C_ADDR_IRQ_TEST, 32'hFFFF_FFFE, 1'b1, set, {what, ", force cleared"});
+        irq_write_check(C_ADDR_IRQ_TEST, 32'h0000_0000, set, set, {what, ", force cleared again"});
+        apb_check(C_ADDR_IRQ_TEST, 32'h0, what);
+    endtask
+
+    task automatic irq_force_checks();
+        logic [5:0] enables [5] = '{6'h00, 6'h3F, 6'h2F, 6'h10, 6'h00};
+        realtime    event_edge;
+
+        core_wait(1);
+        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
+        wait_ns(C_WRITE_SETTLE_NS);
+        apb_write(C_ADDR_STATUS, C_STATUS_MASK | C_STATUS_FRAME_DONE);
+        apb_check(C_ADDR_STATUS, 32'h0, "STATUS before the force checks");
+        foreach (enables[index]) irq_force_step(6'h00, enables[index], "force with STATUS clear");
+
+        send_pixel({2'b00, 16'h6666});
+        event_edge = $realtime - 1.0;
+        check_status_after(event_edge, C_STATUS_DROPPED, 32'h0, "STATUS bit 4 for the force checks");
+        foreach (enables[index]) irq_force_step(C_STATUS_DROPPED, enables[index], "force with STATUS bit 4 set");
+
+        // with force set, STATUS and IRQ_ENABLE writes keep the port high
+        irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b0, 1'b1, "force set with STATUS bit 4 and no enable");
+        irq_write_check(C_ADDR_IRQ_ENABLE, C_STATUS_DROPPED, 1'b1, 1'b1, "bit 4 enabled with force set");
+        irq_write_check(C_ADDR_STATUS, C_STATUS_DROPPED, 1'b1, 1'b1, "bit 4 cleared with force set");
+        irq_write_check(C_ADDR_IRQ_ENABLE, 32'h0, 1'b1, 1'b1, "enables cleared with force set");
+        irq_write_check(C_ADDR_IRQ_TEST, 32'h0, 1'b1, 1'b0, "force cleared with STATUS and enables clear");
+        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after the force checks");
+    endtask
+
     // TEST STEP: EACH STATUS SOURCE ON THE INTERRUPT
     // Bit 3 needs 240 lines and bit 5 a whole frame, so they are checked in the frame runs.
     task automatic irq_source_step(input int index);
@@ -1648,33 +1772,42 @@
     endtask
 
     // TEST STEP: COLLISIONS AT ONE APB EDGE
-    // A dropped beat sets STATUS bit 4 at the edge C of a status transfer, and a write to STATUS or
-    // IRQ_ENABLE completes at an edge W swept over the edges after the beat. Where IO_apb_irq rises,
-    // it gives C as the edge before.
+    // A dropped beat sets STATUS bit 4 at the edge C of a status transfer, and a write to STATUS,
+    // IRQ_ENABLE or IRQ_TEST completes at an edge W swept over the edges after the beat. Where
+    // IO_apb_irq rises, it gives C as the edge before.
     task automatic irq_collision_step(input int kind, input int delay, output int order);
         int          rises;
+        int          falls;
         longint      write_edge;
         longint      transfer_edge;
         realtime     event_edge;
         logic [31:0] status;
         string       what;
+        string       names [5] = '{"write of 1 to STATUS bit 4", "IRQ_ENABLE set", "IRQ_ENABLE cleared",
+                                   "force cleared with bit 4 enabled", "force set with bit 4 enabled"};
 
+        // The beat of a force collision starts at a random core edge within about one status
+        // transfer, because that outcome does not show which edge the transfer took.
+        if (kind == 3) irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b0, 1'b1, "force set before a collision");
+        if (kind >= 3) core_wait(random_below(C_TRANSFER_CORE_EDGES));
         rises = irq_rises;
+        falls = irq_falls;
         send_pixel({2'b00, 16'h7777});
         event_edge = $realtime - 1.0;
         repeat (delay) @(posedge apb_clk);
         case (kind)
             0: apb_write(C_ADDR_STATUS, C_STATUS_DROPPED);
             1: irq_enable_write(C_STATUS_DROPPED, "collision");
-            default: irq_enable_write(6'h0, "collision");
+            2: irq_enable_write(6'h0, "collision");
+            3: apb_write(C_ADDR_IRQ_TEST, 32'h0);
+            default: apb_write(C_ADDR_IRQ_TEST, 32'h1);
         endcase
         write_edge = apb_cycle_at_done;
         while ($realtime < event_edge + (C_STATUS_APB_EDGES + 2) * C_APB_PERIOD_NS) @(posedge apb_clk);
         core_wait(1);
         transfer_edge = irq_rise_edge - 1;
-        what = $sformatf("%s at APB edge %0d, transfer at %0d",
-                         kind == 0 ? "write of 1 to STATUS bit 4" : kind == 1 ? "IRQ_ENABLE set" : "IRQ_ENABLE cleared",
-                         write_edge, irq_rises == rises ? -1 : transfer_edge);
+        what = $sformatf("%s at APB edge %0d, transfer at %0d", names[kind], write_edge,
+                         irq_rises == rises ? -1 : transfer_edge);
         order = -1;
         case (kind)
             // the bit stays set unless the write comes after the transfer
@@ -1709,7 +1842,7 @@
                 irq_write_check(C_ADDR_STATUS, C_STATUS_DROPPED, 1'b1, 1'b0, {what, ", then a write of 1"});
                 irq_enable_write(6'h0, what);
             end
-            default: begin
+            2: begin
                 if (irq_rises == rises) begin
                     order = 1;
                 end else if (irq_rises == rises + 1 && transfer_edge < write_edge && irq_fall_edge == write_edge + 1) begin
@@ -1722,22 +1855,53 @@
                 check_status(C_STATUS_DROPPED, 32'h0, what);
                 irq_write_check(C_ADDR_IRQ_ENABLE, C_STATUS_DROPPED, 1'b0, 1'b1, {what, ", then the enable set"});
             end
+            // the port stays high if the bit was set at or before W, else it is low from W + 1 to C
+            3: begin
+                if (irq_falls == falls && irq_rises == rises) begin
+                    order = 1;
+                end else if (irq_falls == falls + 1 && irq_fall_edge == write_edge + 1
+                             && irq_rises == rises + 1 && irq_rise_edge > irq_fall_edge) begin
+                    order = 0;
+                end else begin
+                    fail($sformatf("%s: IO_apb_irq fell %0d times, last at %0d, and rose %0d times, last at %0d, expected no fall, or one fall at %0d and one rise after it",
+                                   what, irq_falls - falls, irq_fall_edge, irq_rises - rises, irq_rise_edge, write_edge + 1));
+                end
+                if (apb_irq !== 1'b1) fail({what, ": IO_apb_irq low with bit 4 set and enabled"});
+                check_status(C_STATUS_DROPPED, 32'h0, what);
+                irq_write_check(C_ADDR_STATUS, C_STATUS_DROPPED, 1'b1, 1'b0, {what, ", then a write of 1"});
+            end
+            // the port rises at the earlier of W + 1 and C + 1, once
+            default: begin
+                if (irq_rises != rises + 1 || irq_falls != falls || apb_irq !== 1'b1) begin
+                    fail($sformatf("%s: IO_apb_irq rose %0d times, fell %0d times and is %b, expected one rise and 1",
+                                   what, irq_rises - rises, irq_falls - falls, apb_irq));
+                end else if (irq_rise_edge == write_edge + 1) begin
+                    order = 0;
+                end else if (irq_rise_edge < write_edge + 1) begin
+                    order = 1;
+                end else begin
+                    fail($sformatf("%s: IO_apb_irq rose at %0d, after force was set", what, irq_rise_edge));
+                end
+                check_status(C_STATUS_DROPPED, 32'h0, what);
+                irq_write_check(C_ADDR_IRQ_TEST, 32'h0, 1'b1, 1'b1, {what, ", then force cleared"});
+                irq_write_check(C_ADDR_STATUS, C_STATUS_DROPPED, 1'b1, 1'b0, {what, ", then a write of 1"});
+            end
         endcase
         apb_write(C_ADDR_STATUS, C_STATUS_DROPPED);
     endtask
 
     task automatic irq_collisions();
         int order;
-        int count [3][3];
+        int count [5][3];
 
         core_wait(1);
         reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
         apb_write(C_ADDR_STATUS, C_STATUS_MASK | C_STATUS_FRAME_DONE);
         foreach (count[kind, order]) count[kind][order] = 0;
-        for (int kind = 0; kind < 3; kind++) begin
+        for (int kind = 0; kind < 5; kind++) begin
             irq_enable_write(kind == 1 ? 6'h0 : C_STATUS_DROPPED, "collisions");
-            for (int trial = 0; trial < C_COLLISION_TRIALS; trial++) begin
-                irq_collision_step(kind, trial % 10, order);
+            for (int trial = 0; trial < (kind >= 3 ? C_FORCE_COLLISION_TRIALS : C_COLLISION_TRIALS); trial++) begin
+                irq_collision_step(kind, kind >= 3 ? trial % 12 : trial % 10, order);
                 if (order >= 0) count[kind][order]++;
             end
         end
@@ -1749,6 +1913,11 @@
         if (count[1][0] == 0 || count[1][1] == 0 || count[2][0] == 0 || count[2][1] == 0) begin
             fail("a write to IRQ_ENABLE was not seen on both sides of the transfer that sets the bit");
         end
+        $display("collisions, force cleared before / at or after the transfer %0d %0d, force set at or before / after it %0d %0d",
+                 count[3][0], count[3][1], count[4][0], count[4][1]);
+        if (count[3][0] == 0 || count[3][1] == 0 || count[4][0] == 0 || count[4][1] == 0) begin
+            fail("a write to IRQ_TEST was not seen on both sides of the transfer that sets the bit");
+        end
         irq_enable_write(6'h0, "after the collisions");
     endtask
 

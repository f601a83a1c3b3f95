--- a/scripts/four_state/four_state_tb.sv
+++ b/scripts/four_state/four_state_tb.sv
@@ -133,8 +133,11 @@
         S_penable = 1'b0;
     endtask
 
+    // IRQ_TEST must read 0 without an error after either reset, so its force
+    // bit is sampled for unknowns as well.
     task automatic run_after_release();
         apb_read(12'h000, C_ID, 1'b0);
+        apb_read(12'h034, 32'd0, 1'b0);
         apb_read(12'hFFC, 32'd0, 1'b1);
         repeat (C_RUN_CORE_CYCLES) @(posedge S_core_clk);
     endtask

--- a/scripts/four_state/four_state_tb.sv
+++ b/scripts/four_state/four_state_tb.sv
@@ -21,6 +21,7 @@
     logic [31:0] S_prdata;
     logic        S_pready;
     logic        S_pslverr;
+    logic        S_irq;
     logic        S_pix_ready;
     logic        S_depth_valid;
     logic        S_depth_frame_start;
@@ -50,6 +51,7 @@
         .IO_apb_prdata        (S_prdata),
         .IO_apb_pready        (S_pready),
         .IO_apb_pslverr       (S_pslverr),
+        .IO_apb_irq           (S_irq),
         .IO_depth_valid       (S_depth_valid),
         .IO_depth_ready       (1'b1),
         .IO_depth_data        (S_depth_data),
@@ -83,10 +85,10 @@
             return;
         end
         S_samples++;
-        if ($isunknown({S_pix_ready, S_pready, S_pslverr, S_depth_valid, S_depth_frame_start})) begin
+        if ($isunknown({S_pix_ready, S_pready, S_pslverr, S_irq, S_depth_valid, S_depth_frame_start})) begin
             if (S_failures < 8) begin
-                $display("FOUR-STATE FAIL at %0t (%s): pix_ready %b pready %b pslverr %b depth_valid %b depth_frame_start %b",
-                    $time, clock_name, S_pix_ready, S_pready, S_pslverr, S_depth_valid, S_depth_frame_start);
+                $display("FOUR-STATE FAIL at %0t (%s): pix_ready %b pready %b pslverr %b irq %b depth_valid %b depth_frame_start %b",
+                    $time, clock_name, S_pix_ready, S_pready, S_pslverr, S_irq, S_depth_valid, S_depth_frame_start);
             end
             S_failures++;
         end

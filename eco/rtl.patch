--- a/rtl/apb_slave_block.sv
+++ b/rtl/apb_slave_block.sv
@@ -41,6 +41,7 @@
     localparam logic [9:0]  C_TURN_MAX_ADDR  = 10'h00A;
     localparam logic [9:0]  C_FRAMES_ADDR    = 10'h00B;
     localparam logic [9:0]  C_IRQ_ENABLE_ADDR = 10'h00C;
+    localparam logic [9:0]  C_IRQ_TEST_ADDR  = 10'h00D;
     localparam logic [31:0] C_ID_VALUE       = 32'hB9E0_0100;
 
     // RESET VALUES
@@ -54,6 +55,7 @@
     logic [5:0]  S_status_reg;
     logic [5:0]  S_irq_enable_reg;
     logic        S_irq_reg;
+    logic        S_irq_force_reg;
     logic [3:0]  S_smooth_slope_reg;
     logic [3:0]  S_smooth_trunc_reg;
     logic [3:0]  S_cost_scale_reg;
@@ -115,6 +117,9 @@
             C_IRQ_ENABLE_ADDR: begin
                 S_read_value[5:0] = S_irq_enable_reg;
             end
+            C_IRQ_TEST_ADDR: begin
+                S_read_value[0] = S_irq_force_reg;
+            end
             default: begin
                 S_decode_hit = 1'b0;
             end
@@ -218,11 +223,22 @@
         end
     end
 
+    // INTERRUPT TEST
+    // Force raises the interrupt without a frame. Only an APB reset clears
+    // it; a core reset keeps it, as it keeps the enables.
+    always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
+        if (!I_apb_rst_n) begin
+            S_irq_force_reg <= 1'b0;
+        end else if (S_write_fire && S_word_addr == C_IRQ_TEST_ADDR) begin
+            S_irq_force_reg <= I_pwdata[0];
+        end
+    end
+
     always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
         if (!I_apb_rst_n) begin
             S_irq_reg <= 1'b0;
         end else begin
-            S_irq_reg <= |(S_status_reg & S_irq_enable_reg);
+            S_irq_reg <= S_irq_force_reg | (|(S_status_reg & S_irq_enable_reg));
         end
     end
 

diff --git a/rtl/apb_module.sv b/rtl/apb_module.sv
index 354aa4b..4ba3fcc 100644
--- a/rtl/apb_module.sv
+++ b/rtl/apb_module.sv
@@ -15,6 +15,7 @@ module apb_module (
     output logic [31:0] O_apb_prdata,
     output logic        O_apb_pready,
     output logic        O_apb_pslverr,
+    output logic        O_apb_irq,
 
     output logic        O_enable,
     output logic [3:0]  O_cfg_slope,
@@ -22,7 +23,7 @@ module apb_module (
     output logic [3:0]  O_cfg_scale,
     output logic [3:0]  O_cfg_cap,
 
-    input  logic [4:0]  I_status_event,
+    input  logic [5:0]  I_status_event,
     input  logic [15:0] I_tile_last,
     input  logic [15:0] I_tile_max,
     input  logic [7:0]  I_turn_max,
@@ -39,7 +40,7 @@ module apb_module (
 
     // FIGURES IN THE APB DOMAIN
     logic        S_figure_load;
-    logic [4:0]  S_figure_event;
+    logic [5:0]  S_figure_event;
     logic [15:0] S_figure_tile_last;
     logic [15:0] S_figure_tile_max;
     logic [7:0]  S_figure_turn_max;
@@ -57,6 +58,7 @@ module apb_module (
         .O_prdata           (O_apb_prdata),
         .O_pready           (O_apb_pready),
         .O_pslverr          (O_apb_pslverr),
+        .O_irq              (O_apb_irq),
         .O_enable           (S_enable),
         .O_slope            (S_slope),
         .O_trunc            (S_trunc),
diff --git a/rtl/apb_slave_block.sv b/rtl/apb_slave_block.sv
index 252b671..316a8fc 100644
--- a/rtl/apb_slave_block.sv
+++ b/rtl/apb_slave_block.sv
@@ -12,6 +12,7 @@ module apb_slave_block (
     output logic [31:0] O_prdata,
     output logic        O_pready,
     output logic        O_pslverr,
+    output logic        O_irq,
 
     output logic        O_enable,
     output logic [3:0]  O_slope,
@@ -21,7 +22,7 @@ module apb_slave_block (
     output logic        O_param_change,
 
     input  logic        I_figure_load,
-    input  logic [4:0]  I_figure_event,
+    input  logic [5:0]  I_figure_event,
     input  logic [15:0] I_figure_tile_last,
     input  logic [15:0] I_figure_tile_max,
     input  logic [7:0]  I_figure_turn_max,
@@ -38,6 +39,7 @@ module apb_slave_block (
     localparam logic [9:0]  C_TILE_MAX_ADDR  = 10'h009;
     localparam logic [9:0]  C_TURN_MAX_ADDR  = 10'h00A;
     localparam logic [9:0]  C_FRAMES_ADDR    = 10'h00B;
+    localparam logic [9:0]  C_IRQ_ENABLE_ADDR = 10'h00C;
     localparam logic [31:0] C_ID_VALUE       = 32'hB9E0_0100;
 
     // RESET VALUES
@@ -48,7 +50,9 @@ module apb_slave_block (
 
     // CPU REGISTERS
     logic        S_ctrl_enable_reg;
-    logic [4:0]  S_status_reg;
+    logic [5:0]  S_status_reg;
+    logic [5:0]  S_irq_enable_reg;
+    logic        S_irq_reg;
     logic [3:0]  S_smooth_slope_reg;
     logic [3:0]  S_smooth_trunc_reg;
     logic [3:0]  S_cost_scale_reg;
@@ -85,7 +89,7 @@ module apb_slave_block (
                 S_read_value[0] = S_ctrl_enable_reg;
             end
             C_STATUS_ADDR: begin
-                S_read_value[4:0] = S_status_reg;
+                S_read_value[5:0] = S_status_reg;
             end
             C_SMOOTH_ADDR: begin
                 S_read_value[3:0]  = S_smooth_slope_reg;
@@ -107,6 +111,9 @@ module apb_slave_block (
             C_FRAMES_ADDR: begin
                 S_read_value[15:0] = S_frames_reg;
             end
+            C_IRQ_ENABLE_ADDR: begin
+                S_read_value[5:0] = S_irq_enable_reg;
+            end
             default: begin
                 S_decode_hit = 1'b0;
             end
@@ -193,13 +200,33 @@ module apb_slave_block (
     // A new event wins over a write of 1 to the same bit in the same cycle.
     always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
         if (!I_apb_rst_n) begin
-            S_status_reg <= 5'd0;
+            S_status_reg <= 6'd0;
         end else begin
-            S_status_reg <= (S_status_reg & ~((S_write_fire && S_word_addr == C_STATUS_ADDR) ? I_pwdata[4:0] : 5'd0))
-                          | (I_figure_load ? I_figure_event : 5'd0);
+            S_status_reg <= (S_status_reg & ~((S_write_fire && S_word_addr == C_STATUS_ADDR) ? I_pwdata[5:0] : 6'd0))
+                          | (I_figure_load ? I_figure_event : 6'd0);
         end
     end
 
+    // INTERRUPT
+    // Only an APB reset clears the enables; a core reset keeps them.
+    always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
+        if (!I_apb_rst_n) begin
+            S_irq_enable_reg <= 6'd0;
+        end else if (S_write_fire && S_word_addr == C_IRQ_ENABLE_ADDR) begin
+            S_irq_enable_reg <= I_pwdata[5:0];
+        end
+    end
+
+    always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
+        if (!I_apb_rst_n) begin
+            S_irq_reg <= 1'b0;
+        end else begin
+            S_irq_reg <= |(S_status_reg & S_irq_enable_reg);
+        end
+    end
+
+    assign O_irq = S_irq_reg;
+
     // PERFORMANCE COPIES
     always_ff @(posedge I_apb_clk or negedge I_link_rst_n) begin
         if (!I_link_rst_n) begin
diff --git a/rtl/apb_status_block.sv b/rtl/apb_status_block.sv
index abfb081..d4221a5 100644
--- a/rtl/apb_status_block.sv
+++ b/rtl/apb_status_block.sv
@@ -5,25 +5,25 @@ module apb_status_block (
     input  logic        I_apb_clk,
     input  logic        I_apb_link_rst_n,
 
-    input  logic [4:0]  I_status_event,
+    input  logic [5:0]  I_status_event,
     input  logic [15:0] I_tile_last,
     input  logic [15:0] I_tile_max,
     input  logic [7:0]  I_turn_max,
     input  logic [15:0] I_frames,
 
     output logic        O_figure_load,
-    output logic [4:0]  O_figure_event,
+    output logic [5:0]  O_figure_event,
     output logic [15:0] O_figure_tile_last,
     output logic [15:0] O_figure_tile_max,
     output logic [7:0]  O_figure_turn_max,
     output logic [15:0] O_figure_frames
 );
 
-    // Set layout: {frames, turn_max, tile_max, tile_last, events}
-    localparam int C_WIDTH = 61;
+    // Set layout: {frame event, frames, turn_max, tile_max, tile_last, events 4:0}
+    localparam int C_WIDTH = 62;
 
     // CORE SIDE
-    logic [4:0]         S_event_pending;
+    logic [5:0]         S_event_pending;
     logic [C_WIDTH-1:0] S_figure_hold;
     logic               S_figure_req;
     logic               S_ack_sync;
@@ -45,7 +45,7 @@ module apb_status_block (
 
     always_ff @(posedge I_core_clk or negedge I_core_link_rst_n) begin
         if (!I_core_link_rst_n) begin
-            S_event_pending <= 5'd0;
+            S_event_pending <= 6'd0;
             S_figure_hold   <= '0;
             S_figure_req    <= 1'b0;
         end else begin
@@ -55,7 +55,7 @@ module apb_status_block (
                 S_event_pending <= S_event_pending | I_status_event;
             end
             if (S_send) begin
-                S_figure_hold <= {I_frames, I_turn_max, I_tile_max, I_tile_last, S_event_pending};
+                S_figure_hold <= {S_event_pending[5], I_frames, I_turn_max, I_tile_max, I_tile_last, S_event_pending[4:0]};
             end
             if (S_send) begin
                 S_figure_req <= 1'b1;
@@ -111,7 +111,7 @@ module apb_status_block (
     end
 
     assign O_figure_load      = S_commit;
-    assign O_figure_event     = S_figure_2buf[4:0];
+    assign O_figure_event     = {S_figure_2buf[61], S_figure_2buf[4:0]};
     assign O_figure_tile_last = S_figure_2buf[20:5];
     assign O_figure_tile_max  = S_figure_2buf[36:21];
     assign O_figure_turn_max  = S_figure_2buf[44:37];
diff --git a/rtl/castlegar_bpe_top.sv b/rtl/castlegar_bpe_top.sv
index e7094af..8876807 100644
--- a/rtl/castlegar_bpe_top.sv
+++ b/rtl/castlegar_bpe_top.sv
@@ -24,6 +24,7 @@ module castlegar_bpe_top (
     output logic [31:0] IO_apb_prdata,
     output logic        IO_apb_pready,
     output logic        IO_apb_pslverr,
+    output logic        IO_apb_irq,
 
     output logic        IO_depth_valid,
     input  logic        IO_depth_ready,
@@ -44,6 +45,7 @@ module castlegar_bpe_top (
     logic [3:0]        S_cfg_scale;
     logic [3:0]        S_cfg_cap;
     logic [4:0]        S_status_event;
+    logic [5:0]        S_apb_event;
     logic [15:0]       S_tile_last;
     logic [15:0]       S_tile_max;
     logic [7:0]        S_turn_max;
@@ -141,6 +143,9 @@ module castlegar_bpe_top (
     );
 
     // APB REGISTERS
+    // Frame completion joins the status events as bit 5.
+    assign S_apb_event = {S_frame_done, S_status_event};
+
     apb_module U_cpu_apb_module (
         .I_apb_clk         (IO_apb_clk),
         .I_apb_rst_n       (S_apb_rst_n),
@@ -156,12 +161,13 @@ module castlegar_bpe_top (
         .O_apb_prdata      (IO_apb_prdata),
         .O_apb_pready      (IO_apb_pready),
         .O_apb_pslverr     (IO_apb_pslverr),
+        .O_apb_irq         (IO_apb_irq),
         .O_enable          (S_enable),
         .O_cfg_slope       (S_cfg_slope),
         .O_cfg_trunc       (S_cfg_trunc),
         .O_cfg_scale       (S_cfg_scale),
         .O_cfg_cap         (S_cfg_cap),
-        .I_status_event    (S_status_event),
+        .I_status_event    (S_apb_event),
         .I_tile_last       (S_tile_last),
         .I_tile_max        (S_tile_max),
         .I_turn_max        (S_turn_max),

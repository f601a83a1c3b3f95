--- a/design.json
+++ b/design.json
@@ -60,6 +60,7 @@
     "files": [
       "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
       "tb/castlegar_bpe_checker.sv",
+      "tb/castlegar_bpe_irq_checker.sv",
       "tb/castlegar_bpe_tb.sv"
     ],
     "inc": [],

diff --git a/constraints/castlegar_bpe_top.func.sdc b/constraints/castlegar_bpe_top.func.sdc
index 555f3c7..d5bc46a 100644
--- a/constraints/castlegar_bpe_top.func.sdc
+++ b/constraints/castlegar_bpe_top.func.sdc
@@ -53,7 +53,7 @@ set apb_outside [at_mean_arrival apb_clk]
 set apb_in [get_ports {IO_apb_paddr[*] IO_apb_psel IO_apb_penable IO_apb_pwrite IO_apb_pwdata[*]}]
 set_input_delay {*}$apb_outside -max 20.0 $apb_in
 set_input_delay {*}$apb_outside -min 0.0 $apb_in
-set apb_out [get_ports {IO_apb_prdata[*] IO_apb_pready IO_apb_pslverr}]
+set apb_out [get_ports {IO_apb_prdata[*] IO_apb_pready IO_apb_pslverr IO_apb_irq}]
 set_output_delay {*}$apb_outside -max 20.0 $apb_out
 set_output_delay {*}$apb_outside -min 0.0 $apb_out
 
diff --git a/constraints/castlegar_bpe_top.shift.sdc b/constraints/castlegar_bpe_top.shift.sdc
index 08f21de..6faf936 100644
--- a/constraints/castlegar_bpe_top.shift.sdc
+++ b/constraints/castlegar_bpe_top.shift.sdc
@@ -55,7 +55,7 @@ set apb_in [get_ports {IO_apb_paddr[*] IO_apb_psel IO_apb_penable IO_apb_pwrite
     IO_apb_pwdata[*] IO_scan_in[9]}]
 set_input_delay {*}$apb_outside -max 20.0 $apb_in
 set_input_delay {*}$apb_outside -min 0.0 $apb_in
-set apb_out [get_ports {IO_apb_prdata[*] IO_apb_pready IO_apb_pslverr IO_scan_out[9]}]
+set apb_out [get_ports {IO_apb_prdata[*] IO_apb_pready IO_apb_pslverr IO_apb_irq IO_scan_out[9]}]
 set_output_delay {*}$apb_outside -max 20.0 $apb_out
 set_output_delay {*}$apb_outside -min 0.0 $apb_out
 

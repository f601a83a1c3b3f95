include = "signoff/castlegar_bpe_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/castlegar_bpe_top/synth/castlegar_bpe_top.v"
def = "build/castlegar_bpe_top/final/castlegar_bpe_top.def"
gds = "build/castlegar_bpe_top/final/castlegar_bpe_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/castlegar_bpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/castlegar_bpe_top.shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/castlegar_bpe_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "column_module"
lef = "build/column_module/abstract/column_module.lef"
gds = "build/column_module/final/column_module.gds"
lib = { slow = "build/column_module/abstract/column_module_slow.lib", typical = "build/column_module/abstract/column_module_typ.lib", fast = "build/column_module/abstract/column_module_fast.lib" }

[[timing.macro_pin]]
name = ["*M_buffer_sram/addr0*", "*M_buffer_sram/wmask0*", "*M_store_sram/addr0*"]
reason = "the SRAM's typical view limits address and mask slew to 0.04 ns, which no cell meets at ss_100C_1v60; the SDC holds these pins to 0.75 ns and launch registers sit beside them"

# SCAN PORTS IN FUNCTIONAL MODE
# The chain ends keep the pixel stream's budget on core_clk and the APB
# budget on apb_clk (chain 9).
[[timing.port]]
name = "IO_scan_in[9]"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "IO_scan_out[9]"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "IO_scan_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["IO_core_rst_n", "IO_apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["IO_core_rst_n", "IO_apb_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses every reset synchronizer to its port, which the tester holds steady during shift"

# SCAN
[[inserted]]
hold = { IO_scan_en = 0, IO_scan_mode = 0 }
ports = ["IO_scan_in*", "IO_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

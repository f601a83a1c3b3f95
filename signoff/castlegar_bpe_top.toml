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

# UNREAD INPUTS
# The register map ignores address bits 1:0 and every write-data bit that no
# register field holds (interface notes, register map).
[[allow]]
what = "unread_input"
names = ["IO_apb_paddr[0]", "IO_apb_paddr[1]", "IO_apb_pwdata[5]", "IO_apb_pwdata[6]", "IO_apb_pwdata[7]", "IO_apb_pwdata[12]", "IO_apb_pwdata[13]", "IO_apb_pwdata[14]", "IO_apb_pwdata[15]", "IO_apb_pwdata[16]", "IO_apb_pwdata[17]", "IO_apb_pwdata[18]", "IO_apb_pwdata[19]", "IO_apb_pwdata[20]", "IO_apb_pwdata[21]", "IO_apb_pwdata[22]", "IO_apb_pwdata[23]", "IO_apb_pwdata[24]", "IO_apb_pwdata[25]", "IO_apb_pwdata[26]", "IO_apb_pwdata[27]", "IO_apb_pwdata[28]", "IO_apb_pwdata[29]", "IO_apb_pwdata[30]", "IO_apb_pwdata[31]"]
reason = "bits 1:0 of the byte address and write-data bits outside every register field are ignored by the register map"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["U_cpu_apb_module.U_figure_apb_status_block.S_figure_ack", "U_cpu_apb_module.U_figure_apb_status_block.S_figure_req", "U_cpu_apb_module.U_set_apb_param_block.S_param_ack", "U_cpu_apb_module.U_set_apb_param_block.S_param_req"]
modes = ["func"]
reason = "request and acknowledge of the parameter and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["U_cpu_apb_module.U_set_apb_param_block.S_param_hold"]
to = ["U_cpu_apb_module.U_set_apb_param_block.S_param_1buf"]
modes = ["func"]
reason = "the parameter set is held while the request is up and sampled only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["U_cpu_apb_module.U_figure_apb_status_block.S_figure_hold"]
to = ["U_cpu_apb_module.U_figure_apb_status_block.S_figure_1buf"]
modes = ["func"]
reason = "status events and figures are held while the request is up and sampled only while the synchronized request is up"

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

include = "signoff/column_module.limits.toml"
design = "designs/column_module.json"
patience = 2

[files]
synth = "build/column_module/synth/column_module.v"
def = "build/column_module/final/column_module.def"
gds = "build/column_module/final/column_module.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/column_module.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/column_module.shift.sdc"]

# PORT BUDGETS
# Every port is registered beside its pin: 30% of the period inside the
# partition, 70% outside, in each of the four placements.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 28.0]
output_ns = [0.0, 28.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["I_rst_n"]
modes = ["func"]
reason = "the top's synchronized core reset, re-registered by the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["I_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizer to the port, which the tester holds steady during shift"

# SCAN
[[inserted]]
hold = { I_scan_en = 0, I_scan_mode = 0 }
ports = ["I_scan_in*", "O_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

include = "signoff/castlegar_bpe_top.limits.toml"
design = "build/eco/src/design.json"
patience = 4

# Release 1.4 is a metal-only change on release 1.3's routed top, made by the
# ECO stage on the spares of the APB group. The partition keeps its release
# 1.3 sign-off on its unchanged GDS.
[files]
synth = "build/eco/synth/castlegar_bpe_top.v"
def = "build/eco/final/castlegar_bpe_top.def"
gds = "build/eco/final/castlegar_bpe_top.gds"

# FROZEN LAYOUT
# Placement and base layers hold every cell of release 1.3 in its place,
# spares and fill included, and the pins, ports and outline stay. The netlist
# and logic are left out, because the change rewires spares and splits nets.
# The clock tree keeps its cells and places and gains one apb_clk sink, the
# force register. Of the held masks, only via4 and met5 stay untouched. Each
# new pin lands an mcon via on the cell's li1 pin, so li1 changes at every
# rewired pin. The scan link net11155 from chain 9's first flop is cut, and its
# old route ran on met4 through via3, which goes with it; the new routes use
# met1 to met3 alone (run record of release 1.4).
[frozen]
start = "build/castlegar_bpe_top/final/castlegar_bpe_top.def"
keep = ["outline", "placement", "base_layers", "pins", "pin_order", "ports", "clock_tree"]
layers = ["via4", "met5"]
except = ["spare_apb_3_sdfrtp_1"]
reason = "the force register is the used spare flop spare_apb_3_sdfrtp_1, moved from its tie onto clknet_leaf_5_IO_apb_clk as one new sink"

# ECO GOALS
# Any cell added, removed, resized or moved fails, and so does any net that
# the router moved beyond those that the change list touches (run record).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 29                           # the change list's touched nets: 12 new, 8 cut, 9 extended

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/castlegar_bpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/castlegar_bpe_top.shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/castlegar_bpe_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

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
names = ["IO_apb_paddr[0]", "IO_apb_paddr[1]", "IO_apb_pwdata[6]", "IO_apb_pwdata[7]", "IO_apb_pwdata[12]", "IO_apb_pwdata[13]", "IO_apb_pwdata[14]", "IO_apb_pwdata[15]", "IO_apb_pwdata[16]", "IO_apb_pwdata[17]", "IO_apb_pwdata[18]", "IO_apb_pwdata[19]", "IO_apb_pwdata[20]", "IO_apb_pwdata[21]", "IO_apb_pwdata[22]", "IO_apb_pwdata[23]", "IO_apb_pwdata[24]", "IO_apb_pwdata[25]", "IO_apb_pwdata[26]", "IO_apb_pwdata[27]", "IO_apb_pwdata[28]", "IO_apb_pwdata[29]", "IO_apb_pwdata[30]", "IO_apb_pwdata[31]"]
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

# POWER FEEDS
# Generated by scripts/power_feeds.py from the routed layouts (make power-feeds).
# Feed points are the ends of the met4 and met5 straps at the edge of the grid, where the chip's ring meets them.
[power]
sources.VDD = [
    ["met4", 50.830, 14.160], ["met4", 50.830, 1819.120], ["met4", 105.110, 14.160], ["met4", 105.110, 1819.120],
    ["met4", 159.390, 14.160], ["met4", 159.390, 1819.120], ["met4", 213.670, 14.160], ["met4", 213.670, 1819.120],
    ["met4", 267.950, 14.160], ["met4", 267.950, 1819.120], ["met4", 322.230, 14.160], ["met4", 322.230, 1819.120],
    ["met4", 376.510, 14.160], ["met4", 376.510, 1819.120], ["met4", 430.790, 14.160], ["met4", 430.790, 1819.120],
    ["met4", 485.070, 14.160], ["met4", 485.070, 1819.120], ["met4", 539.350, 14.160], ["met4", 539.350, 1819.120],
    ["met4", 593.630, 14.160], ["met4", 593.630, 1819.120], ["met4", 647.910, 14.160], ["met4", 647.910, 1819.120],
    ["met4", 702.190, 14.160], ["met4", 702.190, 1819.120], ["met4", 756.470, 14.160], ["met4", 756.470, 1819.120],
    ["met4", 810.750, 14.160], ["met4", 810.750, 1819.120], ["met4", 865.030, 14.160], ["met4", 865.030, 1819.120],
    ["met4", 919.310, 14.160], ["met4", 919.310, 1819.120], ["met4", 973.590, 14.160], ["met4", 973.590, 1819.120],
    ["met4", 1027.870, 14.160], ["met4", 1027.870, 1819.120], ["met4", 1082.150, 14.160], ["met4", 1082.150, 1819.120],
    ["met4", 1136.430, 14.160], ["met4", 1136.430, 1819.120], ["met4", 1190.710, 14.160], ["met4", 1190.710, 1819.120],
    ["met4", 1244.990, 14.160], ["met4", 1244.990, 1819.120], ["met4", 1299.270, 14.160], ["met4", 1299.270, 1819.120],
    ["met4", 1353.550, 14.160], ["met4", 1353.550, 1819.120], ["met4", 1407.830, 14.160], ["met4", 1407.830, 1819.120],
    ["met4", 1462.110, 14.160], ["met4", 1462.110, 1819.120], ["met4", 1516.390, 14.160], ["met4", 1516.390, 1819.120],
    ["met4", 1570.670, 14.160], ["met4", 1570.670, 1819.120], ["met4", 1624.950, 14.160], ["met4", 1624.950, 1819.120],
    ["met4", 1679.230, 14.160], ["met4", 1679.230, 1819.120], ["met4", 1733.510, 14.160], ["met4", 1733.510, 1819.120],
    ["met4", 1787.790, 14.160], ["met4", 1787.790, 1819.120], ["met4", 1842.070, 14.160], ["met4", 1842.070, 1819.120],
    ["met4", 1896.350, 14.160], ["met4", 1896.350, 1819.120], ["met4", 1950.630, 14.160], ["met4", 1950.630, 1819.120],
    ["met4", 2004.910, 14.160], ["met4", 2004.910, 1819.120], ["met4", 2059.190, 14.160], ["met4", 2059.190, 1819.120],
    ["met4", 2113.470, 14.160], ["met4", 2113.470, 1819.120], ["met4", 2167.750, 14.160], ["met4", 2167.750, 1819.120],
    ["met4", 2222.030, 14.160], ["met4", 2222.030, 1819.120], ["met4", 2276.310, 14.160], ["met4", 2276.310, 1819.120],
    ["met4", 2330.590, 14.160], ["met4", 2330.590, 1819.120], ["met4", 2384.870, 14.160], ["met4", 2384.870, 1819.120],
    ["met4", 2439.150, 14.160], ["met4", 2439.150, 1819.120], ["met4", 2493.430, 14.160], ["met4", 2493.430, 1819.120],
    ["met4", 2547.710, 14.160], ["met4", 2547.710, 1819.120], ["met4", 2601.990, 14.160], ["met4", 2601.990, 1819.120],
    ["met4", 2656.270, 14.160], ["met4", 2656.270, 1819.120], ["met4", 2710.550, 14.160], ["met4", 2710.550, 1819.120],
    ["met4", 2764.830, 14.160], ["met4", 2764.830, 1819.120], ["met4", 2819.110, 14.160], ["met4", 2819.110, 1819.120],
    ["met4", 2873.390, 14.160], ["met4", 2873.390, 1819.120], ["met4", 2927.670, 14.160], ["met4", 2927.670, 1819.120],
    ["met4", 2981.950, 14.160], ["met4", 2981.950, 1819.120], ["met4", 3036.230, 14.160], ["met4", 3036.230, 1819.120],
    ["met4", 3090.510, 14.160], ["met4", 3090.510, 1819.120], ["met4", 3144.790, 14.160], ["met4", 3144.790, 1819.120],
    ["met4", 3199.070, 14.160], ["met4", 3199.070, 1819.120], ["met4", 3253.350, 14.160], ["met4", 3253.350, 1819.120],
    ["met4", 3307.630, 14.160], ["met4", 3307.630, 1819.120], ["met4", 3361.910, 14.160], ["met4", 3361.910, 1819.120],
    ["met4", 3416.190, 14.160], ["met4", 3416.190, 1819.120], ["met4", 3470.470, 14.160], ["met4", 3470.470, 1819.120],
    ["met4", 3524.750, 14.160], ["met4", 3524.750, 1819.120], ["met4", 3579.030, 14.160], ["met4", 3579.030, 1819.120],
    ["met4", 3633.310, 14.160], ["met4", 3633.310, 1819.120], ["met5", 10.920, 38.080], ["met5", 10.920, 65.280],
    ["met5", 10.920, 92.480], ["met5", 10.920, 119.680], ["met5", 10.920, 146.880], ["met5", 10.920, 174.080],
    ["met5", 10.920, 201.280], ["met5", 10.920, 228.480], ["met5", 10.920, 255.680], ["met5", 10.920, 282.880],
    ["met5", 10.920, 310.080], ["met5", 10.920, 337.280], ["met5", 10.920, 364.480], ["met5", 10.920, 391.680],
    ["met5", 10.920, 418.880], ["met5", 10.920, 446.080], ["met5", 10.920, 473.280], ["met5", 10.920, 500.480],
    ["met5", 10.920, 527.680], ["met5", 10.920, 554.880], ["met5", 10.920, 582.080], ["met5", 10.920, 609.280],
    ["met5", 10.920, 636.480], ["met5", 10.920, 663.680], ["met5", 10.920, 690.880], ["met5", 10.920, 718.080],
    ["met5", 10.920, 745.280], ["met5", 10.920, 772.480], ["met5", 10.920, 799.680], ["met5", 10.920, 826.880],
    ["met5", 10.920, 854.080], ["met5", 10.920, 881.280], ["met5", 10.920, 908.480], ["met5", 10.920, 935.680],
    ["met5", 10.920, 962.880], ["met5", 10.920, 990.080], ["met5", 10.920, 1017.280], ["met5", 10.920, 1044.480],
    ["met5", 10.920, 1071.680], ["met5", 10.920, 1098.880], ["met5", 10.920, 1126.080], ["met5", 10.920, 1153.280],
    ["met5", 10.920, 1180.480], ["met5", 10.920, 1207.680], ["met5", 10.920, 1234.880], ["met5", 10.920, 1262.080],
    ["met5", 10.920, 1289.280], ["met5", 10.920, 1316.480], ["met5", 10.920, 1343.680], ["met5", 10.920, 1370.880],
    ["met5", 10.920, 1398.080], ["met5", 10.920, 1425.280], ["met5", 10.920, 1452.480], ["met5", 10.920, 1479.680],
    ["met5", 10.920, 1506.880], ["met5", 10.920, 1534.080], ["met5", 10.920, 1561.280], ["met5", 10.920, 1588.480],
    ["met5", 10.920, 1615.680], ["met5", 10.920, 1642.880], ["met5", 10.920, 1670.080], ["met5", 10.920, 1697.280],
    ["met5", 10.920, 1724.480], ["met5", 10.920, 1751.680], ["met5", 10.920, 1778.880], ["met5", 10.920, 1806.080],
    ["met5", 3655.280, 38.080], ["met5", 3655.280, 65.280], ["met5", 3655.280, 92.480], ["met5", 3655.280, 119.680],
    ["met5", 3655.280, 146.880], ["met5", 3655.280, 174.080], ["met5", 3655.280, 201.280], ["met5", 3655.280, 228.480],
    ["met5", 3655.280, 255.680], ["met5", 3655.280, 282.880], ["met5", 3655.280, 310.080], ["met5", 3655.280, 337.280],
    ["met5", 3655.280, 364.480], ["met5", 3655.280, 391.680], ["met5", 3655.280, 418.880], ["met5", 3655.280, 446.080],
    ["met5", 3655.280, 473.280], ["met5", 3655.280, 500.480], ["met5", 3655.280, 527.680], ["met5", 3655.280, 554.880],
    ["met5", 3655.280, 582.080], ["met5", 3655.280, 609.280], ["met5", 3655.280, 636.480], ["met5", 3655.280, 663.680],
    ["met5", 3655.280, 690.880], ["met5", 3655.280, 718.080], ["met5", 3655.280, 745.280], ["met5", 3655.280, 772.480],
    ["met5", 3655.280, 799.680], ["met5", 3655.280, 826.880], ["met5", 3655.280, 854.080], ["met5", 3655.280, 881.280],
    ["met5", 3655.280, 908.480], ["met5", 3655.280, 935.680], ["met5", 3655.280, 962.880], ["met5", 3655.280, 990.080],
    ["met5", 3655.280, 1017.280], ["met5", 3655.280, 1044.480], ["met5", 3655.280, 1071.680], ["met5", 3655.280, 1098.880],
    ["met5", 3655.280, 1126.080], ["met5", 3655.280, 1153.280], ["met5", 3655.280, 1180.480], ["met5", 3655.280, 1207.680],
    ["met5", 3655.280, 1234.880], ["met5", 3655.280, 1262.080], ["met5", 3655.280, 1289.280], ["met5", 3655.280, 1316.480],
    ["met5", 3655.280, 1343.680], ["met5", 3655.280, 1370.880], ["met5", 3655.280, 1398.080], ["met5", 3655.280, 1425.280],
    ["met5", 3655.280, 1452.480], ["met5", 3655.280, 1479.680], ["met5", 3655.280, 1506.880], ["met5", 3655.280, 1534.080],
    ["met5", 3655.280, 1561.280], ["met5", 3655.280, 1588.480], ["met5", 3655.280, 1615.680], ["met5", 3655.280, 1642.880],
    ["met5", 3655.280, 1670.080], ["met5", 3655.280, 1697.280], ["met5", 3655.280, 1724.480], ["met5", 3655.280, 1751.680],
    ["met5", 3655.280, 1778.880], ["met5", 3655.280, 1806.080],
]
sources.VSS = [
    ["met4", 23.690, 11.440], ["met4", 23.690, 1821.840], ["met4", 77.970, 11.440], ["met4", 77.970, 1821.840],
    ["met4", 132.250, 11.440], ["met4", 132.250, 1821.840], ["met4", 186.530, 11.440], ["met4", 186.530, 1821.840],
    ["met4", 240.810, 11.440], ["met4", 240.810, 1821.840], ["met4", 295.090, 11.440], ["met4", 295.090, 1821.840],
    ["met4", 349.370, 11.440], ["met4", 349.370, 1821.840], ["met4", 403.650, 11.440], ["met4", 403.650, 1821.840],
    ["met4", 457.930, 11.440], ["met4", 457.930, 1821.840], ["met4", 512.210, 11.440], ["met4", 512.210, 1821.840],
    ["met4", 566.490, 11.440], ["met4", 566.490, 1821.840], ["met4", 620.770, 11.440], ["met4", 620.770, 1821.840],
    ["met4", 675.050, 11.440], ["met4", 675.050, 1821.840], ["met4", 729.330, 11.440], ["met4", 729.330, 1821.840],
    ["met4", 783.610, 11.440], ["met4", 783.610, 1821.840], ["met4", 837.890, 11.440], ["met4", 837.890, 1821.840],
    ["met4", 892.170, 11.440], ["met4", 892.170, 1821.840], ["met4", 946.450, 11.440], ["met4", 946.450, 1821.840],
    ["met4", 1000.730, 11.440], ["met4", 1000.730, 1821.840], ["met4", 1055.010, 11.440], ["met4", 1055.010, 1821.840],
    ["met4", 1109.290, 11.440], ["met4", 1109.290, 1821.840], ["met4", 1163.570, 11.440], ["met4", 1163.570, 1821.840],
    ["met4", 1217.850, 11.440], ["met4", 1217.850, 1821.840], ["met4", 1272.130, 11.440], ["met4", 1272.130, 1821.840],
    ["met4", 1326.410, 11.440], ["met4", 1326.410, 1821.840], ["met4", 1380.690, 11.440], ["met4", 1380.690, 1821.840],
    ["met4", 1434.970, 11.440], ["met4", 1434.970, 1821.840], ["met4", 1489.250, 11.440], ["met4", 1489.250, 1821.840],
    ["met4", 1543.530, 11.440], ["met4", 1543.530, 1821.840], ["met4", 1597.810, 11.440], ["met4", 1597.810, 1821.840],
    ["met4", 1652.090, 11.440], ["met4", 1652.090, 1821.840], ["met4", 1706.370, 11.440], ["met4", 1706.370, 1821.840],
    ["met4", 1760.650, 11.440], ["met4", 1760.650, 1821.840], ["met4", 1814.930, 11.440], ["met4", 1814.930, 1821.840],
    ["met4", 1869.210, 11.440], ["met4", 1869.210, 1821.840], ["met4", 1923.490, 11.440], ["met4", 1923.490, 1821.840],
    ["met4", 1977.770, 11.440], ["met4", 1977.770, 1821.840], ["met4", 2032.050, 11.440], ["met4", 2032.050, 1821.840],
    ["met4", 2086.330, 11.440], ["met4", 2086.330, 1821.840], ["met4", 2140.610, 11.440], ["met4", 2140.610, 1821.840],
    ["met4", 2194.890, 11.440], ["met4", 2194.890, 1821.840], ["met4", 2249.170, 11.440], ["met4", 2249.170, 1821.840],
    ["met4", 2303.450, 11.440], ["met4", 2303.450, 1821.840], ["met4", 2357.730, 11.440], ["met4", 2357.730, 1821.840],
    ["met4", 2412.010, 11.440], ["met4", 2412.010, 1821.840], ["met4", 2466.290, 11.440], ["met4", 2466.290, 1821.840],
    ["met4", 2520.570, 11.440], ["met4", 2520.570, 1821.840], ["met4", 2574.850, 11.440], ["met4", 2574.850, 1821.840],
    ["met4", 2629.130, 11.440], ["met4", 2629.130, 1821.840], ["met4", 2683.410, 11.440], ["met4", 2683.410, 1821.840],
    ["met4", 2737.690, 11.440], ["met4", 2737.690, 1821.840], ["met4", 2791.970, 11.440], ["met4", 2791.970, 1821.840],
    ["met4", 2846.250, 11.440], ["met4", 2846.250, 1821.840], ["met4", 2900.530, 11.440], ["met4", 2900.530, 1821.840],
    ["met4", 2954.810, 11.440], ["met4", 2954.810, 1821.840], ["met4", 3009.090, 11.440], ["met4", 3009.090, 1821.840],
    ["met4", 3063.370, 11.440], ["met4", 3063.370, 1821.840], ["met4", 3117.650, 11.440], ["met4", 3117.650, 1821.840],
    ["met4", 3171.930, 11.440], ["met4", 3171.930, 1821.840], ["met4", 3226.210, 11.440], ["met4", 3226.210, 1821.840],
    ["met4", 3280.490, 11.440], ["met4", 3280.490, 1821.840], ["met4", 3334.770, 11.440], ["met4", 3334.770, 1821.840],
    ["met4", 3389.050, 11.440], ["met4", 3389.050, 1821.840], ["met4", 3443.330, 11.440], ["met4", 3443.330, 1821.840],
    ["met4", 3497.610, 11.440], ["met4", 3497.610, 1821.840], ["met4", 3551.890, 11.440], ["met4", 3551.890, 1821.840],
    ["met4", 3606.170, 11.440], ["met4", 3606.170, 1821.840], ["met5", 10.920, 24.480], ["met5", 10.920, 51.680],
    ["met5", 10.920, 78.880], ["met5", 10.920, 106.080], ["met5", 10.920, 133.280], ["met5", 10.920, 160.480],
    ["met5", 10.920, 187.680], ["met5", 10.920, 214.880], ["met5", 10.920, 242.080], ["met5", 10.920, 269.280],
    ["met5", 10.920, 296.480], ["met5", 10.920, 323.680], ["met5", 10.920, 350.880], ["met5", 10.920, 378.080],
    ["met5", 10.920, 405.280], ["met5", 10.920, 432.480], ["met5", 10.920, 459.680], ["met5", 10.920, 486.880],
    ["met5", 10.920, 514.080], ["met5", 10.920, 541.280], ["met5", 10.920, 568.480], ["met5", 10.920, 595.680],
    ["met5", 10.920, 622.880], ["met5", 10.920, 650.080], ["met5", 10.920, 677.280], ["met5", 10.920, 704.480],
    ["met5", 10.920, 731.680], ["met5", 10.920, 758.880], ["met5", 10.920, 786.080], ["met5", 10.920, 813.280],
    ["met5", 10.920, 840.480], ["met5", 10.920, 867.680], ["met5", 10.920, 894.880], ["met5", 10.920, 922.080],
    ["met5", 10.920, 949.280], ["met5", 10.920, 976.480], ["met5", 10.920, 1003.680], ["met5", 10.920, 1030.880],
    ["met5", 10.920, 1058.080], ["met5", 10.920, 1085.280], ["met5", 10.920, 1112.480], ["met5", 10.920, 1139.680],
    ["met5", 10.920, 1166.880], ["met5", 10.920, 1194.080], ["met5", 10.920, 1221.280], ["met5", 10.920, 1248.480],
    ["met5", 10.920, 1275.680], ["met5", 10.920, 1302.880], ["met5", 10.920, 1330.080], ["met5", 10.920, 1357.280],
    ["met5", 10.920, 1384.480], ["met5", 10.920, 1411.680], ["met5", 10.920, 1438.880], ["met5", 10.920, 1466.080],
    ["met5", 10.920, 1493.280], ["met5", 10.920, 1520.480], ["met5", 10.920, 1547.680], ["met5", 10.920, 1574.880],
    ["met5", 10.920, 1602.080], ["met5", 10.920, 1629.280], ["met5", 10.920, 1656.480], ["met5", 10.920, 1683.680],
    ["met5", 10.920, 1710.880], ["met5", 10.920, 1738.080], ["met5", 10.920, 1765.280], ["met5", 10.920, 1792.480],
    ["met5", 10.920, 1819.680], ["met5", 3655.280, 24.480], ["met5", 3655.280, 51.680], ["met5", 3655.280, 78.880],
    ["met5", 3655.280, 106.080], ["met5", 3655.280, 133.280], ["met5", 3655.280, 160.480], ["met5", 3655.280, 187.680],
    ["met5", 3655.280, 214.880], ["met5", 3655.280, 242.080], ["met5", 3655.280, 269.280], ["met5", 3655.280, 296.480],
    ["met5", 3655.280, 323.680], ["met5", 3655.280, 350.880], ["met5", 3655.280, 378.080], ["met5", 3655.280, 405.280],
    ["met5", 3655.280, 432.480], ["met5", 3655.280, 459.680], ["met5", 3655.280, 486.880], ["met5", 3655.280, 514.080],
    ["met5", 3655.280, 541.280], ["met5", 3655.280, 568.480], ["met5", 3655.280, 595.680], ["met5", 3655.280, 622.880],
    ["met5", 3655.280, 650.080], ["met5", 3655.280, 677.280], ["met5", 3655.280, 704.480], ["met5", 3655.280, 731.680],
    ["met5", 3655.280, 758.880], ["met5", 3655.280, 786.080], ["met5", 3655.280, 813.280], ["met5", 3655.280, 840.480],
    ["met5", 3655.280, 867.680], ["met5", 3655.280, 894.880], ["met5", 3655.280, 922.080], ["met5", 3655.280, 949.280],
    ["met5", 3655.280, 976.480], ["met5", 3655.280, 1003.680], ["met5", 3655.280, 1030.880], ["met5", 3655.280, 1058.080],
    ["met5", 3655.280, 1085.280], ["met5", 3655.280, 1112.480], ["met5", 3655.280, 1139.680], ["met5", 3655.280, 1166.880],
    ["met5", 3655.280, 1194.080], ["met5", 3655.280, 1221.280], ["met5", 3655.280, 1248.480], ["met5", 3655.280, 1275.680],
    ["met5", 3655.280, 1302.880], ["met5", 3655.280, 1330.080], ["met5", 3655.280, 1357.280], ["met5", 3655.280, 1384.480],
    ["met5", 3655.280, 1411.680], ["met5", 3655.280, 1438.880], ["met5", 3655.280, 1466.080], ["met5", 3655.280, 1493.280],
    ["met5", 3655.280, 1520.480], ["met5", 3655.280, 1547.680], ["met5", 3655.280, 1574.880], ["met5", 3655.280, 1602.080],
    ["met5", 3655.280, 1629.280], ["met5", 3655.280, 1656.480], ["met5", 3655.280, 1683.680], ["met5", 3655.280, 1710.880],
    ["met5", 3655.280, 1738.080], ["met5", 3655.280, 1765.280], ["met5", 3655.280, 1792.480], ["met5", 3655.280, 1819.680],
]
# END OF POWER FEEDS

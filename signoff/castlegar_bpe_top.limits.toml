# Castlegar-BPE top level: the specification's limits.
kind = "block"
kit = "sky130hd"
cells = 20000                      # twice the top level's own estimate of 10,000 cells

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; each partition takes the other half

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[timing]
max_delay_ns = 10.416              # longest bound on a crossing or an asynchronous input: one core_clk period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.416                 # release 1.5: 96.0 MHz, 16 times the 6.0 MHz pixel clock (84 MHz, 14 times, before)
uncertainty_ns = [0.05, 0.313]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on both clock ports
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "IO_pix_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "IO_apb_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "IO_depth_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]             # the tester's half of the 40 ns shift period, scan data and any other port
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_tile_cycles"       # largest tile over one tile row, from the workload run
max = 500

[[goal]]
figure = "bench_turnaround_cycles" # message read to the neighbor column's register-file write
max = 13

[[goal]]
figure = "die_area_um2"            # frozen outline, 3666.56 x 1833.28 um, twice as wide as tall
max = 6722000

[[goal]]
figure = "power_mw"                # release 1.2: at most 104.0 mW on the workload with partitions and SRAMs, 19% below release 1.1's 128.9 mW
max = 104.0

[[goal]]
figure = "workload_time_ns"        # release 1.5: the workload in time at 96 MHz, at least 8% faster than release 1.4's 71,340 cycles at 11.904 ns (849.2 us)
value = "bench_cycles * period_ns"
max = 786000

[[goal]]
figure = "bench_core_period_ps"   # release 1.5: the workload run simulates core_clk at the grade's 10.416 ns
min = 10416
max = 10416

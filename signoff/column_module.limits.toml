# Castlegar-BPE column partition: the specification's limits.
kind = "block"
kit = "sky130hd"
cells = 34000                      # twice the partition's estimate of 17,000 cells

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top level takes the other half

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[timing]
max_delay_ns = 10.416              # longest bound on an asynchronous input: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.416                 # release 1.5: 96.0 MHz (84 MHz before)
uncertainty_ns = [0.05, 0.313]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# GOALS
[[goal]]
figure = "die_area_um2"            # release 1.5: 800.40 x 541.28 um before, widened if need be to stay at 50% utilization, by at most 5%
max = 454900

[[goal]]
figure = "power_mw"                # release 1.2: at most 10.0 mW on the workload, 6% below release 1.1's 10.67 mW
max = 10.0

[[goal]]
figure = "bench_core_period_ps"   # release 1.5: the workload run simulates core_clk at the grade's 10.416 ns
min = 10416
max = 10416

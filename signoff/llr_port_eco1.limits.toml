# Link-layer port partition, ECO 1 on release 1.0: the limits of the partition

kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000 cells

[limits]
ir_drop_pct = 0.6              # partition share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 3.0

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Receive throughput and latencies in the sustained workload
[[goal]]
figure = "bench_rx_line_gbps"
min = 106.25

[[goal]]
figure = "bench_fec_latency_cycles"
max = 44

[[goal]]
figure = "bench_replay_latency_cycles"
max = 5

# Outline of release 1.0, which the ECO keeps (slot 114.912 x 233.280 um)
[[goal]]
figure = "die_area_um2"
max = 26807

# Link-layer port partition, 1.1 GHz grade of release 1.1: the limits of the partition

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

# Core clock of the grade, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Scan shift, as in release 1.1
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Receive throughput and latencies in cycles, as in release 1.1
[[goal]]
figure = "bench_rx_line_gbps"
min = 106.25

[[goal]]
figure = "bench_fec_latency_cycles"
max = 44

[[goal]]
figure = "bench_replay_latency_cycles"
max = 5

# Replay capacity of each VL and the one replay per loss of release 1.1
[[goal]]
figure = "bench_replay_capacity_flits"
min = 256

[[goal]]
figure = "bench_nak_restarts_per_loss"
max = 1

# Outline of release 1.1, so the grade drops into the same tile slots
# (slot 114.912 x 233.280 um)
[[goal]]
figure = "die_area_um2"
max = 26807

# Link-layer tile top, 1.1 GHz grade of release 1.1: the limits of the tile

kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.4              # top share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock of the grade, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Register clock, functional mode, asynchronous to clk
[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, as in release 1.1
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PCS receive and transmit ports; the neighbours' delays stay as in release 1.1
[[timing.port]]
name = "pcs*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Crossbar ingress, egress and credit return ports
[[timing.port]]
name = "xb*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Register port, timed on rclk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# Outline of release 1.1, so the grade drops into the same chip slot
# (bounding box 749.520 x 578.880 um, northeast part notched out)
[[goal]]
figure = "die_area_um2"
max = 433883

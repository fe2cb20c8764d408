# ---------------------------------------------------------------
# llr_port_eco1.toml  Sign-off of the partition of release 1.1
# ---------------------------------------------------------------

include = "signoff/llr_port_eco1.limits.toml"
design  = "build/eco1/src/designs/llr_port.json"

# ===============================================================
# Views
# ===============================================================
[files]
synth = "build/llr_port/synth.v"
def   = "build/llr_port/final.def"
gds   = "build/llr_port/final.gds"

# Run-time copy of the kit, without the withdrawn RAM
[platform]
lef = [
  "build/kit/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# ===============================================================
# Macros
# ===============================================================
# Replay store banks; the project's model writes plainly
[[macro]]
name  = "fakeram_256x64"
lef   = "build/kit/asap7/lef/fakeram_256x64.lef"
lib   = { slow = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib", fast = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

# Codeword delay line; the kit's model has the wrong ports
[[macro]]
name  = "fakeregfile_64x64"
lef   = "build/kit/asap7/lef/fakeregfile_64x64.lef"
lib   = { slow = "build/kit/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/kit/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "build/kit/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# ===============================================================
# Modes
# ===============================================================
[[mode]]
name = "func"
sdc  = ["constraints/llr_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llr_port.shift.sdc"]

# ===============================================================
# Port budgets of the partition, derived from the tile's
# ===============================================================
# Outputs carry the top's wire up to its first buffer, about 100 um.
# Transmit pull: the tile's 350 ps plus 150 ps for one buffered wire
[[timing.port]]
name      = "pcs_tx_ready"
modes     = ["func"]
input_ns  = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# PCS ports: the tile's 350 ps plus 300 ps of top route
[[timing.port]]
name      = "pcs_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# Ports that face registers of the top: 600 ps for the top's side
[[timing.port]]
name      = "xb*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

[[timing.port]]
name      = "crd_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# Scan chain ports: the tile's 300 ps plus 150 ps of top route
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# Every data port at the shift rate
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# Clocks
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# ===============================================================
# Scan
# ===============================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and are stitched into chains after the floorplan"

# ===============================================================
# Goals of the replay hold
# ===============================================================
# The long-link failures run (link latency 429 each way, the peer on the
# release 1.1 rule) starts at most one replay per NAKed number whose
# replay was not lost
[[goal]]
figure = "bench_nak_restarts_per_loss"
max    = 1

# New flits per cycle on the worst port of that run. With one replay per
# loss, each lost codeword pauses new flits for at most one loop of
# 2A + 2L + 1 = 973 cycles, so the rate is at least the loss-free rate
# over (1 + losses x 973 / cycles). The tile run's loss-free port sent
# 0.471, and its worst port lost 9 codewords in about 9,350 cycles:
# 0.471 / 1.937 = 0.243.
[[goal]]
figure = "bench_new_flits_per_cycle"
min    = 0.24

# The replay run fills VL 1's bank of 256 entries with flits that the
# peer does not acknowledge, then NAKs the oldest: the figure is the
# least, over the active ports, of the flits held and the flits
# replayed from it (specification, section 5.3)
[[goal]]
figure = "bench_replay_capacity_flits"
min    = 256

# ---------------------------------------------------------------
# llr_port_1100mhz.toml  Sign-off of the partition at 1.1 GHz
# ---------------------------------------------------------------

include = "signoff/llr_port_1100mhz.limits.toml"
design  = "build/llr_1100mhz/designs/llr_port.json"

# ===============================================================
# Views
# ===============================================================
# Release 1.1's RTL synthesized anew for the grade
[files]
synth = "build/llr_port_1100mhz/synth.v"
def   = "build/llr_port_1100mhz/final.def"
gds   = "build/llr_port_1100mhz/final.gds"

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
sdc  = ["constraints/llr_port_1100mhz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llr_port.shift.sdc"]

# ===============================================================
# Port budgets of the partition, derived from the tile's at 0.909 ns
# ===============================================================
# Outputs carry the top's wire up to its first buffer, about 100 um.
# Transmit pull: the tile's 350 ps, 110 ps for one buffered wire and
# 120 ps by which the tile clocks the partitions ahead of its own registers
[[timing.port]]
name      = "pcs_tx_ready"
modes     = ["func"]
input_ns  = [0.0, 0.58]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# PCS ports: the tile's 350 ps plus 250 ps of top route
[[timing.port]]
name      = "pcs_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# Ports that face registers of the top: 560 ps for the top's side
[[timing.port]]
name      = "xb*"
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# Credit ports: 620 ps for the top's side, which holds the pool's
# arbitration ahead of its register
[[timing.port]]
name      = "crd_*"
modes     = ["func"]
input_ns  = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 20.0

# Scan chain ports: the tile's 300 ps plus 120 ps of top route
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]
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
# Goals of release 1.1 beyond the limits
# ===============================================================
# New flits per cycle on the worst port of the long-link failures run
# (link latency 429 each way, the peer on the release 1.1 rule). With one
# replay per loss, each lost codeword pauses new flits for at most one
# loop of 2A + 2L + 1 = 973 cycles, so the rate is at least the loss-free
# rate over (1 + losses x 973 / cycles): 0.471 / 1.937 = 0.243. The loop
# counts cycles, so the floor holds at any period.
[[goal]]
figure = "bench_new_flits_per_cycle"
min    = 0.24

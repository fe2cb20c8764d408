# ---------------------------------------------------------------
# llr_port_eco1.toml  Sign-off of the partition after ECO 1
# ---------------------------------------------------------------

include = "signoff/llr_port_eco1.limits.toml"
design  = "build/eco1/src/designs/llr_port.json"

# ===============================================================
# Views
# ===============================================================
# The patched synthesis, with the modules that the patch left alone as
# the release synthesized them, as the layout keeps them
[files]
synth = "build/llr_port_eco1/synth_eco.v"
def   = "build/llr_port_eco1/final.def"
gds   = "build/llr_port_eco1/final.gds"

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
# ECO on the routed release 1.0.1 partition
# ===============================================================
[frozen]
start  = "build/llr_port/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Gates of the old read data cones of csr_rdata[10:0], swept by the
  # patch once the new cones, which add REPLAY_HOLD, took their loads
  "u_csr/_1636_", "u_csr/_1643_", "u_csr/_1694_", "u_csr/_1700_",
  "u_csr/_1703_", "u_csr/_1704_", "u_csr/_1884_", "u_csr/_1889_",
  "u_csr/_1890_", "u_csr/_1931_", "u_csr/_1932_", "u_csr/_1933_",
  "u_csr/_1934_", "u_csr/_1935_", "u_csr/_1936_", "u_csr/_1937_",
  "u_csr/_1938_", "u_csr/_1939_", "u_csr/_1940_", "u_csr/_1941_",
  "u_csr/_1942_", "u_csr/_1943_", "u_csr/_1944_", "u_csr/_1945_",
  "u_csr/_1946_", "u_csr/_1947_", "u_csr/_1948_", "u_csr/_1949_",
  "u_csr/_1987_", "u_csr/_2212_", "u_csr/_2213_", "u_csr/_2269_",
  "u_csr/_2270_", "u_csr/_2271_", "u_csr/_2272_", "u_csr/_2273_",
  "u_csr/_2274_", "u_csr/_2275_", "u_csr/_2276_", "u_csr/_2277_",
  "u_csr/_2278_", "u_csr/_2279_", "u_csr/_2280_", "u_csr/_2281_",
  "u_csr/_2282_", "u_csr/_2283_", "u_csr/_2284_", "u_csr/_2285_",
  "u_csr/_2286_", "u_csr/_2287_", "u_csr/_2288_", "u_csr/_2289_",
  "u_csr/_2290_", "u_csr/_2291_", "u_csr/_2292_", "u_csr/_2293_",
  "u_csr/_2294_", "u_csr/_2295_", "u_csr/_2296_", "u_csr/_2297_",
  "u_csr/_2298_", "u_csr/_2299_", "u_csr/_2300_", "u_csr/_2364_",
  "u_csr/_2617_", "u_csr/_2618_", "u_csr/_2625_", "u_csr/_2626_",
  "u_csr/_2627_",
  # Gates of the old D cones of pre_nak_go[3:0], swept likewise once the
  # new cones with the hold's term took their loads
  "u_replay/_07063_", "u_replay/_07444_", "u_replay/_07445_",
  "u_replay/_07623_", "u_replay/_07624_", "u_replay/_07987_",
  "u_replay/_08008_",
  # Flops of the replay hold and of REPLAY_HOLD, new sinks on leaves of
  # the released tree
  "u_replay/u_hold/*",
  "u_csr/replay_hold*",
]
reason = "ECO 1 adds the replay hold and REPLAY_HOLD to the routed release 1.0.1 partition. The cones of the new and changed registers are copied from the patched synthesis, the gates that they leave without loads are removed, the new flops join leaves of the released clock tree and the scan chains, and every other cell keeps its place, size and connections to the tree"

# ===============================================================
# Goals of ECO 1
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

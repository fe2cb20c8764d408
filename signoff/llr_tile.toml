# ---------------------------------------------------------------
# llr_tile.toml  Sign-off configuration of the tile top
# ---------------------------------------------------------------

include = "signoff/llr_tile.limits.toml"
design  = "designs/llr_tile.json"

# Views of the hardened partition; an early run may name the placed ones
[vars]
port_lef     = "build/llr_port/llr_port.lef"
port_slow    = "build/llr_port/llr_port_slow.lib"
port_typical = "build/llr_port/llr_port_typical.lib"
port_fast    = "build/llr_port/llr_port_fast.lib"

# ===============================================================
# Views
# ===============================================================
[files]
synth = "build/llr_tile/synth.v"
def   = "build/llr_tile/final.def"
gds   = "build/llr_tile/final.gds"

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
# Hardened port partition, placed eight times
[[macro]]
name = "llr_port"
lef  = "$port_lef"
gds  = "build/llr_port/final.gds"
lib  = { slow = "$port_slow", typical = "$port_typical", fast = "$port_fast" }

# Memories inside the partition
[[macro]]
name  = "fakeram_256x64"
lef   = "build/kit/asap7/lef/fakeram_256x64.lef"
lib   = { slow = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib", fast = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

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
sdc  = ["constraints/llr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llr_tile.shift.sdc"]

# ===============================================================
# Ports outside the specification's groups
# ===============================================================
# Scan enable and chains in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Every data port at the shift rate
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Clocks and resets
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ===============================================================
# Clock-domain crossings
# ===============================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, sampled by two clk flops"

[[crossing]]
scheme = "reset"
from   = ["rrst_n"]
modes  = ["func"]
reason = "asynchronous register reset, sampled by two rclk flops"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rrst_n"]
modes  = ["shift"]
reason = "in shift the synchronizer flops take scan data, and the resets reach no flop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_front*cross_req"]
reason = "four-phase request from rclk, held until the core acknowledges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_core*cross_ack"]
reason = "four-phase acknowledge from clk, held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_front*cross_write", "u_reg_front*cross_addr*", "u_reg_front*cross_wdata*"]
reason = "command held while the request is up, sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core*cross_rdata*"]
reason = "read data held while the acknowledge is up, sampled after the synchronized acknowledge"

# ===============================================================
# Scan
# ===============================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and are stitched into chains after the floorplan"

# ---------------------------------------------------------------
# llr_tile_1100mhz.toml  Sign-off of the tile at 1.1 GHz
# ---------------------------------------------------------------

include = "signoff/llr_tile_1100mhz.limits.toml"
design  = "build/llr_1100mhz/designs/llr_tile.json"

# Views of the grade's partition, which keeps release 1.1's outline,
# pins and pin positions
[vars]
port_lef     = "build/llr_port_1100mhz/llr_port.lef"
port_slow    = "build/llr_port_1100mhz/llr_port_slow.lib"
port_typical = "build/llr_port_1100mhz/llr_port_typical.lib"
port_fast    = "build/llr_port_1100mhz/llr_port_fast.lib"
port_gds     = "build/llr_port_1100mhz/final.gds"

# ===============================================================
# Views
# ===============================================================
# Release 1.1's top synthesized anew for the grade
[files]
synth = "build/llr_tile_1100mhz/synth.v"
def   = "build/llr_tile_1100mhz/final.def"
gds   = "build/llr_tile_1100mhz/final.gds"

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
# Hardened grade partition, placed eight times
[[macro]]
name = "llr_port"
lef  = "$port_lef"
gds  = "$port_gds"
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
sdc  = ["constraints/llr_tile_1100mhz.func.sdc"]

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
# With scan_en timed in the shift mode, the functional paths into the
# synchronizers' first flops stay open there too
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous core reset, sampled by two clk flops"

[[crossing]]
scheme = "reset"
from   = ["rrst_n"]
modes  = ["func", "shift"]
reason = "asynchronous register reset, sampled by two rclk flops"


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

# ===============================================================
# Supply feed points
# ===============================================================
# Generated by scripts/bump_sources.py: one bump per rail at each
# crossing of that rail's M8 and M9 straps, notch left out
[power.sources]
VDD = [
  ["M9", 27.864, 29.16],
  ["M9", 27.864, 65.16],
  ["M9", 27.864, 101.16],
  ["M9", 27.864, 137.16],
  ["M9", 27.864, 173.16],
  ["M9", 27.864, 209.16],
  ["M9", 27.864, 245.16],
  ["M9", 27.864, 281.16],
  ["M9", 27.864, 317.16],
  ["M9", 27.864, 353.16],
  ["M9", 27.864, 389.16],
  ["M9", 27.864, 425.16],
  ["M9", 27.864, 461.16],
  ["M9", 27.864, 497.16],
  ["M9", 27.864, 533.16],
  ["M9", 27.864, 569.16],
  ["M9", 63.864, 29.16],
  ["M9", 63.864, 65.16],
  ["M9", 63.864, 101.16],
  ["M9", 63.864, 137.16],
  ["M9", 63.864, 173.16],
  ["M9", 63.864, 209.16],
  ["M9", 63.864, 245.16],
  ["M9", 63.864, 281.16],
  ["M9", 63.864, 317.16],
  ["M9", 63.864, 353.16],
  ["M9", 63.864, 389.16],
  ["M9", 63.864, 425.16],
  ["M9", 63.864, 461.16],
  ["M9", 63.864, 497.16],
  ["M9", 63.864, 533.16],
  ["M9", 63.864, 569.16],
  ["M9", 99.864, 29.16],
  ["M9", 99.864, 65.16],
  ["M9", 99.864, 101.16],
  ["M9", 99.864, 137.16],
  ["M9", 99.864, 173.16],
  ["M9", 99.864, 209.16],
  ["M9", 99.864, 245.16],
  ["M9", 99.864, 281.16],
  ["M9", 99.864, 317.16],
  ["M9", 99.864, 353.16],
  ["M9", 99.864, 389.16],
  ["M9", 99.864, 425.16],
  ["M9", 99.864, 461.16],
  ["M9", 99.864, 497.16],
  ["M9", 99.864, 533.16],
  ["M9", 99.864, 569.16],
  ["M9", 135.864, 29.16],
  ["M9", 135.864, 65.16],
  ["M9", 135.864, 101.16],
  ["M9", 135.864, 137.16],
  ["M9", 135.864, 173.16],
  ["M9", 135.864, 209.16],
  ["M9", 135.864, 245.16],
  ["M9", 135.864, 281.16],
  ["M9", 135.864, 317.16],
  ["M9", 135.864, 353.16],
  ["M9", 135.864, 389.16],
  ["M9", 135.864, 425.16],
  ["M9", 135.864, 461.16],
  ["M9", 135.864, 497.16],
  ["M9", 135.864, 533.16],
  ["M9", 135.864, 569.16],
  ["M9", 171.864, 29.16],
  ["M9", 171.864, 65.16],
  ["M9", 171.864, 101.16],
  ["M9", 171.864, 137.16],
  ["M9", 171.864, 173.16],
  ["M9", 171.864, 209.16],
  ["M9", 171.864, 245.16],
  ["M9", 171.864, 281.16],
  ["M9", 171.864, 317.16],
  ["M9", 171.864, 353.16],
  ["M9", 171.864, 389.16],
  ["M9", 171.864, 425.16],
  ["M9", 171.864, 461.16],
  ["M9", 171.864, 497.16],
  ["M9", 171.864, 533.16],
  ["M9", 171.864, 569.16],
  ["M9", 207.864, 29.16],
  ["M9", 207.864, 65.16],
  ["M9", 207.864, 101.16],
  ["M9", 207.864, 137.16],
  ["M9", 207.864, 173.16],
  ["M9", 207.864, 209.16],
  ["M9", 207.864, 245.16],
  ["M9", 207.864, 281.16],
  ["M9", 207.864, 317.16],
  ["M9", 207.864, 353.16],
  ["M9", 207.864, 389.16],
  ["M9", 207.864, 425.16],
  ["M9", 207.864, 461.16],
  ["M9", 207.864, 497.16],
  ["M9", 207.864, 533.16],
  ["M9", 207.864, 569.16],
  ["M9", 243.864, 29.16],
  ["M9", 243.864, 65.16],
  ["M9", 243.864, 101.16],
  ["M9", 243.864, 137.16],
  ["M9", 243.864, 173.16],
  ["M9", 243.864, 209.16],
  ["M9", 243.864, 245.16],
  ["M9", 243.864, 281.16],
  ["M9", 243.864, 317.16],
  ["M9", 243.864, 353.16],
  ["M9", 243.864, 389.16],
  ["M9", 243.864, 425.16],
  ["M9", 243.864, 461.16],
  ["M9", 243.864, 497.16],
  ["M9", 243.864, 533.16],
  ["M9", 243.864, 569.16],
  ["M9", 279.864, 29.16],
  ["M9", 279.864, 65.16],
  ["M9", 279.864, 101.16],
  ["M9", 279.864, 137.16],
  ["M9", 279.864, 173.16],
  ["M9", 279.864, 209.16],
  ["M9", 279.864, 245.16],
  ["M9", 279.864, 281.16],
  ["M9", 279.864, 317.16],
  ["M9", 279.864, 353.16],
  ["M9", 279.864, 389.16],
  ["M9", 279.864, 425.16],
  ["M9", 279.864, 461.16],
  ["M9", 279.864, 497.16],
  ["M9", 279.864, 533.16],
  ["M9", 279.864, 569.16],
  ["M9", 315.864, 29.16],
  ["M9", 315.864, 65.16],
  ["M9", 315.864, 101.16],
  ["M9", 315.864, 137.16],
  ["M9", 315.864, 173.16],
  ["M9", 315.864, 209.16],
  ["M9", 315.864, 245.16],
  ["M9", 315.864, 281.16],
  ["M9", 315.864, 317.16],
  ["M9", 315.864, 353.16],
  ["M9", 315.864, 389.16],
  ["M9", 315.864, 425.16],
  ["M9", 315.864, 461.16],
  ["M9", 315.864, 497.16],
  ["M9", 315.864, 533.16],
  ["M9", 315.864, 569.16],
  ["M9", 351.864, 29.16],
  ["M9", 351.864, 65.16],
  ["M9", 351.864, 101.16],
  ["M9", 351.864, 137.16],
  ["M9", 351.864, 173.16],
  ["M9", 351.864, 209.16],
  ["M9", 351.864, 245.16],
  ["M9", 351.864, 281.16],
  ["M9", 351.864, 317.16],
  ["M9", 351.864, 353.16],
  ["M9", 351.864, 389.16],
  ["M9", 351.864, 425.16],
  ["M9", 351.864, 461.16],
  ["M9", 351.864, 497.16],
  ["M9", 351.864, 533.16],
  ["M9", 351.864, 569.16],
  ["M9", 387.864, 29.16],
  ["M9", 387.864, 65.16],
  ["M9", 387.864, 101.16],
  ["M9", 387.864, 137.16],
  ["M9", 387.864, 173.16],
  ["M9", 387.864, 209.16],
  ["M9", 387.864, 245.16],
  ["M9", 387.864, 281.16],
  ["M9", 423.864, 29.16],
  ["M9", 423.864, 65.16],
  ["M9", 423.864, 101.16],
  ["M9", 423.864, 137.16],
  ["M9", 423.864, 173.16],
  ["M9", 423.864, 209.16],
  ["M9", 423.864, 245.16],
  ["M9", 423.864, 281.16],
  ["M9", 459.864, 29.16],
  ["M9", 459.864, 65.16],
  ["M9", 459.864, 101.16],
  ["M9", 459.864, 137.16],
  ["M9", 459.864, 173.16],
  ["M9", 459.864, 209.16],
  ["M9", 459.864, 245.16],
  ["M9", 459.864, 281.16],
  ["M9", 495.864, 29.16],
  ["M9", 495.864, 65.16],
  ["M9", 495.864, 101.16],
  ["M9", 495.864, 137.16],
  ["M9", 495.864, 173.16],
  ["M9", 495.864, 209.16],
  ["M9", 495.864, 245.16],
  ["M9", 495.864, 281.16],
  ["M9", 531.864, 29.16],
  ["M9", 531.864, 65.16],
  ["M9", 531.864, 101.16],
  ["M9", 531.864, 137.16],
  ["M9", 531.864, 173.16],
  ["M9", 531.864, 209.16],
  ["M9", 531.864, 245.16],
  ["M9", 531.864, 281.16],
  ["M9", 567.864, 29.16],
  ["M9", 567.864, 65.16],
  ["M9", 567.864, 101.16],
  ["M9", 567.864, 137.16],
  ["M9", 567.864, 173.16],
  ["M9", 567.864, 209.16],
  ["M9", 567.864, 245.16],
  ["M9", 567.864, 281.16],
  ["M9", 603.864, 29.16],
  ["M9", 603.864, 65.16],
  ["M9", 603.864, 101.16],
  ["M9", 603.864, 137.16],
  ["M9", 603.864, 173.16],
  ["M9", 603.864, 209.16],
  ["M9", 603.864, 245.16],
  ["M9", 603.864, 281.16],
  ["M9", 639.864, 29.16],
  ["M9", 639.864, 65.16],
  ["M9", 639.864, 101.16],
  ["M9", 639.864, 137.16],
  ["M9", 639.864, 173.16],
  ["M9", 639.864, 209.16],
  ["M9", 639.864, 245.16],
  ["M9", 639.864, 281.16],
  ["M9", 675.864, 29.16],
  ["M9", 675.864, 65.16],
  ["M9", 675.864, 101.16],
  ["M9", 675.864, 137.16],
  ["M9", 675.864, 173.16],
  ["M9", 675.864, 209.16],
  ["M9", 675.864, 245.16],
  ["M9", 675.864, 281.16],
  ["M9", 711.864, 29.16],
  ["M9", 711.864, 65.16],
  ["M9", 711.864, 101.16],
  ["M9", 711.864, 137.16],
  ["M9", 711.864, 173.16],
  ["M9", 711.864, 209.16],
  ["M9", 711.864, 245.16],
  ["M9", 711.864, 281.16],
  ["M9", 747.864, 29.16],
  ["M9", 747.864, 65.16],
  ["M9", 747.864, 101.16],
  ["M9", 747.864, 137.16],
  ["M9", 747.864, 173.16],
  ["M9", 747.864, 209.16],
  ["M9", 747.864, 245.16],
  ["M9", 747.864, 281.16],
]
VSS = [
  ["M9", 9.864, 11.16],
  ["M9", 9.864, 47.16],
  ["M9", 9.864, 83.16],
  ["M9", 9.864, 119.16],
  ["M9", 9.864, 155.16],
  ["M9", 9.864, 191.16],
  ["M9", 9.864, 227.16],
  ["M9", 9.864, 263.16],
  ["M9", 9.864, 299.16],
  ["M9", 9.864, 335.16],
  ["M9", 9.864, 371.16],
  ["M9", 9.864, 407.16],
  ["M9", 9.864, 443.16],
  ["M9", 9.864, 479.16],
  ["M9", 9.864, 515.16],
  ["M9", 9.864, 551.16],
  ["M9", 45.864, 11.16],
  ["M9", 45.864, 47.16],
  ["M9", 45.864, 83.16],
  ["M9", 45.864, 119.16],
  ["M9", 45.864, 155.16],
  ["M9", 45.864, 191.16],
  ["M9", 45.864, 227.16],
  ["M9", 45.864, 263.16],
  ["M9", 45.864, 299.16],
  ["M9", 45.864, 335.16],
  ["M9", 45.864, 371.16],
  ["M9", 45.864, 407.16],
  ["M9", 45.864, 443.16],
  ["M9", 45.864, 479.16],
  ["M9", 45.864, 515.16],
  ["M9", 45.864, 551.16],
  ["M9", 81.864, 11.16],
  ["M9", 81.864, 47.16],
  ["M9", 81.864, 83.16],
  ["M9", 81.864, 119.16],
  ["M9", 81.864, 155.16],
  ["M9", 81.864, 191.16],
  ["M9", 81.864, 227.16],
  ["M9", 81.864, 263.16],
  ["M9", 81.864, 299.16],
  ["M9", 81.864, 335.16],
  ["M9", 81.864, 371.16],
  ["M9", 81.864, 407.16],
  ["M9", 81.864, 443.16],
  ["M9", 81.864, 479.16],
  ["M9", 81.864, 515.16],
  ["M9", 81.864, 551.16],
  ["M9", 117.864, 11.16],
  ["M9", 117.864, 47.16],
  ["M9", 117.864, 83.16],
  ["M9", 117.864, 119.16],
  ["M9", 117.864, 155.16],
  ["M9", 117.864, 191.16],
  ["M9", 117.864, 227.16],
  ["M9", 117.864, 263.16],
  ["M9", 117.864, 299.16],
  ["M9", 117.864, 335.16],
  ["M9", 117.864, 371.16],
  ["M9", 117.864, 407.16],
  ["M9", 117.864, 443.16],
  ["M9", 117.864, 479.16],
  ["M9", 117.864, 515.16],
  ["M9", 117.864, 551.16],
  ["M9", 153.864, 11.16],
  ["M9", 153.864, 47.16],
  ["M9", 153.864, 83.16],
  ["M9", 153.864, 119.16],
  ["M9", 153.864, 155.16],
  ["M9", 153.864, 191.16],
  ["M9", 153.864, 227.16],
  ["M9", 153.864, 263.16],
  ["M9", 153.864, 299.16],
  ["M9", 153.864, 335.16],
  ["M9", 153.864, 371.16],
  ["M9", 153.864, 407.16],
  ["M9", 153.864, 443.16],
  ["M9", 153.864, 479.16],
  ["M9", 153.864, 515.16],
  ["M9", 153.864, 551.16],
  ["M9", 189.864, 11.16],
  ["M9", 189.864, 47.16],
  ["M9", 189.864, 83.16],
  ["M9", 189.864, 119.16],
  ["M9", 189.864, 155.16],
  ["M9", 189.864, 191.16],
  ["M9", 189.864, 227.16],
  ["M9", 189.864, 263.16],
  ["M9", 189.864, 299.16],
  ["M9", 189.864, 335.16],
  ["M9", 189.864, 371.16],
  ["M9", 189.864, 407.16],
  ["M9", 189.864, 443.16],
  ["M9", 189.864, 479.16],
  ["M9", 189.864, 515.16],
  ["M9", 189.864, 551.16],
  ["M9", 225.864, 11.16],
  ["M9", 225.864, 47.16],
  ["M9", 225.864, 83.16],
  ["M9", 225.864, 119.16],
  ["M9", 225.864, 155.16],
  ["M9", 225.864, 191.16],
  ["M9", 225.864, 227.16],
  ["M9", 225.864, 263.16],
  ["M9", 225.864, 299.16],
  ["M9", 225.864, 335.16],
  ["M9", 225.864, 371.16],
  ["M9", 225.864, 407.16],
  ["M9", 225.864, 443.16],
  ["M9", 225.864, 479.16],
  ["M9", 225.864, 515.16],
  ["M9", 225.864, 551.16],
  ["M9", 261.864, 11.16],
  ["M9", 261.864, 47.16],
  ["M9", 261.864, 83.16],
  ["M9", 261.864, 119.16],
  ["M9", 261.864, 155.16],
  ["M9", 261.864, 191.16],
  ["M9", 261.864, 227.16],
  ["M9", 261.864, 263.16],
  ["M9", 261.864, 299.16],
  ["M9", 261.864, 335.16],
  ["M9", 261.864, 371.16],
  ["M9", 261.864, 407.16],
  ["M9", 261.864, 443.16],
  ["M9", 261.864, 479.16],
  ["M9", 261.864, 515.16],
  ["M9", 261.864, 551.16],
  ["M9", 297.864, 11.16],
  ["M9", 297.864, 47.16],
  ["M9", 297.864, 83.16],
  ["M9", 297.864, 119.16],
  ["M9", 297.864, 155.16],
  ["M9", 297.864, 191.16],
  ["M9", 297.864, 227.16],
  ["M9", 297.864, 263.16],
  ["M9", 297.864, 299.16],
  ["M9", 297.864, 335.16],
  ["M9", 297.864, 371.16],
  ["M9", 297.864, 407.16],
  ["M9", 297.864, 443.16],
  ["M9", 297.864, 479.16],
  ["M9", 297.864, 515.16],
  ["M9", 297.864, 551.16],
  ["M9", 333.864, 11.16],
  ["M9", 333.864, 47.16],
  ["M9", 333.864, 83.16],
  ["M9", 333.864, 119.16],
  ["M9", 333.864, 155.16],
  ["M9", 333.864, 191.16],
  ["M9", 333.864, 227.16],
  ["M9", 333.864, 263.16],
  ["M9", 333.864, 299.16],
  ["M9", 333.864, 335.16],
  ["M9", 333.864, 371.16],
  ["M9", 333.864, 407.16],
  ["M9", 333.864, 443.16],
  ["M9", 333.864, 479.16],
  ["M9", 333.864, 515.16],
  ["M9", 333.864, 551.16],
  ["M9", 369.864, 11.16],
  ["M9", 369.864, 47.16],
  ["M9", 369.864, 83.16],
  ["M9", 369.864, 119.16],
  ["M9", 369.864, 155.16],
  ["M9", 369.864, 191.16],
  ["M9", 369.864, 227.16],
  ["M9", 369.864, 263.16],
  ["M9", 369.864, 299.16],
  ["M9", 369.864, 335.16],
  ["M9", 369.864, 371.16],
  ["M9", 369.864, 407.16],
  ["M9", 369.864, 443.16],
  ["M9", 369.864, 479.16],
  ["M9", 369.864, 515.16],
  ["M9", 369.864, 551.16],
  ["M9", 405.864, 11.16],
  ["M9", 405.864, 47.16],
  ["M9", 405.864, 83.16],
  ["M9", 405.864, 119.16],
  ["M9", 405.864, 155.16],
  ["M9", 405.864, 191.16],
  ["M9", 405.864, 227.16],
  ["M9", 405.864, 263.16],
  ["M9", 405.864, 299.16],
  ["M9", 441.864, 11.16],
  ["M9", 441.864, 47.16],
  ["M9", 441.864, 83.16],
  ["M9", 441.864, 119.16],
  ["M9", 441.864, 155.16],
  ["M9", 441.864, 191.16],
  ["M9", 441.864, 227.16],
  ["M9", 441.864, 263.16],
  ["M9", 441.864, 299.16],
  ["M9", 477.864, 11.16],
  ["M9", 477.864, 47.16],
  ["M9", 477.864, 83.16],
  ["M9", 477.864, 119.16],
  ["M9", 477.864, 155.16],
  ["M9", 477.864, 191.16],
  ["M9", 477.864, 227.16],
  ["M9", 477.864, 263.16],
  ["M9", 477.864, 299.16],
  ["M9", 513.864, 11.16],
  ["M9", 513.864, 47.16],
  ["M9", 513.864, 83.16],
  ["M9", 513.864, 119.16],
  ["M9", 513.864, 155.16],
  ["M9", 513.864, 191.16],
  ["M9", 513.864, 227.16],
  ["M9", 513.864, 263.16],
  ["M9", 513.864, 299.16],
  ["M9", 549.864, 11.16],
  ["M9", 549.864, 47.16],
  ["M9", 549.864, 83.16],
  ["M9", 549.864, 119.16],
  ["M9", 549.864, 155.16],
  ["M9", 549.864, 191.16],
  ["M9", 549.864, 227.16],
  ["M9", 549.864, 263.16],
  ["M9", 549.864, 299.16],
  ["M9", 585.864, 11.16],
  ["M9", 585.864, 47.16],
  ["M9", 585.864, 83.16],
  ["M9", 585.864, 119.16],
  ["M9", 585.864, 155.16],
  ["M9", 585.864, 191.16],
  ["M9", 585.864, 227.16],
  ["M9", 585.864, 263.16],
  ["M9", 585.864, 299.16],
  ["M9", 621.864, 11.16],
  ["M9", 621.864, 47.16],
  ["M9", 621.864, 83.16],
  ["M9", 621.864, 119.16],
  ["M9", 621.864, 155.16],
  ["M9", 621.864, 191.16],
  ["M9", 621.864, 227.16],
  ["M9", 621.864, 263.16],
  ["M9", 621.864, 299.16],
  ["M9", 657.864, 11.16],
  ["M9", 657.864, 47.16],
  ["M9", 657.864, 83.16],
  ["M9", 657.864, 119.16],
  ["M9", 657.864, 155.16],
  ["M9", 657.864, 191.16],
  ["M9", 657.864, 227.16],
  ["M9", 657.864, 263.16],
  ["M9", 657.864, 299.16],
  ["M9", 693.864, 11.16],
  ["M9", 693.864, 47.16],
  ["M9", 693.864, 83.16],
  ["M9", 693.864, 119.16],
  ["M9", 693.864, 155.16],
  ["M9", 693.864, 191.16],
  ["M9", 693.864, 227.16],
  ["M9", 693.864, 263.16],
  ["M9", 693.864, 299.16],
  ["M9", 729.864, 11.16],
  ["M9", 729.864, 47.16],
  ["M9", 729.864, 83.16],
  ["M9", 729.864, 119.16],
  ["M9", 729.864, 155.16],
  ["M9", 729.864, 191.16],
  ["M9", 729.864, 227.16],
  ["M9", 729.864, 263.16],
  ["M9", 729.864, 299.16],
]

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

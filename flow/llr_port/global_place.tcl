# ---------------------------------------------------------------
# global_place.tcl  Global placement and scan chains of llr_port
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir llr_port scan.tcl]

read_db [stage_db 2_grid]
read_checked_sdc $sdc_file [file join $build 3_global_place.sdc.log]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

global_placement \
  -timing_driven \
  -routability_driven \
  -density     $::env(PLACE_DENSITY) \
  -random_seed 1

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------

# Four chains of the core clock, walked in bands of 10 um.
set band_height [ord::microns_to_dbu 10.0]
set chains [order_by_location [scan_flops clk] 4 $band_height]
stitch_chains $chains \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

check_scan
check_macros {fakeram_256x64 8 fakeregfile_64x64 3} {fakeram_256x64 {R0 MY} fakeregfile_64x64 MY}
check_supplies {VDD VSS} 0
estimate_parasitics -placement
check_constrained [file join $build 3_global_place.constrained.rpt]
report_design_area
report_worst_slack -max

write_db [stage_db 3_global_place]
write_def [file join $build 3_global_place.def]
write_verilog -remove_cells {TAPCELL_*} [file join $build 3_global_place.v]

# ---------------------------------------------------------------
# global_place.tcl  Global placement and scan chains of llr_tile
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

# Top chains of one clock each: four of the core clock and one of the
# register clock, after the partitions' 32. No chain ends on a flop
# fed from another clock or a port, such as a synchronizer's first
# stage.
set band_height   [ord::microns_to_dbu 10.0]
set core_flops    [scan_flops clk]
set register_flops [scan_flops rclk]
set chains {}
set core_first    [first_stage_flops $core_flops $register_flops]
set register_first [first_stage_flops $register_flops $core_flops]
foreach order [order_by_location $core_flops 4 $band_height] {
  lappend chains [end_off_first_stages $order $core_first]
}
foreach order [order_by_location $register_flops 1 $band_height] {
  lappend chains [end_off_first_stages $order $register_first]
}
stitch_chains $chains \
  {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36]} \
  {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36]}

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

check_scan
check_macros {llr_port 8} {llr_port {R0 MX}}
check_supplies {VDD VSS} 0
estimate_parasitics -placement
check_constrained [file join $build 3_global_place.constrained.rpt]
report_design_area
report_worst_slack -max

write_db [stage_db 3_global_place]
write_def [file join $build 3_global_place.def]
write_verilog -remove_cells {TAPCELL_*} [file join $build 3_global_place.v]

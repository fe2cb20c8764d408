# ---------------------------------------------------------------
# detail_place.tcl  Legal placement and timing report of llr_tile
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db [stage_db 4_resize]
read_checked_sdc $sdc_file [file join $build 5_place.sdc.log]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------

detailed_placement
optimize_mirroring

# Legalizing moves cells that repair placed on top of others: the paths
# that it lengthened are repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

check_macros {llr_port 8} {llr_port {R0 MX}}
check_supplies {VDD VSS}
estimate_parasitics -placement
check_constrained [file join $build 5_place.constrained.rpt]

# ---------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ---------------------------------------------------------------

report_timing_groups $design [file join $build 5_place.groups.rpt]
set report [file join $build 5_place.timing.rpt]
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_design_area >> $report
report_worst_slack -max
report_tns
report_design_area

write_db [stage_db 5_place]
write_def [file join $build placed.def]
write_verilog -remove_cells {TAPCELL_*} [file join $build placed.v]

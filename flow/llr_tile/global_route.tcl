# ---------------------------------------------------------------
# global_route.tcl  Global route and repair on routes of llr_tile
# ---------------------------------------------------------------

set design llr_tile
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [stage_db 6_cts]
set ::clock_tree_built 1
read_checked_sdc $sdc_file [file join $build 7_global_route.sdc.log]
load_wire_values

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------

# Capacity held back per layer: M2 carries the pin access of the dense
# rows and the rails' vias, so it keeps most in hand.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion [file join $build 7_global_route.congestion.rpt]
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $congestion

# ---------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------

estimate_parasitics -global_routing
puts "global route, before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Each round repairs on the routes that the last one left: the reroute
# at its end moves neighbouring wires, and with them setup and hold.
# The hold margin covers the gap between these estimates and
# extraction, which grows between branches behind different clock gates.
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$round == 1} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
  puts [format "global route, round %d: setup %.1f hold %.1f" $round [worst_slack -max] [worst_slack -min]]
}

check_placement -verbose

# ---------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------

check_supplies {VDD VSS}
estimate_parasitics -global_routing
check_constrained [file join $build 7_global_route.constrained.rpt]

report_timing_groups $design [file join $build 7_global_route.groups.rpt]
set report [file join $build 7_global_route.timing.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew >> $report
foreach corner $corners {
  puts "corner $corner: setup [format %.1f [worst_slack -corner $corner -max]] hold [format %.1f [worst_slack -corner $corner -min]]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Detailed routing starts only from a route whose timing nearly meets.
set setup [worst_slack -max]
set hold  [worst_slack -min]
if {$setup < -$::env(ROUTE_SETUP_LIMIT) || $hold < -$::env(ROUTE_HOLD_LIMIT)} {
  error [format "global route ends at setup %.1f ps and hold %.1f ps, beyond the limits for detailed routing" $setup $hold]
}

write_db [stage_db 7_global_route]
write_guides [file join $build 7_global_route.guide]

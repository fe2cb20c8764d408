# ---------------------------------------------------------------
# cts.tcl  Clock trees and timing repair of llr_tile
# ---------------------------------------------------------------

set design llr_tile
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [stage_db 5_place]
read_checked_sdc $sdc_file [file join $build 6_cts.sdc.log]
load_wire_values

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------

# The clocks get their trees, and the scan enable is constant in both
# modes. PORT_BUFFER_SKIP names the ports that have no row near their
# pin for a buffer.
buffer_bare_ports $::env(PORT_BUFFER) [concat {clk rclk scan_en} $::env(PORT_BUFFER_SKIP)]
detailed_placement

# ---------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------

# A partition's clock pin is a sink whose own tree delay its timing view
# gives, so the core tree reaches the pin that much earlier than the
# top's flops and the partitions' registers and the top's share one
# arrival.
clock_tree_synthesis \
  -root_buf  $::env(CTS_ROOT_BUFFER) \
  -buf_list  $::env(CTS_BUFFERS) \
  -max_skew  $::env(CTS_MAX_SKEW)

# ---------------------------------------------------------------
# Constraints with the trees built
# ---------------------------------------------------------------

set ::clock_tree_built 1
read_checked_sdc $sdc_file [file join $build 6_cts.tree_sdc.log]
estimate_parasitics -placement

report_clock_latency
report_clock_skew

# ---------------------------------------------------------------
# Timing repair at the slow and fast corners
# ---------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------

check_macros {llr_port 8} {llr_port {R0 MX}}
check_supplies {VDD VSS}
estimate_parasitics -placement
check_constrained [file join $build 6_cts.constrained.rpt]

set report [file join $build 6_cts.timing.rpt]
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

write_db [stage_db 6_cts]

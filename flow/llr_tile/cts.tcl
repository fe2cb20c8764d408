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

# The clocks get their trees. PORT_BUFFER_SKIP names the ports that have
# no row near their pin for a buffer.
buffer_bare_ports $::env(PORT_BUFFER) [concat {clk rclk} $::env(PORT_BUFFER_SKIP)]
detailed_placement

# Ports whose input reaches a load other than a buffer or inverter, or
# whose output has another driver
proc unbuffered_ports {skipped} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [matches_any $skipped $name]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
      if {!$buffer && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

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

# Repair can take out a buffer that stood alone between a port and its
# logic, so such a port gets a buffer of its own again. An output whose
# buffer also feeds logic inside keeps it.
set rebuffered 0
foreach name [unbuffered_ports [concat {clk rclk} $::env(PORT_BUFFER_SKIP)]] {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set_dont_touch [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
    -buffer_name port_buffer -net_name port_net]
  incr rebuffered
}
puts "ports: $rebuffered ports buffered again after repair"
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

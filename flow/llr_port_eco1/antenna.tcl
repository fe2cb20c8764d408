# ---------------------------------------------------------------
# antenna.tcl  Antenna repair of ECO 1's rerouted nets
# ---------------------------------------------------------------

set design llr_port_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [stage_db 4_timing]
set ::clock_tree_built 1
load_wire_values
set block [ord::get_db_block]

# Rerouted long nets can break the rules again. Each round puts diodes
# on the nets that check_antennas names and routes again around them.
set rounds $::env(ANTENNA_ROUNDS)
for {set round 1} {1} {incr round} {
  set report [file join $build 5_antenna.round$round.rpt]
  set faults [check_antennas -report_file $report]
  puts "antenna: round $round, $faults violations"
  if {$faults == 0} {
    break
  }
  if {$round > $rounds} {
    error "$faults antenna violations left after $rounds rounds, see $report"
  }
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
  set violations [file join $build 5_antenna.drc.rpt]
  detailed_route \
    -output_drc           $violations \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter      64 \
    -verbose              1
  set fid [open $violations]
  set markers [regexp -all -line {^\s*violation type} [read $fid]]
  close $fid
  if {$markers > 0} {
    error "detailed route after antenna repair leaves $markers violations, see $violations"
  }
}

write_db [stage_db 5_antenna]

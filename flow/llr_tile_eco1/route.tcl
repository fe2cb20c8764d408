# ---------------------------------------------------------------
# route.tcl  Detailed route and antennas of the ECO's new wires
# ---------------------------------------------------------------

set design llr_tile_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]

set stage $::env(ECO_STAGE)
read_db [stage_db $::env(ECO_FROM)]
load_wire_values
read_guides [file join $build $::env(ECO_FROM).guide]

# ---------------------------------------------------------------
# Nets without wires
# ---------------------------------------------------------------

proc open_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

proc route_open_nets {report} {
  detailed_route \
    -output_drc           $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter      64 \
    -verbose              1
  set markers 0
  if {[file exists $report]} {
    set fid [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $fid]]
    close $fid
  }
  if {$markers > 0} {
    error "detailed route leaves $markers violations, see $report"
  }
}

set open [open_nets]
puts "$stage: $open nets without wires"

# ---------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------

set report [file join $build $stage.drc.rpt]
set antennas 0
if {$open > 0} {
  route_open_nets $report

  # Rerouted long nets can break the antenna rule again, so each repair
  # is routed and checked once more.
  set antenna_report [file join $build $stage.antenna.rpt]
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 1} {$antennas > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    puts "$stage: $antennas antenna violations, repair round $round"
    repair_antennas
    route_open_nets $report
    set antennas [check_antennas -report_file $antenna_report]
  }
  if {$antennas > 0} {
    error "$antennas antenna violations left, see $antenna_report"
  }
}

set left [open_nets]
if {$left > 0} {
  error "$left nets are still without wires"
}
puts "$stage: $open nets routed, 0 routing violations, $antennas antenna violations"

write_db [stage_db $stage]
write_guides [file join $build $stage.guide]

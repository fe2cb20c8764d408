# ---------------------------------------------------------------
# route.tcl  Incremental global and detailed route of ECO 1
# ---------------------------------------------------------------

set design llr_port_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [stage_db 2_place]
set ::clock_tree_built 1
load_wire_values
set block [ord::get_db_block]

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------
# Nets of the patch
# ---------------------------------------------------------------

# The patch stage listed every net whose pins it changed. Their wires
# go, and each is connected again inside the incremental session, so
# that the global router routes it anew; every other wire stays.
set fid [open [file join $build 1_patch.nets]]
set names [split [string trim [read $fid]] \n]
close $fid

global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: net $name of the patch is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
puts "route: $rerouted nets of the patch routed anew"
global_route -end_incremental -congestion_report_file [file join $build 3_route.congestion.rpt]

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------

set violations [file join $build 3_route.drc.rpt]
detailed_route \
  -output_drc           $violations \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter      64 \
  -verbose              1

set markers 0
if {[file exists $violations]} {
  set fid [open $violations]
  set markers [regexp -all -line {^\s*violation type} [read $fid]]
  close $fid
}
puts "route: $markers routing violations left"
if {$markers > 0} {
  error "the ECO's detailed route leaves $markers violations, see $violations"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "route: [llength $unrouted] nets without wires, first: [lrange $unrouted 0 9]"
}

write_db [stage_db 3_route]

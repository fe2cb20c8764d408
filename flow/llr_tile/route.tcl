# ---------------------------------------------------------------
# route.tcl  Detailed route of llr_tile on M1 to M7
# ---------------------------------------------------------------

set design llr_tile
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [stage_db 7_global_route]
set ::clock_tree_built 1
read_checked_sdc $sdc_file [file join $build 8_route.sdc.log]
load_wire_values
read_guides [file join $build 7_global_route.guide]

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------

set violations [file join $build 8_route.drc.rpt]
detailed_route \
  -output_drc          $violations \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer   $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter     64 \
  -verbose             1

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

set markers 0
if {[file exists $violations]} {
  set fid [open $violations]
  set markers [regexp -all -line {^\s*violation type} [read $fid]]
  close $fid
}
puts "route: $markers violations left"
if {$markers > 0} {
  error "detailed route leaves $markers violations, see $violations"
}

write_db [stage_db 8_route]

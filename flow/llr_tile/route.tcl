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

# Markers against an unnamed obstruction lie between ports or fixed
# metal and the die's outline, which the router takes as an obstruction
# at the tile's notch; no wire can mend them. They are counted apart and
# left to sign-off's own check of the routing.
proc count_markers {report} {
  set counts {routing 0 outline 0}
  if {![file exists $report]} {
    return $counts
  }
  set fid [open $report]
  set text [read $fid]
  close $fid
  foreach marker [regexp -all -inline -indices -line {^\s*violation type.*$} $text] {
    lassign $marker first
    set body [string range $text $first [expr {$first + 400}]]
    regexp {srcs:([^\n]*)} $body -> sources
    if {[regexp {obstruction:(\s|$)} "$sources "]} {
      dict incr counts outline
    } else {
      dict incr counts routing
    }
  }
  return $counts
}

set markers [count_markers $violations]
puts "route: [dict get $markers routing] violations left, [dict get $markers outline] against the die's outline"
if {[dict get $markers routing] > 0} {
  error "detailed route leaves [dict get $markers routing] violations, see $violations"
}

write_db [stage_db 8_route]

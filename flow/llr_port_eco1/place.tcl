# ---------------------------------------------------------------
# place.tcl  Legal places of the new cells of ECO 1
# ---------------------------------------------------------------

set design llr_port_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [stage_db 1_patch]
set block [ord::get_db_block]

# The released cells are locked, so that legalization moves only the
# new ones.
set fid [open [file join $build 1_patch.cells]]
set new_cells {}
foreach name [split [string trim [read $fid]] \n] {
  dict set new_cells $name 1
}
close $fid

set locked {}
set start {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    dict set start $inst [$inst getLocation]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Distance from each cell's first place to its legal one
set total 0
set largest 0
dict for {inst place} $start {
  lassign $place x y
  lassign [$inst getLocation] legal_x legal_y
  set distance [expr {abs($legal_x - $x) + abs($legal_y - $y)}]
  set total [expr {$total + $distance}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "place: %d new cells legalized, %.2f um on average, %.2f um at most, %d released cells locked" \
  [dict size $start] [ord::dbu_to_microns [expr {$total / max(1, [dict size $start])}]] \
  [ord::dbu_to_microns $largest] [llength $locked]]
report_design_area

write_db [stage_db 2_place]

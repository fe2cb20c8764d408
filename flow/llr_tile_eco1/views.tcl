# ---------------------------------------------------------------
# views.tcl  Abstract, one corner's view and SPEF of the tile's ECO
# ---------------------------------------------------------------

set design llr_tile_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]
source [file join $flow_dir eco1 parasitics.tcl]

if {[llength $corners] != 1} {
  error "a timing view is written in a session of one corner, not $corners"
}
set corner [lindex $corners 0]

read_db [file join $build final.odb]
load_wire_values

# ---------------------------------------------------------------
# Parasitics of the corner
# ---------------------------------------------------------------

# The SPEF comes from sign-off's extractor, whose script takes model 0
# of the kit's rules, the only one they hold.
if {$::env(EXTRACTION_MODEL) != 0} {
  error "the $corner corner names extraction model $::env(EXTRACTION_MODEL), and the extraction script takes model 0"
}
read_signoff_parasitics llr_tile_$corner
file delete [file join $build llr_tile_$corner.def]

# ---------------------------------------------------------------
# Constraints without drivers
# ---------------------------------------------------------------

# As for the partition, the driving cells would enter every arc of the
# view, the clock ports' too.
set fid [open $sdc_file]
set lines [split [read $fid] \n]
close $fid
set view_sdc [file join $build views_$corner.sdc]
set fid [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $fid $line
  }
}
close $fid

set ::clock_tree_built 1
read_checked_sdc $view_sdc [file join $build views_$corner.sdc.log]

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------

puts "views: $corner setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
write_timing_model -corner $corner -library_name llr_tile_$corner -cell_name llr_tile \
  [file join $build llr_tile_$corner.lib]

# The abstract closes the layers that the tile routes on; the M9 straps
# stay open as the supply pins that the bumps land on.
if {$::env(WRITE_ABSTRACT)} {
  set lef [file join $build llr_tile.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # The writer closes the whole bounding box, the notch too, which is
  # the crossbar ingress stage's room. Each obstruction of the box is
  # split into the two rectangles of the L: the strip under the notch's
  # horizontal edge and the west leg above it.
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set points  [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set xs      [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set ys      [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
    error "abstract: die outline $points is not an L with its notch in one corner"
  }
  lassign $xs left notch_x right
  lassign $ys bottom notch_y top
  if {[lsearch -exact $points [list $right $top]] >= 0 || [lsearch -exact $points [list $notch_x $notch_y]] < 0} {
    error "abstract: die outline $points is not notched in its northeast corner"
  }
  set microns [lmap value [list $left $bottom $notch_x $notch_y $right $top] {expr {double($value) / $dbu}}]
  lassign $microns left bottom notch_x notch_y right top
  set box_rect   [format "RECT  %g %g %g %g ;" $left $bottom $right $top]
  set leg_rects  [format "RECT  %g %g %g %g ;\n     RECT  %g %g %g %g ;" \
                    $left $bottom $right $notch_y $left $notch_y $notch_x $top]
  set fid [open $lef]
  set text [read $fid]
  close $fid
  set split [string map [list $box_rect $leg_rects] $text]
  if {$split eq $text} {
    error "abstract: no obstruction of the whole box found in $lef"
  }
  set fid [open $lef w]
  puts -nonewline $fid $split
  close $fid
}

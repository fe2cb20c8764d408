# ---------------------------------------------------------------
# views.tcl  Abstract, one corner's timing view and SPEF of ECO 1
# ---------------------------------------------------------------

set design llr_port_eco1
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

# The kit's extraction rules hold one model, so every corner's SPEF is
# the same extraction of the final layout.
read_signoff_parasitics views_$corner
file copy -force [file join $build views_$corner.spef] [file join $build llr_port_$corner.spef]

# ---------------------------------------------------------------
# Constraints without drivers
# ---------------------------------------------------------------

# The timing model would count the input driver into every arc, the
# clock port's too, and show the tile a better hold than the flat
# layout has, so the view's constraints drop set_driving_cell.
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

puts "views: $corner setup [format %.2f [worst_slack -max]] hold [format %.2f [worst_slack -min]]"
write_timing_model -corner $corner -library_name llr_port_$corner -cell_name llr_port \
  [file join $build llr_port_$corner.lib]

# The abstract closes every layer that the partition uses; the M6
# straps stay open as the supply pins that the top's M7 lands on.
if {$::env(WRITE_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers [file join $build llr_port.lef]
}

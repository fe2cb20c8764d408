# ---------------------------------------------------------------
# views.tcl  Abstract and one corner's timing view of llr_port
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

if {[llength $corners] != 1} {
  error "a timing view is written in a session of one corner, not $corners"
}
set corner [lindex $corners 0]

read_db [file join $build final.odb]
load_wire_values
# The extraction reaches the timer only when handed over, and a view
# without it leaves every wire out of the clock tree and the arcs.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ---------------------------------------------------------------
# Constraints without drivers
# ---------------------------------------------------------------

# The timing model would count the input driver into every arc, the
# clock port's too, and so show the tile a hold time up to 25 ps better
# than the flat layout has: the view's constraints drop set_driving_cell.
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
write_timing_model -corner $corner -library_name llr_port_$corner -cell_name llr_port \
  [file join $build llr_port_$corner.lib]

# The abstract closes every layer that the partition uses; the M6
# straps stay open as the supply pins that the top's M7 lands on.
if {$::env(WRITE_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers [file join $build llr_port.lef]
}

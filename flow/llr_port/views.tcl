# ---------------------------------------------------------------
# views.tcl  Abstract, one corner's timing view and SPEF of llr_port
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

if {[llength $corners] != 1} {
  error "a timing view is written in a session of one corner, not $corners"
}
set corner [lindex $corners 0]

read_db [file join $build final.odb]
load_wire_values

# ---------------------------------------------------------------
# Parasitics of the corner
# ---------------------------------------------------------------

# The make rules name the model of the extraction rules that each
# corner takes. The kit's rules hold one model, so today every corner
# gets the same values.
set rules  [file join $platform rcx_patterns.rules]
set model  $::env(EXTRACTION_MODEL)
set fid    [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+\s*$} [read $fid]]
close $fid
if {$model >= $models} {
  error "extraction model $model of the $corner corner is not among the $models of $rules"
}
define_process_corner -ext_model_index $model $corner

# The extraction reaches the timer only when handed over, and a view
# without it leaves every wire out of the clock tree and the arcs.
extract_parasitics -ext_model_file $rules -for_timing
write_spef [file join $build ${design}_$corner.spef]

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

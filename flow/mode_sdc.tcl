# ---------------------------------------------------------------
# mode_sdc.tcl  One mode's constraints of a routed level
# ---------------------------------------------------------------

set design $::env(DESIGN)
source [file join [file dirname [info script]] llr_port corners.tcl]

read_db [file join $build final.odb]

# The port budgets are taken at the routed clock tree's mean arrival,
# as in the flow's own stages, and written out resolved, so that the
# file reads without the sign-off machine's helper.
set ::clock_tree_built 1
set mode_sdc $::env(MODE_SDC)
read_checked_sdc $sdc_file [file join $root $mode_sdc].log

write_sdc -digits 4 [file join $root $mode_sdc]
puts "constraints: $sdc_file written as $mode_sdc"

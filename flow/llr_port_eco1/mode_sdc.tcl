# ---------------------------------------------------------------
# mode_sdc.tcl  One mode's constraints of ECO 1's final layout
# ---------------------------------------------------------------

set design llr_port_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [file join $build final.odb]

# The port budgets are taken at the routed tree's mean arrival on the
# final stage's parasitics, as sign-off takes them, and written out
# resolved, so that the file reads without sign-off's helper.
read_spef [file join $build final.spef]
set ::clock_tree_built 1
set mode_sdc $::env(MODE_SDC)
read_checked_sdc $sdc_file [file join $root $mode_sdc].log

write_sdc -digits 4 [file join $root $mode_sdc]
puts "constraints: $sdc_file written as $mode_sdc"

# ---------------------------------------------------------------
# mode_sdc.tcl  One mode's constraints of the tile's ECO, resolved
# ---------------------------------------------------------------

set design llr_tile_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]

# The port budgets are resolved on the routed tree with sign-off's
# parasitics read first, so that the reference register is the one that
# sign-off picks at the session's corner.
read_db [file join $build final.odb]
set ::clock_tree_built 1
load_wire_values
read_spef [file join $build final.spef]

set mode_sdc [file join $root $::env(MODE_SDC)]
read_checked_sdc $sdc_file $mode_sdc.log
write_sdc -digits 4 $mode_sdc
puts "constraints: $sdc_file resolved at the $corners corner as $mode_sdc"

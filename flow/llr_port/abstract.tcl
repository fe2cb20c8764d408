# ---------------------------------------------------------------
# abstract.tcl  Placement-stage views of llr_port for the tile
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db [stage_db 5_place]
read_checked_sdc $sdc_file [file join $build abstract.sdc.log]
source $platform/setRC.tcl
estimate_parasitics -placement

# These views stand in for the routed partition's until those exist:
# the outline, pins and grid are final, the timing has ideal clocks.
write_abstract_lef -bloat_occupied_layers [file join $build llr_port.placed.lef]
write_timing_model -library_name llr_port_placed_slow [file join $build llr_port.placed_slow.lib]

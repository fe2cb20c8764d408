# ---------------------------------------------------------------
# cts_def.tcl  DEF of llr_tile with its clock trees built
# ---------------------------------------------------------------

set design llr_tile
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [stage_db 6_cts]
write_def [file join $build 6_cts.def]

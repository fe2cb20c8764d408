# ---------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database of llr_tile
# ---------------------------------------------------------------

set design llr_tile
source [file join [file dirname [info script]] .. llr_port eco.tcl]

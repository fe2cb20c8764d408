# ---------------------------------------------------------------
# flatten.tcl  Flat netlist of the ECO's synthesis
# ---------------------------------------------------------------

set design llr_port_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_verilog [file join $root $::env(NETLIST)]
link_design llr_port
write_verilog [file join $root $::env(FLAT_NETLIST)]

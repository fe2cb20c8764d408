# ---------------------------------------------------------------
# resize.tcl  Electrical and setup repair of llr_tile
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db [stage_db 3_global_place]
read_checked_sdc $sdc_file [file join $build 4_resize.sdc.log]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------
# Slew, load and fanout
# ---------------------------------------------------------------

# The scan enable reaches every top flop and gets its buffer tree here.
repair_design -slew_margin 10 -cap_margin 10

# ---------------------------------------------------------------
# Setup, with the clocks still ideal
# ---------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap

report_design_area
report_worst_slack -max
report_tns

write_db [stage_db 4_resize]

# ---------------------------------------------------------------
# timing.tcl  One corner's timing of the tile's ECO, as sign-off
# ---------------------------------------------------------------

set design llr_tile_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]

if {[llength $corners] != 1} {
  error "sign-off times one corner a session, not $corners"
}
set corner [lindex $corners 0]

# Sign-off reads its parasitics before the constraints, in a session of
# one corner, so the port budgets count from the same register.
read_db [file join $build final.odb]
set ::clock_tree_built 1
load_wire_values
read_spef [file join $build final.spef]
read_checked_sdc $sdc_file [file join $build timing_$corner.sdc.log]

set report [file join $build timing_$corner.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2 >> $report

set ends [file join $build timing_$corner.ends]
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > $ends
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 >> $ends

puts [format "timing: %s setup %.2f hold %.2f" $corner [worst_slack -max] [worst_slack -min]]
report_tns

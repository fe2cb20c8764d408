# ---------------------------------------------------------------
# finish.tcl  Fill, checks and hand-off database of the tile's ECO
# ---------------------------------------------------------------

set design llr_tile_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]
source [file join $flow_dir eco1 parasitics.tcl]

read_db [stage_db $::env(ECO_FROM)]
set ::clock_tree_built 1
load_wire_values

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

# As in release 1.0.1, every gap in every row gets a filler, so that
# the wells and implants run unbroken between the taps.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set block [ord::get_db_block]
set widths {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr widths [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell [$inst getBBox]
    dict incr widths [$cell yMin] [expr {[$cell xMin] - [$cell xMax]}]
  }
}
set open [tcl::mathop::+ 0 {*}[dict values $widths]]
if {$open != 0} {
  error "rows keep [ord::dbu_to_microns $open] um without a cell after fill"
}

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

check_macros {llr_port 8} {llr_port {R0 MX}}
check_supplies {VDD VSS}
set antenna_faults [check_antennas -report_file [file join $build final.antenna.rpt]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna violations"
}

# ---------------------------------------------------------------
# Hand-off database
# ---------------------------------------------------------------

write_db [file join $build final.odb]
write_verilog -remove_cells {TAPCELL_* FILLER*} [file join $build final.v]

# The SPEF of sign-off's extractor comes with the final DEF, and the
# constraints are read after it.
read_signoff_parasitics final
read_checked_sdc $sdc_file [file join $build final.sdc.log]

# ---------------------------------------------------------------
# Timing at both corners
# ---------------------------------------------------------------

set report [file join $build final.timing.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew >> $report
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "final: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations with scan_en free"
set_case_analysis 0 [get_ports scan_en]
foreach corner $corners {
  puts "final: corner $corner setup [format %.2f [worst_slack -corner $corner -max]] hold [format %.2f [worst_slack -corner $corner -min]]"
}
report_tns
report_design_area

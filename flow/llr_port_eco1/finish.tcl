# ---------------------------------------------------------------
# finish.tcl  Fill, final checks and hand-off database of ECO 1
# ---------------------------------------------------------------

set design llr_port_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]
source [file join $flow_dir eco1 parasitics.tcl]

read_db [stage_db 5_antenna]
set ::clock_tree_built 1
load_wire_values

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

# The released layout had every gap filled; the patch stage took the
# fillers out, and they go back into every gap left.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

proc open_sites {} {
  set block [ord::get_db_block]
  set widths {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr widths [$box yMin] [expr {[$box xMax] - [$box xMin]}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    dict incr widths [$cell yMin] [expr {[$cell xMin] - [$cell xMax]}]
  }
  set open 0
  dict for {y width} $widths {
    incr open $width
  }
  return $open
}

set open [open_sites]
if {$open != 0} {
  error "rows keep [ord::dbu_to_microns $open] um without a cell after fill"
}

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

check_supplies {VDD VSS}
set antenna_faults [check_antennas -report_file [file join $build 9_final.antenna.rpt]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna violations"
}
check_macros {fakeram_256x64 8 fakeregfile_64x64 3} {fakeram_256x64 {R0 MY} fakeregfile_64x64 MY}

# ---------------------------------------------------------------
# Hand-off database, written before extraction
# ---------------------------------------------------------------

write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog -remove_cells {TAPCELL_* FILLER*} [file join $build final.v]

# ---------------------------------------------------------------
# Timing on sign-off's parasitics
# ---------------------------------------------------------------

# The constraints follow the parasitics, so that the port budgets count
# from the routed tree's mean arrival
read_signoff_parasitics final
read_checked_sdc $sdc_file [file join $build 9_final.sdc.log]

set report [file join $build 9_final.timing.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $corners {
  puts "corner $corner: setup [format %.2f [worst_slack -corner $corner -max]] hold [format %.2f [worst_slack -corner $corner -min]]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

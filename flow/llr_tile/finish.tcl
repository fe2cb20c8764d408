# ---------------------------------------------------------------
# finish.tcl  Fill, final checks and hand-off database of llr_tile
# ---------------------------------------------------------------

set design llr_tile
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [stage_db 8_eco]
set ::clock_tree_built 1
read_checked_sdc $sdc_file [file join $build 9_final.sdc.log]
load_wire_values

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

# Every gap in every row gets a filler, so that the wells and implants
# run unbroken between the taps. Placement blockages would keep fillers
# out as well.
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

# Every switching input meets buffers or inverters alone, and every
# output has one as its driver
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [matches_any {clk rclk} $name]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
    if {!$buffer && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
      lappend bare $name
      break
    }
  }
}
if {[llength $bare]} {
  error "ports that meet logic with no buffer: $bare"
}

# ---------------------------------------------------------------
# Hand-off database, written before extraction
# ---------------------------------------------------------------

write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog -remove_cells {TAPCELL_* FILLER*} [file join $build final.v]

# ---------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $build final.spef]
read_spef [file join $build final.spef]

report_timing_groups $design [file join $build 9_final.groups.rpt]
set report [file join $build 9_final.timing.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $corners {
  puts "corner $corner: setup [format %.1f [worst_slack -corner $corner -max]] hold [format %.1f [worst_slack -corner $corner -min]]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

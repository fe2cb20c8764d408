# ---------------------------------------------------------------
# timing.tcl  Timing ECO of ECO 1 on sign-off's parasitics
# ---------------------------------------------------------------

set design llr_port_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]
source [file join $flow_dir eco1 parasitics.tcl]

read_db [stage_db 3_route]
set ::clock_tree_built 1
load_wire_values
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Slack on sign-off's parasitics
# ---------------------------------------------------------------

read_signoff_parasitics 4_timing_in
read_checked_sdc $sdc_file [file join $build 4_timing.sdc.log]

proc slack_line {label} {
  set line "timing: $label"
  foreach corner $::corners {
    append line [format " %s setup %.2f hold %.2f" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts $line
}

proc limit_faults {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

slack_line before
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Sign-off judges the scan enable's tree in every mode, so slew and
# capacitance are repaired with its case lifted, as in the release.
unset_case_analysis [get_ports scan_en]
puts "timing: [limit_faults] slew and capacitance violations with scan_en free"

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

# The released cells stay where they are; the patch's cells may move
# and change size.
set fid [open [file join $build 1_patch.cells]]
set patch_cells {}
foreach name [split [string trim [read $fid]] \n] {
  dict set patch_cells $name 1
}
close $fid

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
puts "timing: [limit_faults] slew and capacitance violations after repair"
set_case_analysis 0 [get_ports scan_en]

if {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
}
# The router's own options of hold repair come from the tools' settings.
# They keep the padding to the ends that miss the margin, so that hold
# buffers stay off the PCS input paths that meet it.
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed or moved are routed again
set touched 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $masters $name]} {
    incr new_cells
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "timing: $new_cells cells added by repair, $touched wires removed"
global_route -end_incremental

set violations [file join $build 4_timing.drc.rpt]
detailed_route \
  -output_drc           $violations \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter      64 \
  -verbose              1

set markers 0
if {[file exists $violations]} {
  set fid [open $violations]
  set markers [regexp -all -line {^\s*violation type} [read $fid]]
  close $fid
}
puts "timing: $markers routing violations left"
if {$markers > 0} {
  error "the timing ECO's detailed route leaves $markers violations, see $violations"
}

# ---------------------------------------------------------------
# Result
# ---------------------------------------------------------------

read_signoff_parasitics 4_timing_out
slack_line after
set report [file join $build 4_timing.timing.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 >> $report
unset_case_analysis [get_ports scan_en]
puts "timing: [limit_faults] slew and capacitance violations at the end"
write_db [stage_db 4_timing]

# ---------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database of llr_tile
# ---------------------------------------------------------------

set design llr_tile
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [stage_db 8_route]
set ::clock_tree_built 1
read_checked_sdc $sdc_file [file join $build 8_eco.sdc.log]
load_wire_values

# ---------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc slack_line {label} {
  set line "eco: $label"
  foreach corner $::corners {
    append line [format " %s setup %.1f hold %.1f" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts $line
}

slack_line before
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set slew_margin  $::env(ECO_SLEW_MARGIN)
set setup_short  [expr {[worst_slack -max] < $setup_margin}]
set hold_short   [expr {[worst_slack -min] < $hold_margin}]

# The functional constraints hold scan_en at 0, which leaves the scan
# enable's buffer tree out of the slew and capacitance checks. Sign-off
# judges that tree in every mode, so the limits are repaired here with
# the case lifted.
proc scan_enable_hold {} {
  set path [find_timing_paths -from [get_ports scan_en] -path_delay min]
  if {$path eq ""} {
    error "no timed path from scan_en"
  }
  return [get_property $path slack]
}

proc limit_faults {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
unset_case_analysis [get_ports scan_en]
puts "eco: [limit_faults] slew and capacitance violations with scan_en free"

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

# Cells that were placed before the repair stay where they are: only
# new and resized cells move in legalisation.
set block  [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

read_guides [file join $build 7_global_route.guide]
global_route -start_incremental

# Sign-off's extraction reads a few ps more than this one on long nets,
# so the limits keep a margin
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
puts "eco: [limit_faults] slew and capacitance violations after repair"
set_case_analysis 0 [get_ports scan_en]

if {$setup_short} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {$hold_short || [worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# The shift mode times scan_en from its pin with a minimum delay of 0,
# which the functional constraints leave out. Its short paths into scan
# flops near the pin get hold buffers here, with the case lifted and the
# setup of those paths left to the shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
puts [format "eco: scan_en hold %.1f ps before its repair" [scan_enable_hold]]
repair_timing -hold -hold_margin $hold_margin
puts [format "eco: scan_en hold %.1f ps after its repair" [scan_enable_hold]]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of nets whose pins changed or moved are routed again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] new cells, $touched wires removed"
global_route -end_incremental

set violations [file join $build 8_eco.drc.rpt]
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
puts "eco: $markers routing violations left"
if {$markers > 0} {
  error "the ECO's detailed route leaves $markers violations, see $violations"
}

# ---------------------------------------------------------------
# Result
# ---------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
slack_line after

# ---------------------------------------------------------------
# Port budgets as sign-off counts them
# ---------------------------------------------------------------

# The port budgets count from the register nearest the mean clock
# arrival, which the constraints found before the extraction. Sign-off
# finds it on extracted clock wires, and on this layout it counted the
# crossbar inputs from a register 28 ps later. Read again now, the
# constraints add the budgets from that register, and the cells of paths
# that miss them take a faster threshold, which moves no cell and no wire.
read_checked_sdc $sdc_file [file join $build 8_eco_ports.sdc.log]
slack_line "ports counted again"
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin
}
slack_line "after threshold swaps"
if {[worst_slack -min] < 0} {
  error "the threshold swaps leave a hold miss"
}

unset_case_analysis [get_ports scan_en]
puts [format "eco: scan_en hold %.1f ps at the end" [scan_enable_hold]]
puts "eco: [limit_faults] slew and capacitance violations at the end"
write_db [stage_db 8_eco]

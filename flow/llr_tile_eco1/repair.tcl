# ---------------------------------------------------------------
# repair.tcl  One timing round of the tile's ECO
# ---------------------------------------------------------------

set design llr_tile_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]
source [file join $flow_dir eco1 parasitics.tcl]

set stage  $::env(ECO_STAGE)
set repair $::env(ECO_REPAIR)
read_db [stage_db $::env(ECO_FROM)]
set ::clock_tree_built 1
load_wire_values

# ---------------------------------------------------------------
# Constraints on sign-off's parasitics
# ---------------------------------------------------------------

read_signoff_parasitics ${stage}_in
read_checked_sdc $sdc_file [file join $build $stage.sdc.log]

proc slack_line {label} {
  set line "$::stage: $label"
  foreach corner $::corners {
    append line [format " %s setup %.2f hold %.2f" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts $line
}

# Ends below the margin, by the kind of their start point: the count,
# the worst slack and the slack that the kind lacks in all
proc short_ends {delay margin} {
  set kinds {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}]] {
    set start [get_full_name [get_property $path_end startpoint]]
    if {[string first / $start] < 0} {
      set kind [regsub -all {\d+} [lindex [split $start {[}] 0] N]
    } else {
      set kind [lindex [split $start /] 0]
    }
    set slack [get_property $path_end slack]
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [list 0 $slack 0.0]
    }
    lassign [dict get $kinds $kind] count worst lack
    dict set kinds $kind [list [incr count] [expr {min($worst, $slack)}] [expr {$lack + $margin - $slack}]]
  }
  set total 0
  foreach {kind figures} [lsort -stride 2 -index {1 0} -integer -decreasing $kinds] {
    lassign $figures count worst lack
    puts [format "%s: %-14s %5d %s ends below %g ps, worst %.2f, lacking %.1f ps in all" \
            $::stage $kind $count $delay $margin $worst $lack]
    incr total $count
  }
  puts "$::stage: $total $delay ends below $margin ps"
  return $total
}

slack_line before
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set slew_margin  $::env(ECO_SLEW_MARGIN)

# The functional constraints hold scan_en at 0, which leaves its buffer
# tree out of the slew and capacitance checks, and sign-off judges that
# tree in every mode.
proc limit_faults {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
unset_case_analysis [get_ports scan_en]
set limits_short [limit_faults]
set_case_analysis 0 [get_ports scan_en]
puts "$stage: $limits_short slew and capacitance violations with scan_en free"

switch -- $repair {
  hold  { set short [short_ends min $hold_margin] }
  setup { set short [expr {[short_ends max $setup_margin] + $limits_short}] }
  default { error "ECO_REPAIR is hold or setup, not $repair" }
}

# ---------------------------------------------------------------
# Repair, with unchanged cells locked in legalization
# ---------------------------------------------------------------

# Repair may size any cell, but only new and resized cells move in
# legalization. A round with nothing short leaves the layout as it is.
read_guides [file join $root $::env(ECO_GUIDES)]
set block   [ord::get_db_block]
set masters {}
set places  {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places  [$inst getName] [$inst getLocation]
}

if {$short > 0} {
  global_route -start_incremental

  if {$repair eq "hold"} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
  } else {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$::env(ECO_SETUP_OPTIONS)
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of nets whose pins changed or moved are routed again
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  slack_line "after, new wires estimated"
}

# ---------------------------------------------------------------
# Changes
# ---------------------------------------------------------------

set added   0
set resized 0
set moved   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
set rerouted [expr {$short > 0 ? [dict size $nets] : 0}]
puts "$stage: $added cells added, $removed removed, $resized resized, [llength $moved] moved in legalization, $rerouted nets to route again"
if {[llength $moved] > 0} {
  puts "$stage: moved [join [lsort $moved]]"
}

write_db [stage_db $stage]
write_guides [file join $build $stage.guide]

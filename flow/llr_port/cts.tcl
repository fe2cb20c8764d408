# ---------------------------------------------------------------
# cts.tcl  Clock tree and timing repair of llr_port
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

read_db [stage_db 5_place]
read_checked_sdc $sdc_file [file join $build 6_cts.sdc.log]
load_wire_values

# ---------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------

# The tree builder puts macros on a tree of their own, balanced apart
# from the registers, which clocked the SRAMs far from the flops that
# feed them. Their clock pins leave the net for the build and join the
# register tree's nearest leaf net afterwards.
set macro_clock_pins {}
foreach inst [block_macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

clock_tree_synthesis \
  -root_buf  $::env(CTS_ROOT_BUFFER) \
  -buf_list  $::env(CTS_BUFFERS) \
  -max_skew  $::env(CTS_MAX_SKEW)

# ---------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------

# A leaf net of the register tree is one whose driver reaches the clock
# port through buffers and inverters alone, with no clock gate between.
proc ungated_clock_driver {net} {
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

proc register_leaf_nets {clock_net} {
  set leaves {}
  foreach cell [all_registers -clock [get_clocks clk] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[ungated_clock_driver $net]} {
          dict set leaves $net [inst_center $driver]
        }
      }
    }
  }
  return $leaves
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [register_leaf_nets clk]
if {[dict size $leaves] == 0} {
  error "no leaf net of the register tree found"
}
foreach {iterm old_net} $macro_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {net center} $leaves {
    lassign $center x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ---------------------------------------------------------------
# Constraints with the tree built
# ---------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the
# constraints measure only once the tree exists.
set ::clock_tree_built 1
read_checked_sdc $sdc_file [file join $build 6_cts.tree_sdc.log]
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

# ---------------------------------------------------------------
# Timing repair at the slow and fast corners
# ---------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------

check_macros {fakeram_256x64 8 fakeregfile_64x64 3} {fakeram_256x64 {R0 MY} fakeregfile_64x64 MY}
check_supplies {VDD VSS}
estimate_parasitics -placement
check_constrained [file join $build 6_cts.constrained.rpt]

set report [file join $build 6_cts.timing.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew >> $report
foreach corner $corners {
  puts "corner $corner: setup [format %.1f [worst_slack -corner $corner -max]] hold [format %.1f [worst_slack -corner $corner -min]]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db [stage_db 6_cts]

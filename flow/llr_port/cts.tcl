# ---------------------------------------------------------------
# cts.tcl  Clock tree and timing repair of llr_port
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

read_db [stage_db 5_place]
read_checked_sdc $sdc_file [file join $build 6_cts.sdc.log]
load_wire_values

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------

# The clock gets its tree. scan_en, which the shift mode times, gets a
# port buffer ahead of its tree like every data port.
buffer_bare_ports $::env(PORT_BUFFER) {clk}
detailed_placement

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
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc driver_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc ungated_clock_net {net} {
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [driver_input_net $driver]
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf buffers of the register tree, by their place
proc register_leaf_buffers {} {
  set leaves {}
  foreach cell [all_registers -clock [get_clocks clk] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![dict exists $leaves $driver] && [ungated_clock_net $net]} {
      dict set leaves $driver [inst_center $driver]
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf buffer, so that it is clocked at a
# leaf's time without loading that leaf's net with a long wire.
set leaves [register_leaf_buffers]
if {[dict size $leaves] == 0} {
  error "no leaf buffer of the register tree found"
}
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set block [ord::get_db_block]
set index 0
set by_macro {}
foreach {iterm old_net} $macro_clock_pins {
  dict lappend by_macro [$iterm getInst] $iterm
}
dict for {inst pins} $by_macro {
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {leaf center} $leaves {
    lassign $center x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [driver_input_net $best]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set clock_net [odb::dbNet_create $block clknet_macro_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s, fed beside %s, %.1f um away" [$inst getName] [$clock_net getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement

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

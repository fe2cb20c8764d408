# ---------------------------------------------------------------
# checks.tcl  Stage checks that stop the layout flow
# ---------------------------------------------------------------

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# Constraints

# The timer only warns on an object that matches nothing, so the
# warnings of the read are kept in a log and turned into an error.
proc read_checked_sdc {sdc log} {
  require_file $sdc
  log_begin $log
  read_sdc $sdc
  log_end
  set fid [open $log]
  set text [read $fid]
  close $fid
  set misses [regexp -all -inline -line {^.*STA-(?:0363|0366|0367|0368|0369|0370|0371|0391|0471|0472).*$} $text]
  if {[llength $misses] > 0} {
    error "constraints match nothing:\n[join $misses \n]"
  }
}

proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $report
  set fid [open $report]
  set text [string trim [read $fid]]
  close $fid
  if {$text ne ""} {
    error "constraints leave paths open, see $report:\n$text"
  }
}

# Macros

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Holds every macro to the floorplan: placed and fixed, inside the
# core, on the row grid, in an orientation with its pins toward the
# logic, and clear of the other macros.
proc check_macros {expected allowed_orients} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set site_height [[$row getSite] getHeight]
  set row_x [lindex [$row getOrigin] 0]
  set row_y [lindex [$row getOrigin] 1]
  set faults {}
  set counts {}
  set boxes {}
  foreach inst [block_macros] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr counts $master
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - $row_x) % $site_width != 0 || ([$box yMin] - $row_y) % $site_height != 0} {
      lappend faults "$name is off the row grid"
    }
    if {[$inst getOrient] ni [dict get $allowed_orients $master]} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  dict for {master count} $expected {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} {
      lappend faults "$found instances of $master, $count expected"
    }
  }
  dict for {master count} $counts {
    if {![dict exists $expected $master]} {
      lappend faults "$count instances of $master, none expected"
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
}

# Supplies

# Before legal placement the grid is checked without the cells.
proc check_supplies {nets {legal 1}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins unconnected, first: [lrange $faults 0 9]"
  }
  foreach net $nets {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# Taps

proc report_untapped_rows {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set untapped 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    if {[dict exists $taps [$box yMin]]} {
      foreach span [dict get $taps [$box yMin]] {
        if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
          incr inside
        }
      }
    }
    if {$inside == 0} {
      incr untapped
      puts "untapped row [$row getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]]"
    }
  }
  puts "taps: [llength [$block getRows]] rows, $untapped without a tap"
  return $untapped
}

# Worst setup slack of each path group of the level, one line a group
proc report_timing_groups {design report} {
  # Groups of the partition and of the tile, each as the endpoints or
  # start points that name it
  set groups(llr_port) {
    "Chien search and Forney"      {-to u_decoder/u_chien/*}
    "Syndrome"                     {-to u_decoder/u_syndrome/*}
    "Key equation"                 {-to u_decoder/u_keyeq/*}
    "Replay-release loop"          {-to {u_replay/ack_ptr* u_replay/pre_* u_ack/committed* u_ack/tentative*}}
    "Replay hold"                  {-to u_replay/u_hold/*}
    "Replay read, macros to mux"   {-from u_replay/g_bank*}
    "Credit ports"                 {-through {crd_req* crd_gnt*}}
    "Crossbar ports"               {-through {xbi_* xbe_*}}
    "PCS ports"                    {-through {pcs_*}}
    "Register bus"                 {-through {csr_*}}
  }
  set groups(llr_tile) {
    "Credit path from the partitions"   {-through u_port*/crd_req*}
    "Credit grants to the partitions"   {-through u_port*/crd_gnt*}
    "Credit pool"                       {-to u_credit_pool/*}
    "Crossbar, short leg (ports 6, 7)"  {-through {xbi6_* xbi7_* xbe6_* xbe7_*}}
    "Crossbar, south leg (ports 0 to 5)" {-through {xbi0_* xbi1_* xbi2_* xbi3_* xbi4_* xbi5_* xbe0_* xbe1_* xbe2_* xbe3_* xbe4_* xbe5_*}}
    "Crossbar entry return"             {-through {xbc_*}}
    "PCS ports"                         {-through {pcs*}}
    "Register port"                     {-through {reg_*}}
  }

  set out [open $report w]
  puts $out [format "%-38s %10s  %s" "Group" "Slack (ps)" "Endpoint"]
  foreach {name selection} $groups($design) {
    set option [lindex $selection 0]
    set objects {}
    foreach pattern [lindex $selection 1] {
      lappend objects {*}[get_pins -quiet $pattern]
      lappend objects {*}[get_ports -quiet $pattern]
      if {$option ne "-through"} {
        lappend objects {*}[get_cells -quiet $pattern]
      }
    }
    # Release 1.0.1 has no replay hold
    if {![llength $objects]} {
      puts $out [format "%-38s %10s  %s" $name "none" "no such logic in this netlist"]
      continue
    }
    set paths [find_timing_paths -path_delay max $option $objects -group_path_count 1]
    if {![llength $paths]} {
      puts $out [format "%-38s %10s  %s" $name "none" "no constrained path"]
      continue
    }
    set path [lindex $paths 0]
    puts $out [format "%-38s %10.1f  %s" $name [get_property $path slack] [get_full_name [$path endpoint]]]
  }
  close $out
}

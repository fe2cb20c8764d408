# ---------------------------------------------------------------
# flat_timing.tcl  Flat setup and hold of the tile, one corner
# ---------------------------------------------------------------

# Inputs come from the environment. A missing input or file stops the
# run with an error, so an incomplete run can never read as a pass.
proc argument {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "flat: FAIL input $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

proc input_file {name {path ""}} {
  if {$path eq ""} {
    set path [argument $name]
  }
  if {![file isfile $path]} {
    puts "flat: FAIL $name: $path does not exist"
    exit 1
  }
  return $path
}

# ---------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------

# Corner: slow (SS) or fast (FF)
set corner         [argument FLAT_CORNER]
set corner_codes   {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  puts "flat: FAIL FLAT_CORNER is $corner, not slow or fast"
  exit 1
}
set corner_code    [dict get $corner_codes $corner]

# Run-time kit copy and the cell thresholds in use
set kit            [argument FLAT_KIT]
set thresholds     [argument FLAT_VT]

# Final netlists of the tile and of the partition
set tile_netlist   [input_file FLAT_TILE_NETLIST]
set port_netlist   [input_file FLAT_PORT_NETLIST]

# Parasitics of this corner, or "none" to time without wires
set tile_spef      [argument FLAT_TILE_SPEF]
set port_spef      [argument FLAT_PORT_SPEF]

# Functional constraints of the tile
set sdc_file       [input_file FLAT_SDC]

# 1 once the clock tree is built: clocks propagate through it
set clock_tree     [argument FLAT_CLOCK_TREE]

# Report file
set report         [argument FLAT_REPORT]

# ---------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------

# Releases of the cell groups, as the kit's platform reads them
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

foreach vt $thresholds {
  dict for {group release} $releases {
    read_liberty [input_file FLAT_KIT $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_code}_nldm_${release}.lib.gz]
  }
  read_liberty [input_file FLAT_KIT $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_code}_nldm_220123.lib]
}

# The macros have one view for every corner
read_liberty [input_file FLAT_KIT $kit/lib/NLDM/fakeram_256x64.lib]
read_liberty [input_file FLAT_KIT $kit/lib/NLDM/fakeregfile_64x64.lib]

# ---------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------

read_verilog $port_netlist
read_verilog $tile_netlist
link_design llr_tile

set partitions [get_cells -filter "ref_name == llr_port" *]
if {[llength $partitions] != 8} {
  puts "flat: FAIL [llength $partitions] instances of llr_port, not 8"
  exit 1
}

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------

if {($tile_spef eq "none") != ($port_spef eq "none")} {
  puts "flat: FAIL parasitics for one level only"
  exit 1
}
if {$tile_spef ne "none"} {
  set port_spef [input_file FLAT_PORT_SPEF]
  set tile_spef [input_file FLAT_TILE_SPEF]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $port_spef
  }
  read_spef $tile_spef
  set wires "$tile_spef and $port_spef"
} else {
  set wires "none"
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

# The port delays follow the mean clock arrival once a tree exists. The
# constraints are read after the parasitics, since the reference register
# that they pick depends on the clock arrival with wires.
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set boundary [get_pins -of_objects $partitions]

proc report_section {report title command} {
  set channel [open $report a]
  puts $channel "\n==== $title"
  close $channel
  tee -append -quiet -file $report $command
}

set channel [open $report w]
puts $channel "corner      $corner"
puts $channel "netlists    $tile_netlist $port_netlist"
puts $channel "parasitics  $wires"
puts $channel "clock tree  $clock_tree"
close $channel

set summary {}
set failed  0
foreach {side label} {max setup min hold} {
  set wns [worst_slack -$side]
  if {$wns < 0} {
    set failed 1
  }
  set tns [total_negative_slack -$side]
  set violations [llength [find_timing_paths -path_delay $side -slack_max -0.001 -group_path_count 100000 -endpoint_path_count 1]]
  lappend summary [format "flat: %-5s %-5s wns %10.1f ps  tns %12.1f ps  %6d endpoints below 0" \
                       $corner $label $wns $tns $violations]
  report_section $report "$label: worst paths" \
    [list report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1]
  report_section $report "$label: worst paths across the partition boundary" \
    [list report_checks -path_delay $side -through $boundary -group_path_count 5 -digits 1]
}

# Paths from one named port: every scan enable pin of both levels must
# end one, and every one must meet
set from_name [expr {[info exists ::env(FLAT_FROM)] ? $::env(FLAT_FROM) : ""}]
if {$from_name ne ""} {
  set from_port [get_ports -quiet $from_name]
  set enable_pins [get_pins -quiet -hierarchical */SE]
  if {[llength $from_port] != 1 || [llength $enable_pins] == 0} {
    lappend summary "flat: port $from_name or its scan enable pins not found"
    set failed 1
  } else {
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -from $from_port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
      set worst ""
      set reached {}
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint lib_pin_name] eq "SE"} {
          dict set reached [get_full_name $endpoint] 1
        }
      }
      set reached [dict size $reached]
      if {$worst eq "" || $worst < 0 || $reached < [llength $enable_pins]} {
        set failed 1
      }
      set shown [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
      lappend summary [format "flat: %-5s %-5s from %s: worst slack %s ps, %d of %d scan enable pins reached, %d endpoints" \
                           $corner $label $from_name $shown $reached [llength $enable_pins] [llength $paths]]
      report_section $report "$label: worst paths from $from_name" \
        [list report_checks -from $from_port -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1]
    }
  }
}

# Without wires or a clock tree the figures are estimates, never a pass
if {$wires eq "none" || !$clock_tree} {
  lappend summary "flat: estimate only (parasitics $wires, clock tree $clock_tree)"
  set failed 1
}
lappend summary [expr {$failed ? "flat: FAIL" : "flat: PASS"}]
set channel [open $report a]
foreach line $summary {
  puts $line
  puts $channel $line
}
close $channel
exit $failed

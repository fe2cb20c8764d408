# ---------------------------------------------------------------
# patch.tcl  Netlist patch of ECO 1 on the routed partition
# ---------------------------------------------------------------

set design llr_port_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]
source [file join $flow_dir llr_port scan.tcl]

read_db [file join $root $::env(START_DB)]
set block [ord::get_db_block]
set db    [ord::get_db]

# Fillers go, so that the new cells find room; the fill stage puts
# them back.
remove_fillers

# ---------------------------------------------------------------
# Patch calls
# ---------------------------------------------------------------

# The database escapes the brackets of hierarchical names
proc db_name {name} {
  if {[string first / $name] >= 0} {
    return [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

set touched      {}
set new_cells    {}
set new_flops    {}
set flop_clock   {}
set removed      0

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc patch_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  touch $net
  return $net
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  if {[$::block findInst [db_name $name]] ne "NULL"} {
    error "patch: $name exists"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  lappend ::new_cells $inst
  return $inst
}

# A register becomes the scan flop of the same drive and threshold, as
# the release's scan swap makes it.
proc eco_add_register {name master d_net out_pin out_net clock} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
    error "patch: register $name is a $master, which has no scan twin"
  }
  set inst [new_inst SDFHx${drive}_ASAP7_75t_$vt $name]
  [$inst findITerm D] connect [patch_net $d_net]
  [$inst findITerm $out_pin] connect [patch_net $out_net]
  lappend ::new_flops $inst
  dict set ::flop_clock $inst $clock
}

proc eco_add_gate {name master pins} {
  set inst [new_inst $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $master has no pin $pin"
    }
    $iterm connect [patch_net $net]
  }
}

proc eco_move_endpoint {name pin new_net old_net} {
  if {$name eq ""} {
    error "patch: output port $pin changed, which the patch does not rewire"
  }
  set inst [$::block findInst [db_name $name]]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [db_name $old_net]} {
    error "patch: $name/$pin is not on $old_net"
  }
  touch $net
  $iterm connect [patch_net $new_net]
}

# A removed cell's nets are routed again, or go with it when it leaves
# them without pins.
proc drop_inst {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      touch $net
    }
  }
  incr ::removed
}

proc eco_remove_gate {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [$net getBTermCount] > 0} {
        error "patch: $name still drives [$net getName]"
      }
    }
  }
  drop_inst $inst
}

# A removed register leaves its chain: its scan input feeds what its
# output fed on the chain.
proc eco_remove_register {name} {
  set inst [$::block findInst [db_name $name]]
  set si_net [[$inst findITerm SI] getNet]
  foreach iterm [scan_loads [[$inst findITerm QN] getNet]] {
    $iterm connect $si_net
  }
  foreach bterm [[[$inst findITerm QN] getNet] getBTerms] {
    $bterm disconnect
    $bterm connect $si_net
  }
  touch $si_net
  drop_inst $inst
}

proc eco_summary {registers gates endpoints removed} {
  puts "patch: $registers registers and $gates gates added, $endpoints endpoints moved, $removed cells removed"
  if {[llength $::new_flops] != $registers || [llength $::new_cells] != $registers + $gates || $::removed != $removed} {
    error "patch: the calls made [llength $::new_cells] cells and removed $::removed"
  }
}

# Scan inputs that a net reaches through buffers and inverters alone,
# since hold buffers and the inverter pairs of repair sit between the
# flops of a chain.
proc scan_loads {net {port ""}} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting] > 0} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

source [file join $root $::env(PATCH_TCL)]

# Every net of the patch has one driver and a load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers [$net getBTermCount]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {[[$block findNet $name] getBTermCount] > 0} {
    incr loads
  }
  if {$drivers != 1 || $loads == 0} {
    error "patch: net $name has $drivers drivers and $loads loads"
  }
}

# ---------------------------------------------------------------
# First places of the new cells
# ---------------------------------------------------------------

# Each new cell starts at the mean place of the placed pins that it
# shares a net with; cells that meet only new cells follow once those
# have a place. Nets of more than 24 pins are left out of the mean.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  return [inst_center $inst]
}

set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  set places {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 24} {
        continue
      }
      foreach other $pins {
        if {[$other getInst] ne $inst} {
          set place [pin_place $other]
          if {$place ne ""} {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
    } else {
      dict set places $inst [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                  [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
  dict for {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "patch: [llength $unplaced] new cells share no net with a placed cell"
}

# The first places count only the neighbours that had a place, so each
# new cell is moved again to the mean of all its neighbours, new ones
# included, until the places settle.
set neighbours {}
foreach inst $new_cells {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set neighbours $inst $others
}
for {set pass 0} {$pass < 40} {incr pass} {
  set shift 0
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[llength $other] == 2} {
        lassign $other x y
      } else {
        lassign [inst_center $other] x y
      }
      incr xs $x
      incr ys $y
      incr count
    }
    lassign [inst_center $inst] old_x old_y
    set box [$inst getBBox]
    set x [expr {$xs / $count - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$ys / $count - ([$box yMax] - [$box yMin]) / 2}]
    $inst setLocation $x $y
    lassign [inst_center $inst] new_x new_y
    incr shift [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]
  }
  if {$shift < [ord::microns_to_dbu 1.0] * [llength $new_cells] / 100} {
    break
  }
}
puts [format "patch: new cells placed in %d passes" [expr {$pass + 1}]]

# ---------------------------------------------------------------
# Clock tree leaves
# ---------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Source of a tree net: the clock port, or the clock gate whose output
# it follows through buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return "gate [string map {\\ {}} [$driver getName]]"
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set net [input_net $driver]
  }
  return ""
}

# Leaf nets of each tree with their flop count; a leaf has room while it
# holds fewer flops than the tree's largest leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || $inst in $new_flops} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict incr leaves [$net getName]
  }
}
set trees {}
dict for {name count} $leaves {
  set net [$block findNet $name]
  set root [clock_root $net]
  set driver [net_driver $net]
  if {$root eq "" || $driver eq "NULL"} {
    continue
  }
  dict lappend trees $root [list $net $driver $count]
}

proc nearest_with_room {candidates capacity inst} {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate net driver count
    if {[dict get $::sink_count [$net getName]] >= $capacity} {
      continue
    }
    lassign [inst_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set sink_count $leaves
set leaf_use {}
foreach inst $new_flops {
  set root [dict get $flop_clock $inst]
  if {![dict exists $trees $root]} {
    error "patch: no tree leaf below $root for [$inst getName]"
  }
  set candidates [dict get $trees $root]
  set capacity [tcl::mathfunc::max {*}[lmap candidate $candidates {lindex $candidate 2}]]
  lassign [nearest_with_room $candidates $capacity $inst] best distance
  if {$best eq ""} {
    error "patch: every leaf below $root is full"
  }
  set net [lindex $best 0]
  [$inst findITerm CLK] connect $net
  dict incr sink_count [$net getName]
  touch $net
  dict lappend leaf_use [$net getName] [$inst getName]
}
dict for {name flops} $leaf_use {
  puts [format "patch: clock leaf %s takes %d flops, %d now" $name [llength $flops] [dict get $sink_count $name]]
}

# ---------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------

# The enable's tree mixes buffers and inverters, so a new flop joins a
# net that an even number of inverters separates from the port.
proc enable_polarity {net} {
  set inverted 0
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} {
      return $inverted
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^BUF} $master]} {
      return -1
    }
    set net [input_net $driver]
  }
  return -1
}

set enable_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || $inst in $new_flops} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} {
    dict incr enable_nets [$net getName]
  }
}
set enable_leaves {}
dict for {name count} $enable_nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [enable_polarity $net] == 0} {
    lappend enable_leaves [list $net $driver $count]
  }
}
set sink_count $enable_nets
set capacity [tcl::mathfunc::max {*}[lmap leaf $enable_leaves {lindex $leaf 2}]]
foreach inst $new_flops {
  lassign [nearest_with_room $enable_leaves $capacity $inst] best distance
  if {$best eq ""} {
    error "patch: no scan enable net with room"
  }
  set net [lindex $best 0]
  [$inst findITerm SE] connect $net
  dict incr sink_count [$net getName]
  touch $net
}
puts "patch: [llength $new_flops] flops on [llength $enable_leaves] scan enable nets of up to $capacity flops"

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------

set scan_in_ports  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# Flops of a chain in order, from its scan input port
proc chain_flops {port} {
  set order {}
  set net [[$::block findBTerm $port] getNet]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "patch: [$net getName] reaches [llength $loads] scan inputs"
    }
    set inst [[lindex $loads 0] getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $order
}

proc port_center {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cheapest gap of a chain for a flop: the added wire of the cut between
# two neighbours, the first gap starting at the scan input port. The
# last flop keeps its place at the chain's end.
proc best_gap {places flop_place} {
  lassign $flop_place x y
  set best -1
  set best_cost 0
  for {set index 0} {$index < [llength $places] - 1} {incr index} {
    lassign [lindex $places $index] ax ay
    lassign [lindex $places [expr {$index + 1}]] bx by
    set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($x - $bx) + abs($y - $by) - abs($ax - $bx) - abs($ay - $by)}]
    if {$best < 0 || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

set chains {}
set chain_places {}
set total [llength $new_flops]
foreach port $scan_in_ports {
  set order [chain_flops $port]
  lappend chains $order
  lappend chain_places [concat [list [port_center $port]] [lmap inst $order {inst_center $inst}]]
  incr total [llength $order]
  puts "patch: chain $port holds [llength $order] flops"
}

# Lengths as even as the count allows; the chains that the new flops
# lie nearest to take the odd ones.
set chain_count [llength $chains]
set capacity {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend capacity [expr {$total / $chain_count - [llength [lindex $chains $chain]]}]
}
set spare [expr {$total % $chain_count}]

set costs {}
foreach inst $new_flops {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [best_gap [lindex $chain_places $chain] [inst_center $inst]] gap cost
    lappend costs [list $inst $chain $cost]
  }
}
set odd_chains {}
foreach entry [lsort -integer -index 2 $costs] {
  lassign $entry inst chain cost
  if {[llength $odd_chains] < $spare && $chain ni $odd_chains} {
    lappend odd_chains $chain
  }
}
foreach chain $odd_chains {
  lset capacity $chain [expr {[lindex $capacity $chain] + 1}]
}

# Flops go to their cheapest chain with room, the cheapest first; each
# is cut into the chain's cheapest gap at the time.
set assigned {}
set added [lrepeat $chain_count 0]
foreach entry [lsort -integer -index 2 $costs] {
  lassign $entry inst chain cost
  if {[dict exists $assigned $inst] || [lindex $capacity $chain] <= 0} {
    continue
  }
  dict set assigned $inst $chain
  lset capacity $chain [expr {[lindex $capacity $chain] - 1}]
  set places [lindex $chain_places $chain]
  lassign [best_gap $places [inst_center $inst]] gap cost
  set order [lindex $chains $chain]
  set next [lindex $order $gap]
  set si_iterm [$next findITerm SI]
  set feed [$si_iterm getNet]
  [$inst findITerm SI] connect $feed
  $si_iterm connect [[$inst findITerm QN] getNet]
  touch $feed
  touch [[$inst findITerm QN] getNet]
  lset chains $chain [linsert $order $gap $inst]
  lset chain_places $chain [linsert $places [expr {$gap + 1}] [inst_center $inst]]
  lset added $chain [expr {[lindex $added $chain] + 1}]
}
if {[dict size $assigned] != [llength $new_flops]} {
  error "patch: [expr {[llength $new_flops] - [dict size $assigned]}] new flops left off the chains"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [chain_flops [lindex $scan_in_ports $chain]]
  if {[llength $order] != [llength [lindex $chains $chain]]} {
    error "patch: chain $chain traces to [llength $order] flops, [llength [lindex $chains $chain]] planned"
  }
  set end_net [[[lindex $order end] findITerm QN] getNet]
  if {[llength [scan_loads $end_net [lindex $scan_out_ports $chain]]] != 1} {
    error "patch: chain $chain no longer ends at [lindex $scan_out_ports $chain]"
  }
  puts "patch: chain [lindex $scan_in_ports $chain] -> [lindex $scan_out_ports $chain], [llength $order] flops, [lindex $added $chain] new"
}
check_scan

# ---------------------------------------------------------------
# Result
# ---------------------------------------------------------------

global_connect
check_supplies {VDD VSS} 0

set fid [open [file join $build 1_patch.nets] w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $fid $name
  }
}
close $fid
set fid [open [file join $build 1_patch.cells] w]
foreach inst $new_cells {
  puts $fid [$inst getName]
}
close $fid
puts "patch: [llength $new_cells] cells added, $removed removed, [dict size $touched] nets touched"
write_db [file join $build 1_patch.odb]

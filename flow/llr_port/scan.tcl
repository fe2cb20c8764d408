# ---------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching by location
# ---------------------------------------------------------------

# The kit's scan flop has no pin-compatible plain twin, so each flop
# is rebuilt under its own name on the scan master of the same drive
# and threshold, with the enable on the scan_en net.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$scan_master eq "NULL"} {
        lappend missing $master
        continue
      }
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set scan_inst [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
      }
      [$scan_inst findITerm SE] connect $enable_net
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^SDF} $master]} {
      lappend missing $master
    }
  }
  if {[llength $missing] > 0} {
    error "flops without a scan twin: [lsort -unique $missing]"
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are cut into vertical strips of equal count, one a chain, and
# each strip is walked in horizontal bands, east and west in turn.
proc order_by_location {flops chain_count band_height} {
  set located {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $located $first $last]
    set bands {}
    foreach entry $strip {
      dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
    }
    set order {}
    set westward 0
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      if {$westward} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
      set westward [expr {!$westward}]
    }
    lappend chains $order
  }
  return $chains
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# An output port that the netlist ties low is moved onto the last
# flop's output, and a tie cell left without loads is removed.
proc move_port_to_net {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        if {[regexp {^TIE} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
}

proc stitch_chains {chains scan_in_ports scan_out_ports} {
  set block [ord::get_db_block]
  foreach order $chains in_port $scan_in_ports out_port $scan_out_ports {
    set net [[$block findBTerm $in_port] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    move_port_to_net $out_port $net
    puts "scan: chain $in_port -> $out_port, [llength $order] flops"
  }
}

proc check_scan {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/$pin"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] scan pins unconnected, first: [lrange $open 0 9]"
  }
}

# Synchronizer first stages and other flops whose data starts at a flop
# of another clock or at a port, found by the timer's fan-in walk.
proc first_stage_flops {flops others} {
  set other {}
  foreach inst $others {
    dict set other [$inst getName] 1
  }
  set found {}
  foreach inst $flops {
    set data [get_pins -quiet "[$inst getName]/D"]
    foreach cell [get_fanin -to $data -startpoints_only -only_cells] {
      set name [get_full_name $cell]
      if {$name eq "" || [dict exists $other $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Moves the last flop of the chain that is no first stage to its end.
proc end_off_first_stages {order first_stages} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $order $index] ni $first_stages} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  error "a chain of first stages only"
}

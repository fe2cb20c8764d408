# ---------------------------------------------------------------
# floorplan.tcl  L outline, partitions and pins of llr_tile
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir llr_port scan.tcl]

read_verilog [file join $root $::env(NETLIST)]
link_design $design
read_checked_sdc $sdc_file [file join $build 1_floorplan.sdc.log]

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

# The partition's own size sets every slot. Partitions stand on x steps
# of 0.432 um and y steps of 2.16 um so that their pins meet the top's
# M5 tracks and their rows continue the top's.
set db            [ord::get_db]
set partition     [$db findMaster llr_port]
set slot_width    [ord::dbu_to_microns [$partition getWidth]]
set slot_height   [ord::dbu_to_microns [$partition getHeight]]
set height_step   2.16
set margin        $::env(CORE_MARGIN)
set margin_y      [expr {ceil($margin / $height_step) * $height_step}]
set channel       $::env(PARTITION_CHANNEL)
set spine         $::env(SPINE_HEIGHT)
set pcs_channel   $::env(PCS_CHANNEL)
set pcs_band      $::env(PCS_BUFFER_BAND)
set slot_pitch    [expr {$slot_width + $channel}]

# Core corners: the south leg holds six slots, the west leg above the
# spine three (ports 6 and 7 and the top logic region) and the notch's
# vertical edge one channel east of the top logic region. Rows under
# the south leg hold the buffers of the PCS ports, between each tile pin
# and its partition's pin.
set core_left     $margin
set core_bottom   $margin_y
set core_right    [expr {$core_left + 6 * $slot_width + 5 * $channel}]
set south_bottom  [expr {$core_bottom + $pcs_band}]
set south_top     [expr {$south_bottom + $slot_height}]
set spine_top     [expr {$south_top + $spine}]
set core_top      [expr {$spine_top + $slot_height + $pcs_channel}]
set notch_x       [expr {$core_left + 3 * $slot_pitch}]

set die_right     [expr {$core_right + $margin}]
set die_top       [expr {$core_top + $margin_y}]
set die_notch_x   [expr {$notch_x + $margin}]
set die_notch_y   [expr {$spine_top + $margin_y}]

# The die is a polygon: a rectangle with its north-east quarter cut out.
initialize_floorplan \
  -die_area  [list 0 0  $die_right 0  $die_right $die_notch_y  $die_notch_x $die_notch_y  $die_notch_x $die_top  0 $die_top] \
  -core_area [list $core_left $core_bottom  $core_right $core_bottom  $core_right $spine_top \
                   $notch_x $spine_top  $notch_x $core_top  $core_left $core_top] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), slot %.3f x %.3f um" \
  $die_right $die_top $die_notch_x $die_notch_y $slot_width $slot_height]

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------

swap_scan_flops scan_en

# ---------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------

# South leg: ports 0 to 5 upright, PCS pins on the tile's south edge.
for {set port 0} {$port < 6} {incr port} {
  place_macro -macro_name u_port$port -location [list [expr {$core_left + $port * $slot_pitch}] $south_bottom] \
    -orientation R0 -exact
}

# West leg above the spine: ports 6 and 7 flipped, so that their
# crossbar pins face the spine and their PCS pins the channel north.
for {set port 6} {$port < 8} {incr port} {
  place_macro -macro_name u_port$port -location [list [expr {$core_left + ($port - 6) * $slot_pitch}] $spine_top] \
    -orientation MX -exact
}
foreach inst [block_macros] {
  $inst setPlacementStatus FIRM
}

check_macros {llr_port 8} {llr_port {R0 MX}}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend group [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# Tracks of the pin layers: offset and pitch
set pin_tracks    {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}

# Pin shapes: least width of each layer and a length of 0.2 um, drawn
# inward from the die edge. place_pin is given the exact place, since
# snapping to the die would move a pin of a notch edge onto the die's
# bounding box.
set pin_length    0.2
set pin_width     {M4 0.024 M5 0.024 M6 0.032}

# The router takes the notch as an obstruction on every layer, so a pin
# on a notch edge breaks end-of-line and corner spacing (0.04 and
# 0.048 um) against it. Those pins stand two M4 pitches inside the edge.
set notch_inset   0.096
set notch_edges   [list horizontal $die_notch_y vertical $die_notch_x]

proc place_edge_pin {port layer along edge direction inward} {
  global pin_length pin_width notch_inset notch_edges
  set width [dict get $pin_width $layer]
  set inset 0
  if {[dict get $notch_edges $direction] == $edge} {
    set inset $notch_inset
  }
  set depth [expr {$edge + $inward * ($inset + $pin_length / 2)}]
  if {$direction eq "horizontal"} {
    place_pin -pin_name $port -layer $layer -location [list $along $depth] -pin_size [list $width $pin_length]
  } else {
    place_pin -pin_name $port -layer $layer -location [list $depth $along] -pin_size [list $pin_length $width]
  }
}

# Pins of a group are spread evenly along a stretch of one edge, in bit
# order, taking the given layers in turn. The edge is named by its
# fixed coordinate (y for a horizontal edge, x for a vertical one) and
# the side on which the die lies (1 above or east, -1 below or west).
proc place_pin_line {ports direction edge inward from to layers} {
  global pin_tracks
  set count       [llength $ports]
  set pitch       [expr {($to - $from) / $count}]
  set position    [expr {$from + $pitch / 2}]
  set index       0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $pin_tracks $layer] offset track
    if {$pitch * [llength $layers] < 2 * $track} {
      error "[lindex $ports 0]: $count pins do not fit between $from and $to um"
    }
    set snapped [expr {$offset + round(($position - $offset) / $track) * $track}]
    place_edge_pin $port $layer $snapped $edge $direction $inward
    set position [expr {$position + $pitch}]
    incr index
  }
}

# A tile port of one partition is placed in line with the partition's
# own pin (pcs3_rx_data[7] with u_port3/pcs_rx_data[7]), so that the
# bus runs straight across the margin or the spine. A pin whose partition
# pin lies west of the given bound (the notch's vertical edge, which
# u_port3 overhangs) moves east onto the next free M5 track past it.
proc place_pins_in_line {ports edge inward {low 0}} {
  global pin_tracks
  lassign [dict get $pin_tracks M5] offset track
  set block  [ord::get_db_block]
  set wanted {}
  foreach port $ports {
    regexp {^(pcs|xbi|xbe)([0-9])_(.*)$} $port -> interface index rest
    set iterm [[$block findInst u_port$index] findITerm ${interface}_$rest]
    set box [$iterm getBBox]
    lappend wanted [list $port [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  }
  set next [expr {$offset + ceil(($low - $offset) / $track) * $track}]
  foreach pair [lsort -real -index 1 $wanted] {
    lassign $pair port x
    if {$x < $next} {
      set x $next
    }
    place_edge_pin $port M5 $x $edge horizontal $inward
    set next [expr {max($next, $x + 2 * $track)}]
  }
}

# PCS of ports 0 to 5 on the outer south edge, under their partitions
for {set port 0} {$port < 6} {incr port} {
  place_pins_in_line [ports_matching pcs${port}_*] 0 1
}

# PCS of ports 6 and 7 on the outer west edge, beside the channel that
# carries them west above the partitions
set channel_low   [expr {$spine_top + $slot_height}]
place_pin_line [ports_matching {pcs6_* pcs7_*}] vertical 0 1 $channel_low $core_top {M4 M6}

# Partition chain pins go with their port's crossbar pins, so that the
# chain ends stay as short as the crossbar buses.
proc partition_scan_ports {port} {
  set ports {}
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend ports "scan_in\[[expr {4 * $port + $chain}]\]" "scan_out\[[expr {4 * $port + $chain}]\]"
  }
  return $ports
}

# Crossbar of ports 3 to 5 on the notch's horizontal edge, above them
for {set port 3} {$port < 6} {incr port} {
  place_pins_in_line [ports_matching [list xbi${port}_* xbe${port}_*]] $die_notch_y -1 \
    [expr {$die_notch_x + $notch_inset + 0.048}]
  set box [[[ord::get_db_block] findInst u_port$port] getBBox]
  set scan_from [expr {[ord::dbu_to_microns [$box xMin]] + 0.4 * $slot_width}]
  place_pin_line [partition_scan_ports $port] horizontal $die_notch_y -1 $scan_from [expr {$scan_from + 2.0}] {M5}
}

# Chain pins of ports 0, 1, 6 and 7 on the west edge, where the spine
# meets it, between the partitions' own chain pins
set west_scan     {}
foreach port {0 6 1 7} {
  lappend west_scan {*}[partition_scan_ports $port]
}
place_pin_line $west_scan vertical 0 1 $south_top $spine_top {M4 M6}

# Crossbar of ports 0 to 2, 6 and 7 and the credit return on the
# notch's vertical edge, beside the top logic region. The core clock,
# its reset and the scan enable enter at the notch corner, which is
# nearest to all eight partitions.
set corner_ports  [ports_matching {clk rst_n scan_en}]
lappend corner_ports {*}[partition_scan_ports 2]
lappend corner_ports {*}[ports_matching {xbc_* xbi0_* xbe0_* xbi1_* xbe1_* xbi2_* xbe2_* xbi6_* xbe6_* xbi7_* xbe7_*}]
place_pin_line $corner_ports vertical $die_notch_x -1 $die_notch_y $core_top {M4 M6}

# Register port, its clock and reset and the top's own chains on the
# west leg's north edge, above the top logic region
set region_left   [expr {$core_left + 2 * $slot_pitch}]
set north_ports   [ports_matching {reg_* rclk rrst_n}]
for {set bit 32} {$bit < 37} {incr bit} {
  lappend north_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_pin_line $north_ports horizontal $die_top -1 $region_left [expr {$region_left + $slot_width}] {M5}

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [ports_matching *]]} {
  error "[expr {[llength [ports_matching *]] - $placed}] ports without a place on the edges"
}

write_db [stage_db 1_floorplan]

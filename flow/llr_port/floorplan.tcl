# ---------------------------------------------------------------
# floorplan.tcl  Outline, scan flops, macros and pins of llr_port
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir llr_port scan.tcl]

read_verilog [file join $root $::env(NETLIST)]
link_design $design
read_checked_sdc $sdc_file [file join $build 1_floorplan.sdc.log]

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

set db            [ord::get_db]
set ram_master    [$db findMaster fakeram_256x64]
set rf_master     [$db findMaster fakeregfile_64x64]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width    [ord::dbu_to_microns [$site getWidth]]
set row_height    [ord::dbu_to_microns [$site getHeight]]

# Heights step by 2.16 um, eight rows and 45 tracks of M4, so that a
# macro on any step has its pins on M4 tracks and the rows stay whole.
set height_step   2.16
set margin        $::env(CORE_MARGIN)
set margin_y      [expr {ceil($margin / $height_step) * $height_step}]
set die_width     $::env(PARTITION_WIDTH)
set core_width    [expr {$die_width - 2 * $margin}]

# Cell area counts each flop at its scan twin's size, so that the
# core sits at the target utilization once the flops are swapped.
set cell_area     0.0
set macro_area    0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set ram_width     [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height    [ord::dbu_to_microns [$ram_master getHeight]]
set rf_width      [ord::dbu_to_microns [$rf_master getWidth]]
set rf_height     [ord::dbu_to_microns [$rf_master getHeight]]
set ram_pitch     [expr {ceil($ram_height / $height_step) * $height_step}]
set rf_pitch      [expr {ceil($rf_height / $height_step) * $height_step}]
set column_height [expr {3 * $ram_pitch + $ram_height}]

set utilization   [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_height   [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set core_height   [expr {max($core_height, $column_height + $height_step)}]
set core_height   [expr {ceil($core_height / $height_step) * $height_step}]
set die_height    [expr {$core_height + 2 * $margin_y}]

# A given height keeps the released slot
if {[info exists ::env(PARTITION_HEIGHT)] && $::env(PARTITION_HEIGHT) ne ""} {
  set die_height  $::env(PARTITION_HEIGHT)
  set core_height [expr {$die_height - 2 * $margin_y}]
  if {abs($core_height / $height_step - round($core_height / $height_step)) > 1e-6} {
    error "PARTITION_HEIGHT $die_height leaves a core off the $height_step um step"
  }
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$die_width - $margin}] [expr {$die_height - $margin_y}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, start utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------

swap_scan_flops scan_en

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

proc macros_of {master} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set core_left     $margin
set core_bottom   $margin_y
set core_right    [expr {$die_width - $margin}]
set core_top      [expr {$die_height - $margin_y}]

# Delay line at the west edge from the north-west corner down, mirrored
# so that its pins face the correction stage to the east.
set y [expr {$core_bottom + [snap [expr {$core_height - $rf_height}] $height_step]}]
foreach name [macros_of fakeregfile_64x64] {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  set delay_line_bottom $y
  set y [expr {$y - $rf_pitch}]
}

# The two halves of a replay bank share their address: pairs are found
# by the net on addr_in[0], banks taken in name order.
proc replay_banks {} {
  set banks {}
  foreach name [macros_of fakeram_256x64] {
    set net [[[[ord::get_db_block] findInst $name] findITerm {addr_in[0]}] getNet]
    dict lappend banks [$net getName] $name
  }
  set pairs [lsort -dictionary -index 0 [dict values $banks]]
  foreach pair $pairs {
    if {[llength $pair] != 2} {
      error "replay bank of [llength $pair] macros: $pair"
    }
  }
  return $pairs
}

# Replay store at the east edge from the south-east corner up: two
# columns facing each other across the channel of the read mux and the
# transmit output register, one bank a row, VL 0 at the south.
set channel       $::env(REPLAY_CHANNEL)
set east_x        [expr {$core_left + [snap [expr {$core_width - $ram_width}] $site_width]}]
set west_x        [expr {$east_x - $site_width * ceil(($channel + $ram_width) / $site_width)}]
set y             $core_bottom
foreach pair [replay_banks] {
  place_macro -macro_name [lindex $pair 0] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [lindex $pair 1] -location [list $east_x $y] -orientation R0 -exact
  set y [expr {$y + $ram_pitch}]
}
foreach inst [block_macros] {
  $inst setPlacementStatus FIRM
}

check_macros {fakeram_256x64 8 fakeregfile_64x64 3} {fakeram_256x64 {R0 MY} fakeregfile_64x64 MY}

# Room for hold buffers at the macro inputs: the placer fills the
# channel and a strip east of the delay line to half at most. Both
# areas stop short of the row-end taps beside the macros, which a
# blockage must not cover.
set tap_clearance [expr {$::env(MACRO_ROWS_HALO_X) + 4 * $site_width}]
set hold_room     6.0
set channel_left  [expr {$west_x + $ram_width + $tap_clearance}]
set channel_right [expr {$east_x - $tap_clearance}]
set strip_left    [expr {$core_left + $rf_width + $tap_clearance}]
create_blockage -region [list $channel_left $core_bottom $channel_right [expr {$core_bottom + $column_height}]] -max_density 50
create_blockage -region [list $strip_left $delay_line_bottom [expr {$strip_left + $hold_room}] $core_top] -max_density 50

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

# Pins of a group go in bit order, evenly spread over their stretch of
# the edge on M5 tracks, so that the top can route each bus straight.
proc place_pin_row {ports edge from to} {
  set track       0.048
  set offset      0.012
  set count       [llength $ports]
  set pitch       [expr {floor(($to - $from) / $count / $track) * $track}]
  if {$pitch < 2 * $track} {
    error "[lindex $ports 0]: $count pins do not fit between $from and $to um"
  }
  set start       [expr {$from + (($to - $from) - ($count - 1) * $pitch) / 2}]
  set start       [expr {$offset + round(($start - $offset) / $track) * $track}]
  set die         [[ord::get_db_block] getDieArea]
  set y           [expr {$edge eq "bottom" ? 0.0 : [ord::dbu_to_microns [$die yMax]]}]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $start $y] -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

set middle        [expr {$die_width / 2}]
set ingress_end   [expr {0.4 * $die_width}]

# PCS on the south edge: receive in the west half, transmit in the east
place_pin_row [ports_matching {pcs_rx_valid pcs_rx_sof pcs_rx_data*}] bottom 0 $middle
place_pin_row [ports_matching {pcs_tx_ready pcs_tx_valid pcs_tx_sof pcs_tx_data*}] bottom $middle $die_width

# North edge: ingress above the decoder, egress above the replay store,
# clock, reset, test, credit and register pins between them
place_pin_row [ports_matching {xbi_valid xbi_ready xbi_vl* xbi_cw* xbi_flit*}] top 0 $ingress_end
place_pin_row [ports_matching {clk rst_n scan_en scan_in* scan_out* crd_req* crd_gnt* csr_*}] top $ingress_end $west_x
place_pin_row [ports_matching {xbe_valid xbe_ready* xbe_vl* xbe_flit*}] top $west_x $die_width

if {[llength [ports_matching *]] != [llength [ports_matching {pcs_* xb* clk rst_n scan_* crd_* csr_*}]]} {
  error "ports without a place on the edges"
}

write_db [stage_db 1_floorplan]

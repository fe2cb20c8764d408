# ---------------------------------------------------------------
# corners.tcl  Views, corners and procedures of the late stages
# ---------------------------------------------------------------

# Paths
set flow_dir   [file normalize [file join [file dirname [info script]] ..]]
set root       [file dirname $flow_dir]
if {![info exists design]} {
  set design   llr_port
}
# A speed grade builds in folders of its own, named with its suffix
set suffix     [expr {[info exists ::env(LAYOUT_SUFFIX)] ? $::env(LAYOUT_SUFFIX) : ""}]
set build      [file join $root build $design$suffix]
set platform   $::env(PLATFORM_DIR)
set sdc_file   [file join $root $::env(SDC_FILE)]

source [file join $flow_dir llr_port checks.tcl]

# Technology, cell views and the level's macros
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(ASAP7_VT) {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  lappend lefs [file join $root $lef]
}
foreach lef $lefs {
  require_file $lef
  read_lef $lef
}

# Corners: CORNERS names the ones this session loads. A view of the
# partition is written in a session of one corner, so that no corner
# takes another's clock-to-output.
set corner_tags   {slow SS fast FF typical TT}
set corner_macros {slow MACRO_LIBS_SLOW fast MACRO_LIBS_FAST typical MACRO_LIBS_TYPICAL}
set corners       $::env(CORNERS)
define_corners {*}$corners

proc corner_libs {corner} {
  set tag [dict get $::corner_tags $corner]
  set libs {}
  foreach vt $::env(ASAP7_VT) {
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach lib $::env([dict get $::corner_macros $corner]) {
    lappend libs [file join $::root $lib]
  }
  return $libs
}

foreach corner $corners {
  foreach lib [corner_libs $corner] {
    require_file $lib
    read_liberty -corner $corner $lib
  }
}

# Cells kept out of repair, as in placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* ICG* SDFL* DHL* DLL*}

# Stage results
proc stage_db {name} {
  return [file join $::build $name.odb]
}

# Parasitic estimates: the platform's layer values, and clock wires on M5,
# which the platform's single clock value overstates by two and a half.
proc load_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Every switching port must meet buffers or inverters alone. A port
# that reaches a gate, a flop or a block's pin gets a buffer of its own:
# an input ahead of its loads, an output behind its driver. Setup repair
# took out the buffer of the one input on a critical path (pcs_tx_ready),
# so the port buffers are kept out of repair.
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc buffer_bare_ports {buffer_cell skipped} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    if {[matches_any $skipped $name]} {
      continue
    }
    set bare 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [[$bterm getNet] getName] \
        -buffer_name port_buffer -net_name port_net]
      set_dont_touch $buffer
      incr count
    }
  }
  puts "ports: $count ports buffered"
}

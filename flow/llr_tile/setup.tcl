# ---------------------------------------------------------------
# setup.tcl  Kit, partition views and stage paths of llr_tile
# ---------------------------------------------------------------

# Paths
set flow_dir   [file normalize [file join [file dirname [info script]] ..]]
set root       [file dirname $flow_dir]
set design     llr_tile
# A speed grade builds in folders of its own, named with its suffix
set suffix     [expr {[info exists ::env(LAYOUT_SUFFIX)] ? $::env(LAYOUT_SUFFIX) : ""}]
set build      [file join $root build $design$suffix]
set platform   $::env(PLATFORM_DIR)
set sdc_file   [file join $root $::env(SDC_FILE)]

source [file join $flow_dir llr_port checks.tcl]

# Technology, cell views and the hardened partition
foreach lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    {*}[lmap vt $::env(ASAP7_VT) {string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef}] \
    [file join $root $::env(PARTITION_LEF)]] {
  require_file $lef
  read_lef $lef
}

# Slow corner libraries
set slow_libs {}
foreach vt $::env(ASAP7_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend slow_libs [file join $root $::env(PARTITION_LIB)]
foreach lib $slow_libs {
  require_file $lib
  read_liberty $lib
}

# Cells kept out of repair. The scan flops stay free, so that repair can
# size the swapped flops, such as those that drive output pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* ICG* SDFL* DHL* DLL*}

# Stage results
proc stage_db {name} {
  return [file join $::build $name.odb]
}

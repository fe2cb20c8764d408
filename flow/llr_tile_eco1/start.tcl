# ---------------------------------------------------------------
# start.tcl  Routed 1.0.1 tile on the ECO partition's views
# ---------------------------------------------------------------

set design llr_tile_eco1
source [file join [file dirname [info script]] .. llr_port corners.tcl]

read_db [file join $root $::env(ECO_START)]

# ---------------------------------------------------------------
# Partition abstract
# ---------------------------------------------------------------

# The database keeps the partition's master from release 1.0.1. It may
# stay only if the ECO's abstract gives it the same size, pins and
# obstructions, since the tile's wires end on those shapes.
proc lef_macro {path name} {
  set fid [open $path]
  set text [read $fid]
  close $fid
  if {![regexp "\nMACRO $name\n(.*?)\nEND $name\n" $text -> body]} {
    error "$path holds no macro $name"
  }
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set shape {}
  set pin   ""
  set layer ""
  foreach line [split $body \n] {
    set words [regexp -all -inline {\S+} [string map {; ""} $line]]
    switch -- [lindex $words 0] {
      SIZE      { lappend shape [list size {*}[lmap value [lindex $words 1] {expr {round($value * $dbu)}}] \
                                          {*}[lmap value [lindex $words 3] {expr {round($value * $dbu)}}]] }
      PIN       { set pin [lindex $words 1] }
      OBS       { set pin "" }
      DIRECTION { lappend shape [list $pin direction [lindex $words 1]] }
      LAYER     { set layer [lindex $words 1] }
      RECT      { lappend shape [list $pin $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]] }
    }
  }
  return [lsort $shape]
}

proc db_macro {name} {
  set master [[ord::get_db] findMaster $name]
  set shape [list [list size [$master getWidth] [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    lappend shape [list $pin direction [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape [list $pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shape [list {} [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shape]
}

set partition_lef [file join $root [lindex $::env(MACRO_LEFS) 0]]
set new_shapes    [lef_macro $partition_lef llr_port]
set old_shapes    [db_macro llr_port]
set only_new      [lmap item $new_shapes {expr {$item in $old_shapes ? [continue] : $item}}]
set only_old      [lmap item $old_shapes {expr {$item in $new_shapes ? [continue] : $item}}]
if {[llength $only_new] > 0 || [llength $only_old] > 0} {
  error "partition abstract $partition_lef differs from the routed tile's master:\n\
    only in the new abstract: [lrange $only_new 0 9]\n\
    only in the master: [lrange $only_old 0 9]"
}
puts "start: $partition_lef gives the master's size, [llength $new_shapes] shapes of its pins and obstructions"

# Timing views: every corner's cell has exactly the master's pins
set master_pins [lsort [lmap mterm [[[ord::get_db] findMaster llr_port] getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]
foreach lib_cell [get_lib_cells */llr_port] {
  set view_pins [lsort [lmap pin [get_lib_pins -of_objects $lib_cell] {get_name $pin}]]
  if {$view_pins ne $master_pins} {
    error "timing view [get_full_name $lib_cell] has [llength $view_pins] pins, the master [llength $master_pins], or other names"
  }
}
puts "start: [llength [get_lib_cells */llr_port]] timing views with the master's [llength $master_pins] pins"

# ---------------------------------------------------------------
# Fill taken out
# ---------------------------------------------------------------

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
remove_fillers
puts "start: $fill fill cells removed"

write_db [stage_db 1_start]

# ---------------------------------------------------------------
# parasitics.tcl  Sign-off's parasitics ahead of the constraints
# ---------------------------------------------------------------

# Sourced after llr_port/corners.tcl, whose build, lefs, corners and
# corner_libs it uses. EXTRACT_RUN is the command of the open router
# that sign-off runs, to which the extraction script is appended.
set eco1_dir [file normalize [file dirname [info script]]]

# The port budgets count from the register nearest the tree's mean
# arrival, which the constraints look up when they are read, so a stage
# reads these parasitics first and its constraints after them. The
# router's own extraction reads the clock tree a few ps faster than the
# open extractor, which put input hold at FF above sign-off's.
proc read_signoff_parasitics {name} {
  set def  [file join $::build $name.def]
  set spef [file join $::build $name.spef]
  set log  [file join $::build ${name}_extract.log]
  write_def $def
  set ::env(EXTRACT_LEFS)      $::lefs
  set ::env(EXTRACT_UNITS_LIB) [lindex [corner_libs [lindex $::corners 0]] 0]
  set ::env(EXTRACT_DEF)       $def
  set ::env(EXTRACT_SPEF)      $spef
  if {[catch {exec {*}$::env(EXTRACT_RUN) [file join $::eco1_dir extract_spef.tcl] > $log 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  require_file $spef
  read_spef $spef
  puts "parasitics: $spef read"
}

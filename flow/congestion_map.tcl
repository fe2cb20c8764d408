# ---------------------------------------------------------------
# congestion_map.tcl  Global route usage of a placed level
# ---------------------------------------------------------------

# The heat map exists only in the graphical session, which is started
# without a screen; any error ends it with a failure rather than
# leaving it open.
if {[catch {
  foreach lef $::env(MAP_LEFS) {
    read_lef $lef
  }
  read_def $::env(MAP_DEF)

  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion

  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(MAP_CSV)
} message]} {
  puts "congestion map: FAIL $message"
  exit 1
}
exit 0

# Global routing setup

source [file join [file dirname [info script]] tie_padding.tcl]

# Derate the routing layers
# Cell pins crowd met1 and met2, so global routing leaves them more spare capacity than
# the stock 0.2, which keeps the detailed router's work short.
foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Global routing adjustments: $::env(GRT_LAYER_ADJUSTMENTS)"

# Let the incremental routes allow congestion too
# The flow's incremental global routes after repair take no arguments from the configuration,
# so where the configuration lets the router finish with overflow for the detailed router to
# resolve, they would otherwise stop the run on that same overflow.
if { [info exists ::env(GLOBAL_ROUTE_ARGS)] && [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 &&
     [info commands global_route_stock] eq "" } {
  rename global_route global_route_stock
  proc global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    global_route_stock {*}$args
  }
}

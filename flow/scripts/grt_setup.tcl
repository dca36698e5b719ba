# Global routing setup

source [file join [file dirname [info script]] tie_padding.tcl]

# Derate the routing layers
# Cell pins crowd met1 and met2, so global routing leaves them more spare capacity than
# the stock 0.2, which keeps the detailed router's work short.
foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Global routing adjustments: $::env(GRT_LAYER_ADJUSTMENTS)"

# Top preparation for detailed routing (PRE_DETAIL_ROUTE_TCL hook)

# Repair antennas on the saved global route, in this stage's own session
# In the global-route stage's session, after the repair of slew and hold, the reroute after the
# diodes kept restarting its congestion iterations: 15 minutes after 5,060 diodes in tq-19, as in
# tq-4 and tq-9. Loaded afresh from tq-19's saved global route, the same three rounds put in 2,580,
# 996 and 512 diodes in 138 s on one thread and left 34 of 1,767 nets. The layers keep the global
# route's adjustments, so that the reroute sees the same capacity.
foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] antenna_repair.tcl]

# Then the decoupling cells, around the diodes
source [file join [file dirname [info script]] decap.tcl]

# Top repair after global routing

# Repair slew and capacitance again after hold buffering
# The stock flow repairs the design before the hold buffers go in and not after, so long top nets
# (scan links between clusters, crossing-bus inputs) kept up to 4.81 ns of slew at sign-off (tq-10b).
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}

# Repair the scan_mode net as well
# The flow constraints hold scan_mode at 0, and the repair leaves a net with a constant alone, so its
# wire into u_cluster3 kept 8.04 ns of slew at ss in tq-22. The constant is lifted for this repair.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# Move the new repeaters off the clusters into the channels beside them
# Repair puts wire repeaters along the nets that cross the cluster row, and legalization piled those
# over a cluster onto the rows at its north and south edges, among the cluster's pins (tq-22: global
# route overflow 709, 540 of it on six register-bank nets over u_cluster1). A repeater over a
# cluster goes to the middle of the nearer channel at the same height.
set cluster_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rda_cluster" } {
    lappend cluster_boxes [$inst getBBox]
  }
}
set channel_offset [expr { round($::env(TOP_CLUSTER_CHANNEL) / 2.0 * $dbu) }]
set moved_repeaters 0
foreach inst [$block getInsts] {
  if { [dict exists $placed_before [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $cluster_boxes {
    if { $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] } {
      continue
    }
    if { $x - [$box xMin] < [$box xMax] - $x } {
      set x [expr { [$box xMin] - $channel_offset - [[$inst getMaster] getWidth] }]
    } else {
      set x [expr { [$box xMax] + $channel_offset }]
    }
    $inst setLocation $x $y
    incr moved_repeaters
    break
  }
}
puts "Repeaters moved off the clusters: $moved_repeaters"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Antennas are repaired before detailed routing, in that stage's session (top_route_prep.tcl).

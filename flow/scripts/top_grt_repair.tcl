# Top repair after global routing

# Repair slew and capacitance again after hold buffering
# The stock flow repairs the design before the hold buffers go in and not after, so long top nets
# (scan links between clusters, crossing-bus inputs) kept up to 4.81 ns of slew at sign-off (tq-10b).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Antennas are repaired before detailed routing, in that stage's session (top_route_prep.tcl).

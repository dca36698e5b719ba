# Timing repair after the clock tree

# Read the constraints again with the tree in place
# Port budgets count from the mean clock arrival, which only the built tree gives, so the
# constraints are read from their own file rather than from the copy that the flow wrote earlier.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

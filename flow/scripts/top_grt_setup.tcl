# Top global routing setup

source [file join [file dirname [info script]] grt_setup.tcl]

# Keep every buffer through the timing repair after global routing
# As after the tree, so that the port buffers stay beside their pins.
set ::env(SKIP_BUFFER_REMOVAL) 1

# Balance the core clock's branches again with global-route parasitics
# The tree is balanced after placement, where each wire is estimated straight. The south branch's
# trunk crosses the cluster row in one net, which the global route took round through the next
# channel east (tq-21: 626 fF and 884 ohm at ss), so the south registers came about 0.7 ns after
# the north and cluster registers at sign-off, and the FIFO-load and sequencer paths from the south
# band lost that much setup. A session of its own routes the design, reads each group's mean
# register arrival with the global route's wires and finds the delay cells that bring the early
# groups to the latest one, in front of their branch roots. Done in this session, its incremental
# routes left the parasitics in a state that the flow's repair after global routing refused
# (EST-0104). The cells go in here, and the flow's global route and its setup and hold repair
# start from the new arrivals.
source [file join [file dirname [info script]] clock_procs.tcl]
set probe_odb 5_0_clock_probe.odb
set clock_edits $::env(RESULTS_DIR)/5_0_clock_edits.tcl
write_db $::env(RESULTS_DIR)/$probe_odb
exec env CLOCK_PROBE_ODB=$probe_odb CLOCK_EDITS=$clock_edits openroad -no_init -no_splash -exit \
  -threads $::env(NUM_CORES) [file join [file dirname [info script]] top_clock_regrt.tcl] >@ stdout 2>@ stderr
file delete $::env(RESULTS_DIR)/$probe_odb
source $clock_edits
global_connect
detailed_placement

# Cluster constraints for implementation

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Find the shared constraints
# The flow reads a copy of this file in its results folder and runs from the project root,
# so look in constraints/ there when the copy has no neighbours.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints rda_cluster.common.sdc]]} {
  set constraints constraints
}
source [file join $constraints rda_cluster.common.sdc]
source [file join $constraints rda_cluster.budgets.sdc]

# Scan enables
# scan_en and scan_mode stay free here, so that the flow also repairs hold on the shift
# paths. The tester changes them between cycles of the 50 ns shift clock, so they are
# bounded to half a core period from the core clock edge, and the top keeps the rest.
set_input_delay -clock core_clk 0.0 [get_ports {scan_en scan_mode}]
# Replace the single-cycle check on the enables with the bound above.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
# The tester changes the enables well clear of the clock edges, so they have no hold check.
set_false_path -hold -from [get_ports {scan_en scan_mode}]

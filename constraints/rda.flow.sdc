# Top constraints for implementation

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Find the shared constraints
# The flow reads a copy of this file in its results folder and runs from the project root,
# so look in constraints/ there when the copy has no neighbours.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints rda.common.sdc]]} {
  set constraints constraints
}
source [file join $constraints rda.common.sdc]
source [file join $constraints rda.budgets.sdc]

# Raw resets
# Tie core_rst_n to its clock edge, so that the flow sees the bound of the common constraints on
# it as a constrained path. fab_rst_n takes the AHB-Lite budget from the mean clock arrival, as in
# the functional constraints, so that the flow repairs recovery and removal to sign-off's targets.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 10.0 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports fab_rst_n]

# Register pin exceptions
# Scan replacement rebuilds every flop after this file is first read, and an exception whose pins
# are gone turns into one from its start point to everything. The functional constraints'
# exceptions on register pins are therefore in their own file, which scan replacement reads once
# the flops are rebuilt.

# Reset synchronizer bypasses
# scan_mode selects the reset synchronizers' bypasses and holds the ADC controls. Both sign-off modes
# time those bypasses without a hold check: shift bounds them by one core period and has no hold
# check from the raw resets, and func turns them off. Left free here, they made the flow's hold
# repair put about 3.0 ns of delay cells on fab_rst_n's common stem, ahead of the bypass, for the
# removal checks of every fabric flop behind it, and the shift bound then missed by 1.277 ns at ss
# (tq-21). Held at 0, only the flops that fab_rst_n clears in func get delay, on their own branch.
set_case_analysis 0 [get_ports scan_mode]

# Scan enables
# scan_en stays free here, so that the flow also repairs hold on the shift
# paths. The tester changes them between cycles of the 50 ns shift clock, so they are
# bounded to one core period from the core clock edge, in either clock domain.
set_input_delay -clock core_clk 0.0 [get_ports {scan_en scan_mode}]
# Replace the single-cycle checks on the enables, in both domains, with the bound above.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
# The tester changes the enables well clear of the clock edges, so they have no hold check.
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# Scan outputs
# The func mode leaves scan_out untimed and the shift mode times it at the 50 ns shift period.
# At this file's 12.5 ns the 10 ns budget left 2.5 ns from a chain's last flop, which may sit
# in a cluster on the far side of the die, to the port: in tq-9 the flow's setup repair stopped
# on scan_out at -3.1 ns and left the sequencer's paths as they were. Time them here at the
# shift period or less: four core periods (50 ns) and two fabric periods (40 ns). Hold stays
# at the launching edge.
set_multicycle_path -setup 4 -to $core_scan_out
set_multicycle_path -hold 3 -to $core_scan_out
set_multicycle_path -setup 2 -to $fabric_scan_out
set_multicycle_path -hold 1 -to $fabric_scan_out

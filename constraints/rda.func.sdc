# Top constraints, functional mode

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

source [file join [file dirname [info script]] rda.common.sdc]

# Functional mode keeps the scan flops, clock gates and reset synchronizers on their
# functional inputs.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] rda.budgets.sdc]

# Fabric reset
# fab_rst_n is the AHB-Lite HRESETn and is released in step with fab_clk. The slave's response
# flops leave reset at the first fab_clk edge after it, so the release takes the AHB-Lite input
# budget and is timed by the recovery and removal checks of every flop that it clears. The core
# clear synchronizer takes the fabric reset from the release synchronizer's register, so its
# release is a fabric to core crossing under the common bound of one core period.
set_input_delay {*}$fabric -max 10.0 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports fab_rst_n]

# Exceptions on register pins, shared with the flow
source [file join [file dirname [info script]] rda.registers.sdc]

# Scan enables
set_input_delay {*}$core -max 10.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]

# Scan data
# scan_en holds every scan flop on its data input in this mode, so scan_in reaches no register,
# and the tester reads scan_out only while it shifts. The shift mode times both.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

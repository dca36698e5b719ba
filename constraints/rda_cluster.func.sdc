# Cluster constraints, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] rda_cluster.common.sdc]

# Functional mode keeps every scan flop on its data input and every clock gate on its enable.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] rda_cluster.budgets.sdc]

# Hold the chain ports to the core period
# The scan inputs of the flops keep their setup arcs with scan_en low, so the shift budgets of
# the chains would not fit the 12.5 ns period.
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]

# Scan enables
set_input_delay {*}$core -max 10.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]

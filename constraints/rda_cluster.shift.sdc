# Cluster constraints, scan shift

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] rda_cluster.common.sdc]

# Shift mode holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Shift budgets on every port
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 10.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]

# Chain budgets from the top's routed chain wires
set_input_delay {*}$core -max 12.1 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 17.7 [get_ports {scan_out[*]}]

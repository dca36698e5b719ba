# Cluster constraints for its timing views

# Core clock
create_clock -name core_clk -period 12.5 [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The views describe the functional mode, with every scan flop on its data input.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

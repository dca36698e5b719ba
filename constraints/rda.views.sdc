# Top constraints for its timing views

# Core clock
create_clock -name core_clk -period 12.5 [get_ports core_clk]

# Fabric clock
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The views describe the functional mode, with the scan logic on its functional inputs.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

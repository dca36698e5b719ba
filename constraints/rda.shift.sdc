# Top constraints, scan shift

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock at the shift rate
create_clock -name fab_clk -period 50.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] rda.common.sdc]

# Shift mode holds the scan flops on their scan inputs, opens the clock gates and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] rda.budgets.sdc]

# Fabric reset
# scan_mode releases every fabric flop straight from fab_rst_n, so the raw pin keeps a bound of one
# core period into the reset pins, in place of a clocked budget. Its paths into data inputs are left
# untimed: scan_en selects every flop's scan input in this mode and the tester holds the pin high
# while the chains shift, so they carry no transition that a flop takes.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports fab_rst_n] -to [all_registers -async_pins]
# Skip hold on the raw fabric reset, which has no fixed phase to either clock in this mode.
set_false_path -hold -from [get_ports fab_rst_n]

# Crossing bus at the shift budget
set_input_delay {*}$fabric -max 10.0 [get_ports {xbus_in[*]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {xbus_out[*]}]

# Scan enables
set_input_delay {*}$core -max 10.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]

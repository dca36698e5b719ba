# Top port budgets

set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Input stream
set_input_delay {*}$fabric -max 10.0 [get_ports {sin_valid sin_data[*]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {sin_valid sin_data[*]}]
set_output_delay {*}$fabric -max 10.0 [get_ports sin_ready]
set_output_delay {*}$fabric -min 0.0 [get_ports sin_ready]

# Output stream
set_input_delay {*}$fabric -max 10.0 [get_ports sout_ready]
set_input_delay {*}$fabric -min 0.0 [get_ports sout_ready]
set_output_delay {*}$fabric -max 10.0 [get_ports {sout_valid sout_data[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {sout_valid sout_data[*]}]

# Crossing bus
set_input_delay {*}$fabric -max 8.0 [get_ports {xbus_in[*]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {xbus_in[*]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {xbus_out[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {xbus_out[*]}]

# Scan data
# Chains 20 and 21 hold fabric-clock flops and the others core-clock flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports {scan_in[20] scan_in[21]}]
set fabric_scan_out [get_ports {scan_out[20] scan_out[21]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 10.0 $fabric_scan_in
set_input_delay {*}$fabric -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric -max 10.0 $fabric_scan_out
set_output_delay {*}$fabric -min 0.0 $fabric_scan_out

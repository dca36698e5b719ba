# Cluster port budgets, core clock

set core [at_mean_arrival core_clk]

# Tracks
# The bus hop of 12.5 ns is split as 4.2 ns launch, 0.3 ns channel, 6.8 ns capture,
# 0.4 ns uncertainty and 0.8 ns of variation across the two cluster trees.
set_input_delay {*}$core -max 4.5 [get_ports {trk_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {trk_in[*]}]
set_output_delay {*}$core -max 8.3 [get_ports {trk_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {trk_out[*]}]

# Control word
set_input_delay {*}$core -max 6.0 [get_ports {cw_in[*] cw_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {cw_in[*] cw_valid}]

# Configuration bus
# The inputs fan out to the context block of every unit, so the cluster keeps 8.6 ns of them
# and the register bank 3.5 ns for its wires to all four clusters.
set_input_delay {*}$core -max 3.5 [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max 6.0 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_rdata[*]}]

# Memory read words
# SRAM read data leave after the falling edge and pass the forwarding multiplexer in the top,
# so the cluster keeps 2.1 ns to take them into its entry registers.
set_input_delay {*}$core -max 10.0 [get_ports {mem_rdata0[*] mem_rdata1[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {mem_rdata0[*] mem_rdata1[*]}]

# Memory writes
# An update adds mem_wdata to the old word in the RAM unit before the SRAM takes it at the next edge.
set_output_delay {*}$core -max 7.5 [get_ports {mem_wdata[*] mem_wvalid mem_wacc}]
set_output_delay {*}$core -min 0.0 [get_ports {mem_wdata[*] mem_wvalid mem_wacc}]

# Reset from the top synchronizer
set_input_delay {*}$core -max 6.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# Scan data
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

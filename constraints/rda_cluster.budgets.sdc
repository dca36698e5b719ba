# Cluster port budgets, core clock

set core [at_mean_arrival core_clk]

# Each budget is derived from flat timing of the routed levels (sign-off runs cluster-r20b and
# tq-10b-2) at ss, from the four instances' worst figures. The outside of a port keeps its flat
# use plus 0.5 ns, or half the flat slack where that is less, so that a flat miss is shared
# evenly by the cluster and the top. Values are rounded up to 0.1 ns, and make budget-check
# compares them with the flat figures.

# Tracks
# The hop takes 3.9 ns launch, 0.2 ns channel, 8.0 ns capture and 0.4 ns uncertainty. Flat, it
# takes 4.26 ns launch, 0.03 ns channel and 8.34 ns capture, so each cluster half is 0.27 ns over.
# The -min delay on trk_out holds the data 0.3 ns past the edge for the output FIFO behind
# u_cluster3.
set_input_delay {*}$core -max 4.1 [get_ports {trk_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {trk_in[*]}]
set_output_delay {*}$core -max 8.2 [get_ports {trk_out[*]}]
set_output_delay {*}$core -min -0.3 [get_ports {trk_out[*]}]

# Control word
set_input_delay {*}$core -max 3.9 [get_ports {cw_in[*] cw_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {cw_in[*] cw_valid}]

# Configuration bus
# The register bank's wires reach the inputs up to 4.9 ns after the clock, and cfg_addr reaches
# cfg_rdata through the cluster's read multiplexer, so the flat figures leave the inputs 2.9 ns
# and cfg_rdata 0.5 ns short.
set_input_delay {*}$core -max 3.5 [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max 5.5 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core -min -0.3 [get_ports {cfg_rdata[*]}]

# Memory read words
# The RAM unit forwards a write to a read of the same word in one cycle, through its update
# adder and forwarding multiplexer, which take up to 9.1 ns flat. The read words and the write
# share that miss of 0.8 ns and 0.6 ns.
set_input_delay {*}$core -max 10.6 [get_ports {mem_rdata0[*] mem_rdata1[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {mem_rdata0[*] mem_rdata1[*]}]

# Memory writes
set_output_delay {*}$core -max 10.6 [get_ports {mem_wdata[*] mem_wvalid mem_wacc}]
set_output_delay {*}$core -min 0.0 [get_ports {mem_wdata[*] mem_wvalid mem_wacc}]

# Reset from the top synchronizer
set_input_delay {*}$core -max 5.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# Scan data
# The chains are timed at the 50 ns shift period, where the top's chain wires take 11.6 ns to
# scan_in and 17.2 ns from scan_out. The functional mode holds them to the core period instead.
set_input_delay {*}$core -max 12.1 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 17.7 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

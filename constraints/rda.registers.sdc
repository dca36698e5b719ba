# Top register pin exceptions

# Skip recovery and removal at the fabric reset synchronizer
# Its two stages take the raw reset without a fixed phase and the second resolves it (the reset
# scheme that sign-off's crossing check proves), so only the flops that leave reset in step are
# timed.
set fab_reset_stages [get_pins {u_reset_ctrl/u_fab_reset_sync/stage*/RESET_B}]
if { [llength $fab_reset_stages] != 2 } {
  error "Found [llength $fab_reset_stages] fabric reset synchronizer stages, not 2"
}
set_false_path -from [get_ports fab_rst_n] -to $fab_reset_stages

# Bound core_rst_n into the flop behind sin_ready
# core_rst_n clears that flop directly, so that the port takes no word at a fab_clk edge once the
# core domain is in reset. The interface promises this for edges 4 ns after the fall.
set sin_ready_reset [get_pins {u_in_fifo/wr_ready*/RESET_B}]
if { [llength $sin_ready_reset] != 1 } {
  error "Found [llength $sin_ready_reset] reset pins of the sin_ready flop, not 1"
}
set_max_delay 4.0 -from [get_ports core_rst_n] -to $sin_ready_reset

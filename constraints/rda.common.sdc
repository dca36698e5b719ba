# Top derates, crossings, drivers and loads

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because their Liberty is characterized at the typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Derate the ADC alike, because its three views carry the same single set of figures.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */dual_adc12]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */dual_adc12]

# Slew limit
# The SRAM Liberty asks for 0.04 ns at its address and mask pins, which no cell can drive,
# so those pins are held to this limit instead.
set_max_transition 1.5 [current_design]

# Clock crossings
# core_clk and fab_clk are asynchronous, and every path between them ends in a synchronizer
# or in a handshake register whose data are held while the request crosses.
# Bound core to fabric paths to one core period from the launch register.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Bound fabric to core paths to one core period from the launch register.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Skip hold from core to fabric, since the capture edge has no fixed phase to the launch.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Skip hold from fabric to core, since the capture edge has no fixed phase to the launch.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Core reset
# core_rst_n is asserted without a clock and reaches only synchronizers in both domains, so
# the raw pin takes a bound of one core period in place of a clocked budget. fab_rst_n is
# timed in the mode constraints.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports core_rst_n]
# Skip hold on the raw core reset, which has no fixed phase to either clock.
set_false_path -hold -from [get_ports core_rst_n]

# Drive every digital input
# The ADC's analog inputs come straight from the analog pads and take no driving cell.
set digital_inputs {}
foreach port [all_inputs] {
  if {![string match adc_ain* [get_full_name $port]]} {
    lappend digital_inputs $port
  }
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $digital_inputs

# Load every output
set_load 0.02 [all_outputs]

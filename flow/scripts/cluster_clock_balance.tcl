# Cluster clock balance after the tree

source [file join [file dirname [info script]] clock_procs.tcl]

# Measure the ungated registers
# The tree builder gives the clock gates a tree of their own and balances each gated net alone, so
# the gated registers landed from 0.87 ns before to 0.45 ns after the ungated ones at ss (c60).
set ::clock_delay_cells 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_fanout core_clk] - registers free_registers
set target [mean_arrival $free_registers]
puts [format "Ungated registers: %d of %d, mean arrival %.3f ns" [llength $free_registers] [llength $registers] $target]

# Bring each gated branch within 0.15 ns of them
even_out_gates $target sky130_fd_sc_hd__clkdlybuf4s50_2 "" 0.15
set arrivals [lmap pin $registers { clock_arrival $pin }]
puts [format "Registers after balance: %.3f to %.3f ns, mean %.3f ns, %d delay cells" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [expr { [::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] \
  $::clock_delay_cells]

source [file join [file dirname [info script]] cts_repair.tcl]

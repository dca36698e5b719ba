# Hand-off constraints of one mode

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set project [file normalize [file join [file dirname [info script]] ..]]
puts "handoff_sdc: $design in $mode at $corner"

# Read the design as handed off
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [split [string trim [expr { [info exists ::env(HANDOFF_LIBS)] ? $::env(HANDOFF_LIBS) : "" }]]] {
  if { $lib ne "" } {
    read_liberty $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Resolve the mode's constraints
# The port budgets refer to the register nearest the mean clock arrival, which is only known
# with the built tree and its parasitics. The written file names that register, so it reads
# without the sign-off helpers that the source constraints call.
set ::clock_tree_built 1
read_sdc $project/constraints/$design.$mode.sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
puts "handoff_sdc: wrote $::env(HANDOFF_SDC_OUT)"

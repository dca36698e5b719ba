# Cluster abstract views

set corner $::env(VIEW_CORNER)
set odb_file $::env(VIEW_ODB)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
puts "Writing $design views at $corner from $odb_file"

# Read one corner of the kit's cells
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_db $odb_file

# Read the view constraints, which set no port drivers
# A driving cell on the clock port would be counted into every arc of the model.
set ::clock_tree_built [expr { [regexp {^([0-9])_} [file tail $odb_file] -> stage] && $stage >= 4 }]
read_sdc $::env(VIEW_SDC)

# Estimate wires, or extract them at the corner's rules once the block is routed
# The flow's own SPEF is extracted at nominal rules, and the top's tree is balanced to the slow
# view's insertion. In flat timing of tq-6 the cluster registers came 0.39 ns after the top's.
source $::env(PLATFORM_DIR)/setRC.tcl
array set rules { ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min }
if { [design_is_routed] } {
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules($corner).calibre
  set spef_file $::env(RESULTS_DIR)/views_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing model and the abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# Record the registers' mean clock arrival
# The timing model gives only the earliest and the latest register, and the top's tree is
# balanced to their mean.
sta::find_timing
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
    set total [expr { $total + $arrival }]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 981 "No register clock arrival found for the insertion record."
}
set channel [open $view_dir/${design}_$corner.insertion w]
puts $channel [format "%.4f %d" [expr { $total / $count }] $count]
close $channel
puts [format "Mean register clock arrival %.3f ns over %d registers" [expr { $total / $count }] $count]
puts "Views written to $view_dir"
exit

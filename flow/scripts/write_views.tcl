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

# Estimate wires, or read them once the block is routed
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_file "[file rootname $odb_file].spef"
if { [file exists $spef_file] } {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing model and the abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "Views written to $view_dir"
exit

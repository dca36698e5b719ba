# Hand-off views of one level

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set odb_file $::env(HANDOFF_ODB)
set spef_file $::env(HANDOFF_SPEF)
set view_dir $::env(HANDOFF_DIR)
set write_layout [expr { [info exists ::env(HANDOFF_LAYOUT)] && $::env(HANDOFF_LAYOUT) }]
puts "handoff_views: $design at $corner from $odb_file"

# Read the corner's cells and macros
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [split [string trim [expr { [info exists ::env(HANDOFF_LIBS)] ? $::env(HANDOFF_LIBS) : "" }]]] {
  if { $lib ne "" } {
    read_liberty $lib
  }
}
read_db $odb_file
if { [[ord::get_db_block] getName] ne $design } {
  utl::error FLW 982 "$odb_file holds [[ord::get_db_block] getName], not $design."
}

# Take the sign-off parasitics of the corner
# A routed database carries no parasitics of the corner, and the views must match what sign-off timed.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "handoff_views: wrote ${design}_$corner.lib"

if { !$write_layout } {
  exit
}

# Write the abstract
# The abstract states no antenna values, so every input gets a small gate area, as in the
# flow's own cluster abstract, and the integrating router then protects the nets into it.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.raw
set raw [open $view_dir/$design.lef.raw]
set lef [open $view_dir/$design.lef w]
while { [gets $raw line] >= 0 } {
  puts $lef $line
  if { [regexp {^\s*DIRECTION INPUT ;} $line] } {
    puts $lef "    ANTENNAGATEAREA 0.06 ;"
  }
}
close $raw
close $lef
file delete $view_dir/$design.lef.raw
puts "handoff_views: wrote $design.lef"

# Find the physical-only masters
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical [$master getName]
  }
}
puts "handoff_views: [llength $physical] physical-only masters: $physical"

# Write the netlists
# The plain netlist leaves out fill, tap and decap cells for timing and simulation. The netlist
# with supply pins keeps every instance, because LVS compares it with the GDS.
write_verilog -remove_cells $physical $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/$design.pg.v
puts "handoff_views: wrote $design.v and $design.pg.v"

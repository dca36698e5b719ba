# Removal delay on the raw fabric reset

# Delay the reset pins that fab_rst_n clears directly
# The AHB-Lite response flops take the raw pin on their reset, and no repair of the flow sees their
# removal check. Each round puts a delay cell in front of every such pin that still has less than
# 0.1 ns at either corner.
set sta_recovery_removal_checks_enabled 1
set reset_cell sky130_fd_sc_hd__dlygate4sd3_1
set reset_rounds 0
while { $reset_rounds < 6 } {
  set late_pins {}
  foreach path [find_timing_paths -path_delay min -from [get_ports fab_rst_n] -group_path_count 100 -endpoint_path_count 1 -slack_max 0.1] {
    set pin [get_property $path endpoint]
    if { [get_property $pin name] in {RESET_B SET_B} } {
      lappend late_pins [get_full_name $pin]
    }
  }
  if { [llength $late_pins] == 0 } {
    break
  }
  set first [lindex [get_cells -of_objects [get_pins [lindex $late_pins 0]]] 0]
  lassign [[sta::sta_to_db_inst $first] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $reset_cell -load_pins [get_pins $late_pins] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 3 }]] \
    -buffer_name fab_rst_n_removal[incr reset_rounds] -net_name fab_rst_n_removal${reset_rounds}_out
  estimate_parasitics -placement
  puts "Removal round $reset_rounds: delay cell in front of [llength $late_pins] reset pins"
}
detailed_placement
estimate_parasitics -placement
report_checks -path_delay min -from [get_ports fab_rst_n] -format end -group_path_count 5
report_checks -path_delay max -from [get_ports fab_rst_n] -format end -group_path_count 5

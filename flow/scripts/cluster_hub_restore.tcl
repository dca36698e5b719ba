# Inflated cell restore

# Put back the original masters
# Cells that the timing-driven placer removed as buffers have nothing to restore.
set block [ord::get_db_block]
set restored 0
set removed 0
set failed 0
foreach { name master_name } $::inflated_masters {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    incr removed
    continue
  }
  if { [$inst swapMaster [[ord::get_db] findMaster $master_name]] } {
    incr restored
  } else {
    puts "Inflated cell restore: $name could not take $master_name back"
    incr failed
  }
}
puts "Inflated cell restore: $restored masters restored, $removed cells removed by the placer, $failed failed"

# Run the flow's own hook
source [file join [file dirname [info script]] scan_stitch.tcl]

# Netlist and estimated parasitics of a stage

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set odb_file [setting STAGE_ODB]
set netlist_file [setting STAGE_NETLIST]
set spef_file [setting STAGE_SPEF]
if { $odb_file eq "" || ![file exists $odb_file] } {
  puts "stage_views: FAIL, no database '$odb_file'"
  exit 1
}
if { $netlist_file eq "" } {
  puts "stage_views: FAIL, STAGE_NETLIST is not set"
  exit 1
}

# Read the database
puts "stage_views: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Write the netlist without supply pins
write_verilog $netlist_file
puts "stage_views: wrote $netlist_file ([llength [$block getInsts]] instances)"

# Estimate the parasitics from placement
# The wire layers and RC values are the flow's own, so that the estimate matches what placement saw.
if { $spef_file ne "" } {
  foreach lib_file [setting STAGE_LIBS] {
    read_liberty $lib_file
  }
  source [file join [setting FLOW_HOME] platforms sky130hd setRC.tcl]
  estimate_parasitics -placement -spef_file $spef_file
  puts "stage_views: wrote estimated parasitics to $spef_file"
}
exit 0

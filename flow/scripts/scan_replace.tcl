# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Map every flop to the scan flop of the same function and drive
# The scan twin of sky130_fd_sc_hd__X is sky130_fd_sc_hd__sX (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1).
set replaced 0
set kinds [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base] } {
    continue
  }
  set scan_master [$db findMaster "sky130_fd_sc_hd__s$base"]
  if { $scan_master eq "NULL" } {
    utl::error FLW 911 "Flop [$inst getName] ($master_name) has no scan twin."
  }

  # Record the connections, then rebuild the instance under its own name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $module ne "NULL" && $module ne [$block getTopModule] } {
    $module addInst $scan_inst
  }
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  dict incr kinds "$master_name -> [$scan_master getName]"
  incr replaced
}

dict for { kind count } $kinds {
  puts "  $kind: $count"
}
puts "Scan replacement: $replaced flops"

# Read the exceptions on register pins now that the flops are rebuilt
if { [info exists ::env(FLOW_REGISTER_SDC)] } {
  source $::env(FLOW_REGISTER_SDC)
}

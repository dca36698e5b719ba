# Timing ECO on the routed database

# Extract the routed parasitics
# The database comes from detailed routing, so the repair reads extracted wires and not
# estimates. Without a violation the stage leaves the database as it is.
if { ![design_is_routed] } {
  utl::error FLW 960 "The timing ECO needs a routed database."
}
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc eco_slacks { label } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "ECO %s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" \
    $label $setup $hold [sta::total_negative_slack -max]]
  return [list $setup $hold]
}

lassign [eco_slacks before] setup_before hold_before
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0 }]
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02 }]
if { $setup_before >= $setup_margin && $hold_before >= $hold_margin } {
  puts "ECO: no violation, database unchanged"
  return
}

# Record the placement ahead of the repair
set block [ord::get_db_block]
array set placed_before {}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair with the routed wires in place
# Global routing runs incrementally, so that the nets the repair touches get new guides and the
# other nets keep theirs.
global_route -start_incremental
if { $setup_before < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if { [sta::worst_slack -min] < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}

# Legalize the new and resized cells only
# Every unchanged cell is locked, so that legalization moves nothing that is already routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists placed_before($name)] && [$inst getPlacementStatus] eq "PLACED" &&
       [lindex $placed_before($name) 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed
array set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists placed_before($name)] && $placed_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      set changed_nets([$net getName]) $net
    }
  }
}
foreach name [array names changed_nets] {
  set wire [$changed_nets($name) getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength [array names changed_nets]] nets to route again"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
repair_antennas
if { [check_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# Extract again and report
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_slacks after

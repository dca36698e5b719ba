# Timing ECO on the routed database

# Extract the routed parasitics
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

# Repair only when asked
# On a small test block the repair stopped in legalization (DPL-0036) after hold buffers, and in
# rebuffering on a net whose global route reached one of its two pins (RSZ-0074), so it is off
# unless ECO_REPAIR is set.
if { ![info exists ::env(ECO_REPAIR)] || !$::env(ECO_REPAIR) } {
  puts "ECO: repair is off, database unchanged"
  return
}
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

# Legalize the new and resized cells
# Cells that legalization moves lose their wires below and are routed again.
detailed_placement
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

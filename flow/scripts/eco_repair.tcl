# Timing ECO on the routed database

if { ![design_is_routed] } {
  utl::error FLW 960 "The timing ECO needs a routed database."
}

# Extract a copy of the database in sessions of their own
# Extraction in this session would drop the router's patches from the wires that fill then writes.
# The slow corner takes the kit's maximum extraction rules and the fast corner its minimum ones.
proc eco_extract { odb_name label } {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  set ::env(ECO_ODB) $odb_name
  set ::env(ECO_SDC) 5_1_grt.sdc
  foreach { corner rules } [list slow max fast min] {
    set ::env(ECO_RULES) $rules_dir/rules.openrcx.sky130A.$rules.calibre
    set ::env(ECO_SPEF) $::env(RESULTS_DIR)/eco_${label}_$corner.spef
    exec $openroad -exit -no_init -threads $::env(NUM_CORES) \
      $::env(HOOK_DIR)/eco_extract.tcl > $::env(LOG_DIR)/eco_extract_${label}_$corner.log 2>@1
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "ECO %s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" \
    $label $setup $hold [sta::total_negative_slack -max]]
  return [list $setup $hold]
}

set ::env(HOOK_DIR) [file dirname [info script]]
set_propagated_clock [all_clocks]
lassign [eco_extract 5_2_route.odb before] setup_before hold_before

# Repair only when asked
# Setup repair stopped in rebuffering on a small test block (RSZ-0074), so only hold is repaired.
if { ![info exists ::env(ECO_REPAIR)] || !$::env(ECO_REPAIR) } {
  puts "ECO: repair is off, database unchanged"
  return
}
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02 }]
set repair_design [expr { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) }]
if { $hold_before >= $hold_margin && !$repair_design } {
  puts "ECO: no hold violation, database unchanged"
  return
}

# Choose a delay cell for each register input that misses hold
# repair_timing re-estimates the nets from the global route, by which these paths pass, so each
# endpoint that misses with the extracted wires gets a cell in front of it instead. A buffer
# serves misses of up to 40 ps. The delay gate adds about 1.2 ns at ss, so it goes only where
# setup has 1.6 ns to spare, and an endpoint with too little keeps its miss.
set hold_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  set name [get_full_name $pin]
  if { [string match */CLK $name] } {
    continue
  }
  set hold_slack [get_property $pin slack_min]
  if { $hold_slack eq "" || $hold_slack == "INF" || $hold_slack >= $hold_margin } {
    continue
  }
  set setup_slack [get_property $pin slack_max]
  if { $hold_margin - $hold_slack <= 0.04 && $setup_slack >= 0.5 } {
    lappend hold_pins [list $name sky130_fd_sc_hd__buf_1]
  } elseif { $setup_slack >= 1.6 } {
    lappend hold_pins [list $name sky130_fd_sc_hd__dlygate4sd3_1]
  } else {
    puts "ECO: $name keeps its hold miss, setup slack $setup_slack ns"
  }
}
puts "ECO: [llength $hold_pins] endpoints get a hold cell"

# Record the placement ahead of the edits
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set ::eco_placed {}
foreach inst [$block getInsts] {
  set ::eco_placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc eco_unchanged { inst } {
  set name [$inst getName]
  return [expr { [info exists ::eco_placed($name)] &&
    $::eco_placed($name) eq [list [$inst getLocation] [[$inst getMaster] getName]] }]
}

# Insert the delay cells beside their endpoints
# Global routing runs incrementally, so that the new nets get guides and the other nets keep theirs.
global_route -start_incremental
set index 0
foreach choice $hold_pins {
  lassign $choice name hold_cell
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}

# Repair slew and capacitance when asked
# The flow runs no repair after global routing, so weak cells still drive long routed nets. The
# repair works from the extracted parasitics, since it has no estimate of its own on a routed
# database.
if { $repair_design } {
  repair_design
}

# Legalize the new and resized cells only
# Every other cell is locked, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  if { [eco_unchanged $inst] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a new, resized or moved cell
# The nets of the unchanged cells beside them are dropped too: in cluster-r19 the router found no
# access point on a flop's RESET_B pin next to the new cells (DRT-1231), on a net the ECO had not
# touched, because the old wires around that pin were kept. Clock nets keep their wires, so that
# the tree stays as it was built.
set halo [expr { round(([info exists ::env(ECO_NEIGHBOUR_HALO)] ? $::env(ECO_NEIGHBOUR_HALO) : 3.0) * $dbu) }]
array set ::changed_nets {}
proc eco_add_nets { inst with_clock } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { !$with_clock && [$net getSigType] eq "CLOCK" } {
      continue
    }
    set ::changed_nets([$net getName]) $net
  }
}
set changed_boxes {}
foreach inst [$block getInsts] {
  if { [eco_unchanged $inst] } {
    continue
  }
  eco_add_nets $inst 1
  set box [$inst getBBox]
  lappend changed_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if { ![eco_unchanged $inst] || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      eco_add_nets $inst 0
      incr neighbours
      break
    }
  }
}
foreach name [array names ::changed_nets] {
  set wire [$::changed_nets($name) getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength [array names ::changed_nets]] nets to route again, with those of $neighbours neighbouring cells"
global_connect
global_route -end_incremental -allow_congestion

# Route the changed nets
# The router's passes also work on any violation left from the main route, so their count is capped.
set passes [expr { [info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 5 }]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $passes -verbose 1

# Report the slack of the edited database
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
eco_extract 5_2_route_eco.odb after

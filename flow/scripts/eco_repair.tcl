# Antenna and timing ECO on the routed database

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

# Record the placement ahead of an edit, and find the cells that it added, moved or resized
proc eco_record_placement {} {
  array unset ::eco_placed
  array set ::eco_placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set ::eco_placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}
proc eco_unchanged { inst } {
  set name [$inst getName]
  return [expr { [info exists ::eco_placed($name)] &&
    $::eco_placed($name) eq [list [$inst getLocation] [[$inst getMaster] getName]] }]
}

# Put every net on a new, resized or moved cell into ::changed_nets, which starts empty, and return
# their count
proc eco_changed_nets {} {
  array unset ::changed_nets
  array set ::changed_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [eco_unchanged $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        set ::changed_nets([$net getName]) $net
      }
    }
  }
  return [array size ::changed_nets]
}

# Drop the wires of the nets in ::changed_nets
proc eco_drop_wires {} {
  foreach name [array names ::changed_nets] {
    set wire [$::changed_nets($name) getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Drop the wires of pins that straddle a first-pass window of the router
# On a routed database the router's first pass, in windows of 7 by 7 gcells from the grid's
# origin, stops with DRT-1231 where a pin and its old wire reach into a window that holds none of
# the pin's access points. In cluster-r20 the met1 bar of a RESET_B pin (sdfrtp_1) reached 55 nm
# past such an edge, its wire ended on the edge, and every access point lay on the other side.
# The router takes a net without wires from its guides, which have no such fault.
# The procedure adds each such pin's net to ::changed_nets and returns their count.
proc eco_straddling_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set window_edges {}
  foreach axis { X Y } {
    set edges {}
    set gcell 0
    foreach position [$grid getGrid$axis] {
      if { $gcell > 0 && $gcell % 7 == 0 } {
        lappend edges $position
      }
      incr gcell
    }
    lappend window_edges $edges
  }
  set min_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set straddling 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    set flip_x [expr { $orient eq "MY" || $orient eq "R180" }]
    set flip_y [expr { $orient eq "MX" || $orient eq "R180" }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
        continue
      }
      if { [info exists ::changed_nets([$net getName])] } {
        continue
      }
      set points [$iterm getPrefAccessPoints]
      if { [llength $points] == 0 } {
        continue
      }

      # Find the extent of the pin on the routing layers
      set low { 1e12 1e12 }
      set high { -1e12 -1e12 }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if { $layer eq "NULL" || [$layer getRoutingLevel] < $min_level } {
            continue
          }
          set xs [expr { $flip_x ? [$master getWidth] - [$shape xMax] : [$shape xMin] }]
          set ys [expr { $flip_y ? [$master getHeight] - [$shape yMax] : [$shape yMin] }]
          set corner [list [expr { $x0 + $xs }] [expr { $y0 + $ys }]]
          set far [list [expr { $x0 + $xs + [$shape getDX] }] [expr { $y0 + $ys + [$shape getDY] }]]
          foreach axis { 0 1 } {
            lset low $axis [expr { min([lindex $low $axis], [lindex $corner $axis]) }]
            lset high $axis [expr { max([lindex $high $axis], [lindex $far $axis]) }]
          }
        }
      }

      # Compare it with the access points, which are stored relative to the cell's origin
      foreach axis { 0 1 } origin [list $x0 $y0] {
        foreach edge [lindex $window_edges $axis] {
          if { $edge < [lindex $low $axis] || $edge > [lindex $high $axis] } {
            continue
          }
          set before 0
          set after 0
          foreach point $points {
            set position [expr { $origin + [lindex [$point getPoint] $axis] }]
            incr before [expr { $position <= $edge }]
            incr after [expr { $position >= $edge }]
          }
          if { $before == 0 || $after == 0 } {
            puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] straddles a router window at [expr { $edge / double($dbu) }] um"
            set ::changed_nets([$net getName]) $net
            incr straddling
          }
        }
      }
    }
  }
  return $straddling
}

set ::env(HOOK_DIR) [file dirname [info script]]
set_propagated_clock [all_clocks]
lassign [eco_extract 5_2_route.odb before] setup_before hold_before

# The router's passes also work on any violation left from the main route, so their count is capped.
set passes [expr { [info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 5 }]

# Repair the antennas that the detailed route left, when asked
# The earlier repairs judged the global route, and the detailed route's detours take some nets over
# the limit again. Each round puts diodes on the nets that check_antennas finds on the routed wires,
# with the flow's 30% margin, and routes them with the capped passes. The global router's reroute
# after the diodes takes the flow's layer adjustments, five congestion iterations and leaves what
# overflow remains to the detailed route: with the router's default iterations it ran for over 20
# minutes on tq-25's routed database, and in 40 s so.
set antenna_rounds [expr { [info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0 }]
if { $antenna_rounds > 0 } {
  if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
    foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  grt::set_congestion_iterations 5
}
for { set round 1 } { $round <= $antenna_rounds } { incr round } {
  set violations [check_antennas]
  puts "ECO: antenna round $round, $violations nets over the limit"
  if { $violations == 0 } {
    break
  }
  eco_record_placement
  repair_antennas -iterations 1 -ratio_margin 30 -diode_only -allow_congestion
  global_connect
  # After the diodes the router's first pass stopped with DRT-1231 on 16 reset pins of tq-25, so
  # the nets on new or moved cells and on straddling pins lose their wires and are routed from
  # their guides, as in the hold repair below.
  set changed [eco_changed_nets]
  set straddling [eco_straddling_pins]
  eco_drop_wires
  puts "ECO: antenna round $round, [array size ::changed_nets] nets to route again, $changed on new or moved cells"
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc_$round.rpt -droute_end_iter $passes -verbose 1
}
if { $antenna_rounds > 0 } {
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# Repair hold only when asked
# Setup repair stopped in rebuffering on a small test block (RSZ-0074), so only hold is repaired.
if { ![info exists ::env(ECO_REPAIR)] || !$::env(ECO_REPAIR) } {
  puts "ECO: hold repair is off"
  return
}
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02 }]
set repair_design [expr { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) }]
set repair_setup [expr { [info exists ::env(ECO_REPAIR_SETUP)] && $::env(ECO_REPAIR_SETUP) && $setup_before < 0 }]
if { $hold_before >= $hold_margin && !$repair_design && !$repair_setup } {
  puts "ECO: no hold or setup violation, no cell added"
  return
}

# Record the placement ahead of the edits
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_record_placement

# Route incrementally from here on
# The new and resized cells' nets get guides and the other nets keep theirs. A cell swapped before
# this point crashed the resizer in the global router's callback (probe on tq-14's routed database).
global_route -start_incremental

# Resize the cells on paths that miss setup when asked
# Only the cells' sizes change, so every wire keeps its extracted parasitics and the resized
# cells are legalized and their nets routed again below. No buffer goes in, because a new net
# would be timed without wires. It runs ahead of the choice of hold cells, because on tq-14's
# routed database it took the flow constraints' setup TNS from -88.3 to -24.1 ns but worst hold
# from -0.552 to -1.440 ns (probe, 96 cells resized in 10 s).
if { $repair_setup } {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  puts [format "ECO: after resizing, worst setup slack %.3f ns, setup TNS %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Choose a delay cell for each register input that misses hold
# repair_timing re-estimates the nets from the global route, by which these paths pass, so each
# endpoint that misses with the extracted wires gets a cell in front of it instead. A buffer
# serves misses of up to 40 ps. The delay gate adds about 1.2 ns at ss, so it goes only where
# setup has 1.6 ns to spare. Elsewhere up to three buffers in series take a larger miss, at about
# 0.15 ns of setup each at ss, and an endpoint with too little setup keeps its miss.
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
  set buffers [expr { int(ceil(($hold_margin - $hold_slack) / 0.04)) }]
  if { $buffers == 1 && $setup_slack >= 0.5 } {
    lappend hold_pins [list $name sky130_fd_sc_hd__buf_1 1]
  } elseif { $setup_slack >= 1.6 } {
    lappend hold_pins [list $name sky130_fd_sc_hd__dlygate4sd3_1 1]
  } elseif { $buffers <= 3 && $setup_slack >= 0.3 + 0.2 * $buffers } {
    lappend hold_pins [list $name sky130_fd_sc_hd__buf_1 $buffers]
  } else {
    puts "ECO: $name keeps its hold miss, setup slack $setup_slack ns"
  }
}
puts "ECO: [llength $hold_pins] endpoints get a hold cell"

# Insert the delay cells beside their endpoints
set index 0
foreach choice $hold_pins {
  lassign $choice name hold_cell count
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
}
puts "ECO: $index hold cells inserted"

# Repair slew and capacitance when asked
# The flow runs no repair after global routing, so weak cells still drive long routed nets. The
# repair works from the extracted parasitics, since it has no estimate of its own on a routed
# database.
if { $repair_design } {
  repair_design
}

# Legalize the new and resized cells only
# Every other cell is locked, so that no routed cell moves. The new cells get the flow's one free
# site on each side, which this session does not inherit from the placement stage.
set padding [expr { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0 }]
set_placement_padding -global -left $padding -right $padding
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
set changed [eco_changed_nets]

set straddling [eco_straddling_pins]
eco_drop_wires
puts "ECO: [array size ::changed_nets] nets to route again, $changed on changed cells and the rest for $straddling straddling pins"
global_connect
global_route -end_incremental -allow_congestion

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $passes -verbose 1

# Report the slack of the edited database
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
eco_extract 5_2_route_eco.odb after

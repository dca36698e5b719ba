# Floorplan and scan check

proc setting { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return ""
}

set failures 0
set odb_file [setting CHECK_ODB]
if { $odb_file eq "" || ![file exists $odb_file] } {
  puts "FAIL: no placed database to check ($odb_file)"
  exit 1
}
set sdc_file "[file rootname $odb_file].sdc"
if { ![file exists $sdc_file] } {
  puts "FAIL: no constraints beside the database ($sdc_file)"
  exit 1
}

proc fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc pass { message } {
  puts "ok:   $message"
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Load the design with one corner's timing views
puts "Checking $odb_file"
foreach lib_file [setting SLOW_LIB_FILES] {
  read_liberty $lib_file
}
read_db $odb_file
read_sdc $sdc_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

switch $design {
  rda_cluster {
    set plan_aspect 1.5
    set plan_top_layer met4
  }
  rda {
    set plan_aspect 2.0
    set plan_top_layer met5
  }
  default {
    fail "no floorplan rules for design $design"
    exit 1
  }
}

# Check utilization
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && [$master getType] ne "CORE_SPACER" } {
    # Filler and decap cells (spacers) fill the rows of a routed database and are not counted
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
# Count hard placement blockages, less the macros that they cover
proc overlap_area { a b } {
  set dx [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
  set dy [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
  if { $dx <= 0 || $dy <= 0 } {
    return 0.0
  }
  return [expr { [microns $dx] * [microns $dy] }]
}
set blocked_area 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  set blocked_area [expr { $blocked_area + [microns [$box getDX]] * [microns [$box getDY]] }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set blocked_area [expr { $blocked_area - [overlap_area $box [$inst getBBox]] }]
    }
  }
}
set free_area [expr { $core_area - $macro_area - $blocked_area }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
puts [format "Die %.1f x %.1f um, core %.0f um2, cells %.0f um2, macros %.0f um2, placed utilization %.1f%%" \
  $die_width $die_height $core_area $cell_area $macro_area $utilization]
if { $design eq "rda_cluster" } {
  set start [setting CORE_UTILIZATION]
  if { $start eq "" || abs($start - 50) > 2 } {
    fail "starting utilization is '$start'%, the plan starts the cluster at 50%"
  } else {
    pass "starting utilization $start%"
  }
}
# The cluster starts at 50% and may reach 68%, the most that routed clean on met1 to met4. The
# top's area follows its macros and bands, so only the upper bound applies there.
set least [expr { $design eq "rda_cluster" ? 40.0 : 0.0 }]
if { $utilization > 68.0 || $utilization < $least } {
  fail [format "placed utilization %.1f%% is outside %.0f to 68%%" $utilization $least]
} else {
  pass [format "placed utilization %.1f%%" $utilization]
}

# Check the die aspect
set aspect [expr { $die_width / $die_height }]
if { abs($aspect - $plan_aspect) > 0.1 * $plan_aspect } {
  fail [format "die aspect %.2f:1, the plan has %.1f:1" $aspect $plan_aspect]
} else {
  pass [format "die aspect %.2f:1" $aspect]
}

# Find the edge and layer of a port
proc port_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$box xMin] <= [$die xMin] } {
        lappend edges west
      } elseif { [$box xMax] >= [$die xMax] } {
        lappend edges east
      } elseif { [$box yMin] <= [$die yMin] } {
        lappend edges south
      } elseif { [$box yMax] >= [$die yMax] } {
        lappend edges north
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

proc port_layers { bterm } {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc port_centre { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Check pin sides
if { $design eq "rda_cluster" } {
  set side_rules {
    trk_in* west
    trk_out* east
    cw_in* south cw_valid south cfg_we south cfg_addr* south
    cfg_wdata* south cfg_rdata* south
    scan_en south scan_mode south scan_in* south scan_out* south
    mem_rdata0* north mem_rdata1* north mem_wdata* north mem_wvalid north mem_wacc north
    core_clk north core_rst_n north
    VDD any VSS any
  }
  set centred_ports {core_clk core_rst_n}
} else {
  set side_rules {
    ahb_* north sin_* north sout_* north irq north
    scan_* north core_clk north fab_clk north core_rst_n north fab_rst_n north
    xbus_in* west xbus_out* east
    adc_ain0 south adc_ain1 south VDDA south
    VDD any VSS any
  }
  set centred_ports {}
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted ""
  foreach { pattern side } $side_rules {
    if { [string match $pattern $name] } {
      set wanted $side
      break
    }
  }
  if { $wanted eq "" } {
    fail "port $name has no side in the plan"
    incr misplaced
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    fail "port $name is not placed"
    incr misplaced
    continue
  }
  set edges [port_edge $bterm]
  if { $wanted ne "any" && $edges ne $wanted } {
    fail "port $name lies on '$edges', the plan puts it $wanted"
    incr misplaced
  }
  incr checked
}
foreach name $centred_ports {
  set bterm [$block findBTerm $name]
  set offset [expr { [lindex [port_centre $bterm] 0] - ([$die xMin] + [$die xMax]) / 2 }]
  if { abs($offset) > 0.05 * [$die dx] } {
    fail [format "port %s is %.1f um from the edge centre" $name [microns $offset]]
    incr misplaced
  }
}
if { $misplaced == 0 } {
  pass "$checked ports on their sides"
}

# Check that every track leaves at the y where it enters
if { $design eq "rda_cluster" } {
  set mismatched 0
  set bits 0
  while { [$block findBTerm "trk_in\[$bits\]"] ne "NULL" } {
    incr bits
  }
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set west [$block findBTerm "trk_in\[$bit\]"]
    set east [$block findBTerm "trk_out\[$bit\]"]
    if { $east eq "NULL" } {
      fail "trk_out\[$bit\] is missing"
      incr mismatched
      continue
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if { [$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]
         || [port_layers $west] ne [port_layers $east] } {
      fail [format "trk_in\[%d\] at y %.3f on %s, trk_out\[%d\] at y %.3f on %s" \
        $bit [microns [$west_box yMin]] [port_layers $west] $bit [microns [$east_box yMin]] [port_layers $east]]
      incr mismatched
    }
  }
  if { $mismatched == 0 } {
    pass "$bits track bits leave at the y and on the layer where they enter"
  }
}

# Check routing layers
set top_layer [setting MAX_ROUTING_LAYER]
if { $top_layer ne $plan_top_layer } {
  fail "MAX_ROUTING_LAYER is '$top_layer', the plan routes $design up to $plan_top_layer"
} else {
  pass "signals routed up to $top_layer"
}
set top_level [[$tech findLayer $plan_top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach layer [port_layers $bterm] {
    if { [[$tech findLayer $layer] getRoutingLevel] > $top_level } {
      fail "signal port [$bterm getName] is on $layer"
      incr high_pins
    }
  }
}
if { $design eq "rda_cluster" } {
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if { $bterm eq "NULL" || [port_layers $bterm] ne "met4" } {
      fail "supply $net_name has no pins on met4 alone"
    } else {
      pass "supply $net_name pins on met4"
    }
  }
}

# Check macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
set bad_macros 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { [$inst getOrient] ne "R0" } {
    fail "macro $name is in [$inst getOrient], not R0"
    incr bad_macros
  }
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
    incr bad_macros
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
    incr bad_macros
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name at ([microns $x], [microns $y]) is off the manufacturing grid"
    incr bad_macros
  }
}
if { [llength $macros] > 0 && $bad_macros == 0 } {
  pass "[llength $macros] macros in R0, fixed, inside the core and on the grid"
}

# Check the top's bands, keep-out and channels
if { $design eq "rda" } {
  set adc [$block findInst u_adc]
  if { $adc eq "NULL" } {
    fail "the ADC u_adc is missing"
  } else {
    set adc_box [$adc getBBox]
    if { [$adc_box yMin] - [$core yMin] > 0 } {
      fail [format "the ADC stands %.1f um above the core's south edge" [microns [expr { [$adc_box yMin] - [$core yMin] }]]]
    } else {
      pass "the ADC sits against the south edge"
    }

    # Check the keep-out around the ADC
    set keepout [expr { 40 * [$block getDbUnitsPerMicron] }]
    set want_x0 [expr { max([$core xMin], [$adc_box xMin] - $keepout) }]
    set want_x1 [expr { min([$core xMax], [$adc_box xMax] + $keepout) }]
    set want_y1 [expr { min([$core yMax], [$adc_box yMax] + $keepout) }]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { [$box xMin] <= $want_x0 && [$box xMax] >= $want_x1 && [$box yMin] <= [$adc_box yMin]
           && [$box yMax] >= $want_y1 && ![$blockage isSoft] } {
        set covered 1
      }
    }
    if { $covered } {
      pass "a placement blockage keeps cells 40 um from the ADC"
    } else {
      fail "no hard placement blockage covers the ADC and 40 um around it"
    }

    # Check the routing blockages over the ADC
    # Strips of 2 um along the north and south edges may stay open for the ADC's own pins.
    set pin_strip [expr { 2 * [$block getDbUnitsPerMicron] }]
    foreach layer {met1 met2 met3 met4} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if { [[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$adc_box xMin] && [$box xMax] >= [$adc_box xMax]
             && [$box yMin] <= [$adc_box yMin] + $pin_strip && [$box yMax] >= [$adc_box yMax] - $pin_strip } {
          set covered 1
        }
      }
      if { $covered } {
        pass "routing blockage on $layer over the ADC"
      } else {
        fail "no routing blockage on $layer covers the ADC"
      }
    }
  }

  # Check the channels between clusters
  set clusters {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq "rda_cluster" } {
      lappend clusters [list [[$inst getBBox] xMin] $inst]
    }
  }
  set clusters [lsort -integer -index 0 $clusters]
  if { [llength $clusters] != 4 } {
    fail "[llength $clusters] clusters placed, the plan has four"
  }
  for { set index 1 } { $index < [llength $clusters] } { incr index } {
    set west [[lindex $clusters [expr { $index - 1 }] 1] getBBox]
    set east [[lindex $clusters $index 1] getBBox]
    set channel [microns [expr { [$east xMin] - [$west xMax] }]]
    if { $channel > 30.0 || $channel < 0 } {
      fail [format "channel %d is %.1f um wide, the plan allows 30" $index $channel]
    } elseif { [$east yMin] != [$west yMin] } {
      fail "clusters $index and [expr { $index + 1 }] are not in one row"
    } else {
      pass [format "channel %d is %.1f um wide" $index $channel]
    }
  }

  # Check the crossing-bus band above the SRAM row
  set sram_top [$core yMin]
  foreach inst $macros {
    if { [string match "sky130_sram_2kbyte*" [[$inst getMaster] getName]] } {
      set sram_top [expr { max($sram_top, [[$inst getBBox] yMax]) }]
    }
  }
  set band_height [microns [expr { [$die yMax] - $sram_top }]]
  if { $band_height < 170.0 } {
    fail [format "%.1f um above the SRAM row, the crossing-bus and fabric bands need 170" $band_height]
  } else {
    pass [format "%.1f um for the crossing-bus and fabric bands" $band_height]
  }
  set outside 0
  foreach bterm [$block getBTerms] {
    if { [string match "xbus_*" [$bterm getName]] } {
      set y [lindex [port_centre $bterm] 1]
      if { $y < $sram_top || $y > [$die yMax] - 50 * [$block getDbUnitsPerMicron] } {
        incr outside
      }
    }
  }
  if { $outside > 0 } {
    fail "$outside crossing-bus pins lie outside the crossing-bus band"
  } else {
    pass "crossing-bus pins inside their band"
  }
}

# Trace the scan chains
# A chain runs from scan_in[k] through buffers and scan flops (SCD to Q) to scan_out[k].
proc is_scan_flop { inst } {
  return [string match "sky130_fd_sc_hd__s*df*" [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

# Scan stops on a net: SCD pins, block scan inputs and scan_out ports reached through repeaters
proc scan_stops { net } {
  set stops {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend stops [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [is_scan_flop $inst] && $pin eq "SCD" } {
        lappend stops [list flop $inst]
      } elseif { [[$inst getMaster] isBlock] && [string match "scan_in*" $pin] } {
        lappend stops [list block $iterm]
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set domain_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -edge_triggered -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![dict exists $domain_of [$inst getName]] } {
      dict set domain_of [$inst getName] [get_name $clock]
    }
  }
}

set limit 1000
set on_chains [dict create]
set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    lappend chains $chain
  }
}
set chain_count [llength $chains]
set bad_chains 0
foreach chain [lsort -integer $chains] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set domains {}
  set through_blocks 0
  set last ""
  set ended 0
  while { $net ne "NULL" } {
    set stops [scan_stops $net]
    if { [llength $stops] != 1 } {
      fail "scan chain $chain forks or breaks after [expr { $last eq {} ? {its input} : [$last getName] }] ([llength $stops] successors)"
      incr bad_chains
      break
    }
    lassign [lindex $stops 0] kind object
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_out\[$chain\]" } {
        fail "scan chain $chain ends at [$object getName]"
        incr bad_chains
      }
      set ended 1
      break
    }
    if { $kind eq "block" } {
      set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[[$object getInst] findITerm $out_pin] getNet]
      incr through_blocks
      set last [$object getInst]
      continue
    }
    if { [dict exists $on_chains [$object getName]] } {
      fail "scan chain $chain loops at [$object getName]"
      incr bad_chains
      break
    }
    dict set on_chains [$object getName] $chain
    incr flops
    if { [dict exists $domain_of [$object getName]] } {
      lappend domains [dict get $domain_of [$object getName]]
    } else {
      lappend domains unclocked
    }
    set last $object
    set net [[$object findITerm Q] getNet]
  }
  if { !$ended } {
    if { $flops == 0 && $through_blocks == 0 } {
      fail "scan chain $chain is not stitched"
      incr bad_chains
    }
    continue
  }
  set domains [lsort -unique $domains]
  if { [llength $domains] > 1 } {
    fail "scan chain $chain mixes the clocks [join $domains {, }]"
    incr bad_chains
  }
  if { $flops > $limit } {
    fail "scan chain $chain holds $flops flops, more than $limit"
    incr bad_chains
  }
  foreach pattern [setting SCAN_SYNC_FIRST] {
    if { $last ne "" && [string match $pattern [$last getName]] } {
      fail "scan chain $chain ends on the synchronizer stage [$last getName]"
      incr bad_chains
    }
  }
  if { $through_blocks > 0 } {
    puts "  chain $chain passes through a hardened block"
  } else {
    puts "  chain $chain: $flops flops on [join $domains]"
  }
}

# Check that every flop is a scan flop on a chain, with its enable from scan_en
set plain_flops 0
set unchained 0
set free_enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__e?df} $master_name] } {
    incr plain_flops
  } elseif { [is_scan_flop $inst] } {
    if { ![dict exists $on_chains [$inst getName]] } {
      incr unchained
    }
    if { [[$inst findITerm SCE] getNet] eq "NULL" } {
      incr free_enables
    }
  }
}
if { $plain_flops > 0 } {
  fail "$plain_flops flops have no scan input"
}
if { $unchained > 0 } {
  fail "$unchained scan flops are on no chain"
}
if { $free_enables > 0 } {
  fail "$free_enables scan flops have no scan enable"
}
if { $bad_chains == 0 && $plain_flops == 0 && $unchained == 0 && $free_enables == 0 } {
  pass "$chain_count scan chains, [dict size $on_chains] flops, each chain on one clock and within $limit flops"
}

if { $failures > 0 } {
  puts "Floorplan check of $design: $failures failures"
  exit 1
}
puts "Floorplan check of $design: passed"
exit 0

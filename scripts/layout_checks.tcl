# Crossing bus and ADC checks on the top database

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set failures 0

proc report { verdict name message } {
  global failures
  if { $verdict ne "PASS" } {
    incr failures
  }
  puts "$verdict $name: $message"
}

set odb_file [setting CHECK_ODB]
if { $odb_file eq "" || ![file exists $odb_file] } {
  report FAIL database "no top database '$odb_file'"
  puts "layout_checks: FAIL"
  exit 1
}
set checks [setting LAYOUT_CHECKS "xbus_structure xbus_placement adc_keepout_cells adc_supply_wires adc_signal_wires channel_width channel_wires cw_stages"]

# Take 100 um as beside the pins, so that the middle span covers nearly all of the die width
set edge_distance [setting XBUS_EDGE_UM 100]

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "layout_checks: [$block getName] from $odb_file"
if { [$block getName] ne "rda" } {
  report FAIL database "the database holds [$block getName], not the top rda"
  puts "layout_checks: FAIL"
  exit 1
}

proc microns { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

proc is_repeater { inst } {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc is_flop { inst } {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

# Find what drives a net, through repeaters
# Returns {port NAME}, {flop INST} or {other TEXT}.
proc source_of { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq "NULL" } {
      return [list other "an unconnected pin"]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [list other "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    if { [is_flop $inst] && [[$driver getMTerm] getName] eq "Q" } {
      return [list flop $inst]
    }
    if { ![is_repeater $inst] } {
      return [list other "[$inst getName] ([[$inst getMaster] getName])"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list other "more than 32 repeaters"]
}

# Trace every crossing-bus bit
# Each xbus_out bit must come from its own xbus_in bit through two flops on fab_clk, with
# nothing but repeaters between them.
set stages {}
if { "xbus_structure" in $checks || "xbus_placement" in $checks } {
  set bits 0
  set faults {}
  while { [$block findBTerm "xbus_out\[$bits\]"] ne "NULL" } {
    incr bits
  }
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set chain {}
    set net [[$block findBTerm "xbus_out\[$bit\]"] getNet]
    set fault ""
    for { set stage 0 } { $stage < 3 && $fault eq "" } { incr stage } {
      lassign [source_of $net] kind object
      if { $stage < 2 && $kind eq "flop" } {
        set clock [source_of [[$object findITerm CLK] getNet]]
        if { $clock ne {port fab_clk} } {
          set fault "[$object getName] is clocked from '[lindex $clock 1]', not fab_clk"
        } elseif { [$object findITerm DE] ne "NULL" } {
          set fault "[$object getName] has an enable"
        }
        set chain [linsert $chain 0 $object]
        set net [[$object findITerm D] getNet]
      } elseif { $stage == 2 && $kind eq "port" && $object eq "xbus_in\[$bit\]" } {
        break
      } elseif { $kind eq "flop" } {
        set fault "a third flop [$object getName] before the input"
      } else {
        set fault "reached $object after $stage flops"
      }
    }
    if { $fault ne "" } {
      lappend faults "xbus_out\[$bit\]: $fault"
    } else {
      lappend stages $chain
    }
  }
  if { $bits == 0 } {
    report FAIL xbus_structure "no xbus_out port"
  } elseif { [llength $faults] > 0 } {
    foreach fault [lrange $faults 0 4] {
      puts "  $fault"
    }
    report FAIL xbus_structure "[llength $faults] of $bits bits are not two fab_clk flops apart from their input"
  } else {
    report PASS xbus_structure "$bits bits, each xbus_in to xbus_out through exactly two fab_clk flops and repeaters"
  }
}

# Check that stage one sits by the west edge and stage two by the east edge
if { "xbus_placement" in $checks } {
  set limit [expr { $edge_distance * $dbu }]
  set unplaced 0
  set far 0
  set west_worst 0
  set east_worst 0
  foreach chain $stages {
    lassign $chain west east
    foreach inst $chain {
      if { ![$inst isPlaced] } {
        incr unplaced
      }
    }
    set west_gap [expr { [[$west getBBox] xMin] - [$die xMin] }]
    set east_gap [expr { [$die xMax] - [[$east getBBox] xMax] }]
    set west_worst [expr { max($west_worst, $west_gap) }]
    set east_worst [expr { max($east_worst, $east_gap) }]
    if { $west_gap > $limit || $east_gap > $limit } {
      incr far
      if { $far <= 5 } {
        puts [format "  %s at %.1f um from the west edge, %s at %.1f um from the east edge" \
          [$west getName] [microns $west_gap] [$east getName] [microns $east_gap]]
      }
    }
  }
  if { [llength $stages] == 0 } {
    report FAIL xbus_placement "no traced crossing-bus stage to check"
  } elseif { $unplaced > 0 } {
    report FAIL xbus_placement "$unplaced crossing-bus flops are not placed"
  } elseif { $far > 0 } {
    report FAIL xbus_placement [format "%d of %d bits have a stage more than %s um from its edge (west at most %.1f, east at most %.1f um)" \
      $far [llength $stages] $edge_distance [microns $west_worst] [microns $east_worst]]
  } else {
    report PASS xbus_placement [format "west stage at most %.1f um from the west edge, east stage at most %.1f um from the east edge" \
      [microns $west_worst] [microns $east_worst]]
  }
}

# Find the clusters from west to east
set clusters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rda_cluster" } {
    lappend clusters [list [[$inst getBBox] xMin] $inst]
  }
}
set clusters [lmap item [lsort -integer -index 0 $clusters] { lindex $item 1 }]

# Measure the channels between neighbouring clusters
set channel_limit 30.0
if { "channel_width" in $checks } {
  set faults {}
  set widths {}
  for { set index 1 } { $index < [llength $clusters] } { incr index } {
    set west [[lindex $clusters [expr { $index - 1 }]] getBBox]
    set east [[lindex $clusters $index] getBBox]
    set width [microns [expr { [$east xMin] - [$west xMax] }]]
    lappend widths [format "%.1f" $width]
    if { $width < 0 || $width > $channel_limit } {
      lappend faults [format "channel %d is %.1f um wide" $index $width]
    }
    if { [$east yMin] != [$west yMin] } {
      lappend faults "clusters $index and [expr { $index + 1 }] are not in one row"
    }
  }
  if { [llength $clusters] != 4 } {
    report FAIL channel_width "[llength $clusters] clusters placed, not four"
  } elseif { [llength $faults] > 0 } {
    report FAIL channel_width "[join $faults {, }], the limit is $channel_limit um"
  } else {
    report PASS channel_width "channels of [join $widths {, }] um, at most $channel_limit um"
  }
}

# Collect the extent of a net's routed wire, vias left out
# Returns {x0 y0 x1 y1 layers}, or an empty list for a net without wire.
proc wire_extent { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set extent {}
  set layers {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if { $extent eq {} } {
        set extent $box
      } else {
        lassign $extent x0 y0 x1 y1
        set extent [list [expr { min($x0, [lindex $box 0]) }] [expr { min($y0, [lindex $box 1]) }] \
          [expr { max($x1, [lindex $box 2]) }] [expr { max($y1, [lindex $box 3]) }]]
      }
      set layer [[$shape getTechLayer] getName]
      if { $layer ni $layers } {
        lappend layers $layer
      }
    }
  }
  if { $extent eq {} } {
    return {}
  }
  return [list {*}$extent [lsort $layers]]
}

# Check that every track crosses its channel on a short straight wire
# A wire may reach 5 um into each cluster to its pin and move 5 um north or south.
if { "channel_wires" in $checks } {
  set reach [expr { 5 * $dbu }]
  set nets 0
  set faults {}
  set layers_used {}
  set longest 0
  for { set index 1 } { $index < [llength $clusters] } { incr index } {
    set west [lindex $clusters [expr { $index - 1 }]]
    set east [lindex $clusters $index]
    set gap_x0 [[$west getBBox] xMax]
    set gap_x1 [[$east getBBox] xMin]
    foreach iterm [$west getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { ![string match "trk_out*" $pin] } {
        continue
      }
      incr nets
      set net [$iterm getNet]
      set label "[$west getName]/$pin"
      if { $net eq "NULL" } {
        lappend faults "$label is not connected"
        continue
      }
      set partner "trk_in[string range $pin 7 end]"
      set terms [lsort [lmap term [$net getITerms] { format "%s/%s" [[$term getInst] getName] [[$term getMTerm] getName] }]]
      if { $terms ne [lsort [list $label "[$east getName]/$partner"]] } {
        lappend faults "$label joins [join $terms {, }]"
        continue
      }
      set extent [wire_extent $net]
      if { $extent eq {} } {
        lappend faults "$label has no routed wire"
        continue
      }
      lassign $extent x0 y0 x1 y1 layers
      foreach layer $layers {
        if { $layer ni $layers_used } {
          lappend layers_used $layer
        }
      }
      set longest [expr { max($longest, $x1 - $x0) }]
      if { $x0 < $gap_x0 - $reach || $x1 > $gap_x1 + $reach || $y1 - $y0 > 2 * $reach } {
        lappend faults [format "%s runs from (%.1f %.1f) to (%.1f %.1f) on %s" $label \
          [microns $x0] [microns $y0] [microns $x1] [microns $y1] [join $layers ,]]
      }
    }
  }
  foreach fault [lrange $faults 0 4] {
    puts "  $fault"
  }
  if { $nets == 0 } {
    report FAIL channel_wires "no track pins found on the clusters"
  } elseif { [llength $faults] > 0 } {
    report FAIL channel_wires "[llength $faults] of $nets track nets leave their channel, join other pins or are not routed"
  } else {
    report PASS channel_wires [format "%d track nets, each a straight wire of at most %.1f um across its channel on %s" \
      $nets [microns $longest] [join [lsort $layers_used] {, }]]
  }
}

# Find the ADC
set adc [$block findInst u_adc]
if { $adc eq "NULL" } {
  foreach name {adc_keepout_cells adc_supply_wires adc_signal_wires} {
    if { $name in $checks } {
      report FAIL $name "no instance u_adc"
    }
  }
  set checks {}
} else {
  set adc_box [$adc getBBox]
  set adc_x0 [$adc_box xMin]
  set adc_y0 [$adc_box yMin]
  set adc_x1 [$adc_box xMax]
  set adc_y1 [$adc_box yMax]
}

proc overlaps { x0 y0 x1 y1 box_x0 box_y0 box_x1 box_y1 } {
  return [expr { $x0 < $box_x1 && $x1 > $box_x0 && $y0 < $box_y1 && $y1 > $box_y0 }]
}

# Look for cells in the keep-out
if { "adc_keepout_cells" in $checks } {
  set keepout [expr { 40 * $dbu }]
  set zone [list [expr { $adc_x0 - $keepout }] [expr { $adc_y0 - $keepout }] \
    [expr { $adc_x1 + $keepout }] [expr { $adc_y1 + $keepout }]]
  set inside [dict create]
  set unplaced 0
  foreach inst [$block getInsts] {
    if { $inst eq $adc } {
      continue
    }
    if { ![$inst isPlaced] } {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    if { [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$zone] } {
      dict lappend inside [[$inst getMaster] getName] [$inst getName]
    }
  }
  if { $unplaced > 0 } {
    report FAIL adc_keepout_cells "$unplaced instances are not placed"
  } elseif { [dict size $inside] > 0 } {
    set count 0
    dict for { master names } $inside {
      incr count [llength $names]
      puts "  [llength $names] x $master, such as [lindex $names 0]"
    }
    report FAIL adc_keepout_cells "$count cells within 40 um of the ADC"
  } else {
    report PASS adc_keepout_cells "no cell within 40 um of the ADC"
  }
}

# Collect the ADC's pin shapes, which wires may reach
# A wire that lands on a signal pin may overlap the box by the pin's depth plus a via enclosure,
# on any layer. A supply pin covers only its own layer, because its shapes span the whole macro.
# The shapes are taken from the master, so the macro must stand in R0.
set pin_boxes {}
if { $adc ne "NULL" } {
  if { [$adc getOrient] ne "R0" } {
    foreach name {adc_supply_wires adc_signal_wires} {
      if { $name in $checks } {
        report FAIL $name "u_adc stands in [$adc getOrient], the check reads its pins in R0 only"
      }
    }
    set checks [lsearch -all -inline -not -regexp $checks {^adc_(supply|signal)_wires$}]
  }
  lassign [$adc getLocation] origin_x origin_y
  set reach [expr { int(0.5 * $dbu) }]
  foreach mterm [[$adc getMaster] getMTerms] {
    set supply [expr { [$mterm getSigType] in {POWER GROUND} }]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq "NULL" } {
          continue
        }
        lappend pin_boxes [list $supply [[$box getTechLayer] getName] \
          [expr { $origin_x + [$box xMin] - $reach }] [expr { $origin_y + [$box yMin] - $reach }] \
          [expr { $origin_x + [$box xMax] + $reach }] [expr { $origin_y + [$box yMax] + $reach }]]
      }
    }
  }
}

proc on_adc_pin { layer x0 y0 x1 y1 } {
  global pin_boxes adc_x0 adc_y0 adc_x1 adc_y1
  set x0 [expr { max($x0, $adc_x0) }]
  set y0 [expr { max($y0, $adc_y0) }]
  set x1 [expr { min($x1, $adc_x1) }]
  set y1 [expr { min($y1, $adc_y1) }]
  foreach box $pin_boxes {
    lassign $box supply pin_layer pin_x0 pin_y0 pin_x1 pin_y1
    if { (!$supply || $layer eq $pin_layer) && $x0 >= $pin_x0 && $y0 >= $pin_y0 && $x1 <= $pin_x1 && $y1 <= $pin_y1 } {
      return 1
    }
  }
  return 0
}

set low_layers {met1 met2 met3 met4}

# List the layers and box of a wire or via shape
# A via counts on both of its metal layers with its whole box.
proc shape_layers { shape } {
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if { ![$shape isVia] } {
    return [list [list [[$shape getTechLayer] getName] {*}$box]]
  }
  set via [$shape getTechVia]
  if { $via eq "NULL" && [string match "*dbSBox*" $shape] } {
    set via [$shape getBlockVia]
  } elseif { $via eq "NULL" } {
    set via [$shape getVia]
  }
  return [list [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]]
}

# Look for supply straps over the ADC below met5
if { "adc_supply_wires" in $checks } {
  set found 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layers [shape_layers $sbox]
        foreach item $layers {
          lassign $item layer x0 y0 x1 y1
          if { $layer in $low_layers && [overlaps $x0 $y0 $x1 $y1 $adc_x0 $adc_y0 $adc_x1 $adc_y1]
               && ![on_adc_pin $layer $x0 $y0 $x1 $y1] } {
            incr found
            if { $found <= 5 } {
              puts [format "  %s on %s at (%.2f %.2f) (%.2f %.2f)" [$net getName] $layer \
                [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
            }
          }
        }
      }
    }
  }
  if { $found > 0 } {
    report FAIL adc_supply_wires "$found supply shapes on met1 to met4 over the ADC"
  } else {
    report PASS adc_supply_wires "no supply shape on met1 to met4 over the ADC"
  }
}

# Look for signal wires over the ADC below met5
if { "adc_signal_wires" in $checks } {
  set routed 0
  set found 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        foreach item [shape_layers [$path_shape cget -shape]] {
          lassign $item layer x0 y0 x1 y1
          if { $layer in $low_layers && [overlaps $x0 $y0 $x1 $y1 $adc_x0 $adc_y0 $adc_x1 $adc_y1]
               && ![on_adc_pin $layer $x0 $y0 $x1 $y1] } {
            incr found
            if { $found <= 5 } {
              puts [format "  %s on %s at (%.2f %.2f) (%.2f %.2f)" [$net getName] $layer \
                [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
            }
          }
        }
      }
    }
  }
  if { $routed == 0 } {
    report FAIL adc_signal_wires "the database holds no routed signal net"
  } elseif { $found > 0 } {
    report FAIL adc_signal_wires "$found signal shapes on met1 to met4 over the ADC"
  } else {
    report PASS adc_signal_wires "no signal shape on met1 to met4 over the ADC ($routed routed nets)"
  }
}

# Measure each stage of the control-word pipeline
# The stages are the SRAM read into the word register, the word register into each cluster's
# distribution register, and that register into its cluster's control-word pins. A stage is
# measured from the centre of each launching flop, or from the SRAM's pin, to the centre of the
# capturing flop, or to the cluster's pin, as the Manhattan distance, through any logic between
# them. Each stage has its own limit, because the read has half a cycle, the distribution a whole
# one and the entry only the top's share of the cluster's input budget.
proc centre_of { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Collect the flop outputs and macro outputs that reach an input pin through logic
proc launches_of { iterm } {
  set found {}
  set seen [dict create]
  set queue [list [$iterm getNet]]
  for { set count 0 } { [llength $queue] > 0 && $count < 5000 } { incr count } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      if { [is_flop $inst] || [[$inst getMaster] isBlock] } {
        lappend found $driver
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

if { "cw_stages" in $checks } {
  # Its own names, since the checks share the global scope and channel_wires keeps a scalar longest
  array set stage_limit [list \
    read [expr { [setting CW_READ_UM 1100] * $dbu }] \
    distribution [expr { [setting CW_DISTRIBUTION_UM 3300] * $dbu }] \
    entry [expr { [setting CW_ENTRY_UM 600] * $dbu }]]
  array set stage_longest {}
  array set counted {}
  foreach stage {read distribution entry} {
    set stage_longest($stage) [list -1 ""]
    set counted($stage) 0
  }
  # Gather the capture points of each stage
  set captures {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![is_flop $inst] } {
      continue
    }
    # Names keep the escaped brackets of the netlist
    if { [regexp {^u_seq/cw_s2\\?\[} $name] } {
      lappend captures [list read [$inst findITerm D] {^u_seq/u_cwmem}]
    } elseif { [regexp {^u_seq/cluster_cw\\?\[} $name] } {
      lappend captures [list distribution [$inst findITerm D] {^u_seq/cw_s2\\?\[}]
    }
  }
  foreach inst [$block getInsts] {
    if { ![string match {u_cluster[0-9]} [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [string match {cw_in\[*} $pin] || $pin eq "cw_valid" } {
        lappend captures [list entry $iterm {^u_seq/cluster_cw}]
      }
    }
  }
  foreach capture $captures {
    lassign $capture stage iterm pattern
    if { $iterm eq "NULL" } {
      continue
    }
    lassign [centre_of $iterm] x1 y1
    foreach launch [launches_of $iterm] {
      if { ![regexp $pattern [[$launch getInst] getName]] } {
        continue
      }
      lassign [centre_of $launch] x0 y0
      set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      incr counted($stage)
      if { $length > [lindex $stage_longest($stage) 0] } {
        set stage_longest($stage) [list $length "[[$launch getInst] getName] to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set over {}
  foreach stage {read distribution entry} {
    lassign $stage_longest($stage) length pair
    if { $counted($stage) == 0 } {
      lappend over "no $stage stage found"
      continue
    }
    puts [format "  %-12s %4d paths, longest %7.1f um of %7.1f um, %s" $stage $counted($stage) [microns $length] \
      [microns $stage_limit($stage)] $pair]
    if { $length > $stage_limit($stage) } {
      lappend over [format "%s stage %.1f um over %.0f um (%s)" $stage [microns $length] [microns $stage_limit($stage)] $pair]
    }
  }
  if { [llength $over] > 0 } {
    report FAIL cw_stages "over the limit or missing: [join $over {; }]"
  } else {
    report PASS cw_stages [format "every control-word stage within its limit (read %.1f of %.0f, distribution %.1f of %.0f, entry %.1f of %.0f um)" \
      [microns [lindex $stage_longest(read) 0]] [microns $stage_limit(read)] \
      [microns [lindex $stage_longest(distribution) 0]] [microns $stage_limit(distribution)] \
      [microns [lindex $stage_longest(entry) 0]] [microns $stage_limit(entry)]]
  }
}

if { $failures > 0 } {
  puts "layout_checks: FAIL, $failures failures"
  exit 1
}
puts "layout_checks: PASS"
exit 0

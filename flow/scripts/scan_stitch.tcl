# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a port through its input buffer, if the flow put one there
proc port_load_net { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return "NULL"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [[$inst getMaster] getName] in {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__clkbuf_4}
         || [string match "input*" [$inst getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Put a buffer between two nets, near a point of the core
proc add_scan_buffer { name master_name input_net output_net x y } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set x [expr { max([$core xMin], min($x, [$core xMax] - 10000)) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - 5000)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc centre_of { insts } {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
}

proc is_sync_first_stage { name } {
  foreach pattern [env_var_or_empty SCAN_SYNC_FIRST] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Find the root driver of a net through buffers
proc root_driver { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Find the chains that the RTL left open
# A chain is open when its scan_out port is tied off, through buffers or not, or undriven.
set open_chains {}
set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    lappend chains $chain
  }
}
foreach chain [lsort -integer $chains] {
  set root [root_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if { $root eq "" || [[$root getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
    lappend open_chains $chain
  }
}
if { [llength $open_chains] == 0 } {
  utl::error FLW 921 "No open scan chain ports."
}

# Assign a clock to each open chain
# SCAN_CHAIN_CLOCKS lists a clock for each open chain, lowest chain first. Without it, every open
# chain takes the design's one clock.
set clock_names [env_var_or_empty SCAN_CHAIN_CLOCKS]
if { [llength $clock_names] == 0 } {
  set design_clocks [lsort -unique [lmap clock [all_clocks] { get_name $clock }]]
  if { [llength $design_clocks] != 1 } {
    utl::error FLW 922 "Set SCAN_CHAIN_CLOCKS for the clocks [join $design_clocks]."
  }
  set clock_names [lrepeat [llength $open_chains] [lindex $design_clocks 0]]
}
if { [llength $clock_names] != [llength $open_chains] } {
  utl::error FLW 923 "Open chains are [join $open_chains {, }], SCAN_CHAIN_CLOCKS names [llength $clock_names] clocks."
}

# Sort the scan flops into clock domains
set domain_flops [dict create]
set placed_flops 0
foreach clock_name [lsort -unique $clock_names] {
  set flops {}
  foreach cell [all_registers -edge_triggered -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match "sky130_fd_sc_hd__s*df*" [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  dict set domain_flops $clock_name $flops
  incr placed_flops [llength $flops]
}
set all_scan_flops 0
foreach inst [$block getInsts] {
  if { [string match "sky130_fd_sc_hd__s*df*" [[$inst getMaster] getName]] } {
    incr all_scan_flops
  }
}
if { $placed_flops != $all_scan_flops } {
  utl::error FLW 924 "[expr { $all_scan_flops - $placed_flops }] scan flops are outside the chains' clock domains."
}

# Find the scan enable
set enable_net [port_load_net [$block findBTerm scan_en]]
if { $enable_net eq "NULL" } {
  utl::error FLW 925 "Port scan_en has no net."
}

# Order each domain's flops by location
# The domain is cut into vertical stripes of equal flop count, one a chain, and each stripe is walked
# as a serpentine of 20 um bands, so that no scan wire crosses the block.
set band [expr { 20 * $dbu }]
set chain_flops [dict create]
foreach clock_name [dict keys $domain_flops] {
  set chains {}
  foreach chain $open_chains clock $clock_names {
    if { $clock eq $clock_name } {
      lappend chains $chain
    }
  }
  set keyed {}
  foreach inst [dict get $domain_flops $clock_name] {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set per_chain [expr { int(ceil([llength $keyed] / double([llength $chains]))) }]
  set start 0
  foreach chain $chains {
    set stripe [lrange $keyed $start [expr { $start + $per_chain - 1 }]]
    incr start $per_chain
    set rows [dict create]
    foreach item $stripe {
      dict lappend rows [expr { [lindex $item 1] / $band }] $item
    }
    set ordered {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -integer -index 0 [dict get $rows $row]]
      if { !$forward } {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend ordered [lindex $item 2]
      }
      set forward [expr { !$forward }]
    }

    # Keep a synchronizer's first stage away from the chain end
    if { [is_sync_first_stage [[lindex $ordered end] getName]] } {
      for { set index [expr { [llength $ordered] - 2 }] } { $index >= 0 } { incr index -1 } {
        if { ![is_sync_first_stage [[lindex $ordered $index] getName]] } {
          set swapped [lindex $ordered $index]
          lset ordered $index [lindex $ordered end]
          lset ordered end $swapped
          break
        }
      }
    }
    dict set chain_flops $chain $ordered
  }
}

# Build the scan enable tree
# Leaf buffers serve 80 um squares of flops, and four trunk buffers serve the quadrants of the block.
# The placement repair alone strung the enable of 3,000 flops into a chain of seven buffers.
set square [expr { 80 * $dbu }]
set core [$block getCoreArea]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set squares [dict create]
foreach clock_name [dict keys $domain_flops] {
  foreach inst [dict get $domain_flops $clock_name] {
    if { [[$inst findITerm SCE] getNet] ne "NULL" } {
      utl::error FLW 926 "[$inst getName] is stitched already."
    }
    lassign [$inst getLocation] x y
    dict lappend squares "[expr { $x / $square }] [expr { $y / $square }]" $inst
  }
}
set quadrants [dict create]
dict for { key flops } $squares {
  lassign [centre_of $flops] x y
  dict lappend quadrants "[expr { $x > $middle_x }][expr { $y > $middle_y }]" [list $key $flops]
}
set leaf_count 0
dict for { quadrant members } $quadrants {
  set centres {}
  foreach member $members {
    lappend centres {*}[lindex $member 1]
  }
  lassign [centre_of $centres] x y
  set trunk_net [odb::dbNet_create $block "scan_enable_trunk_$quadrant"]
  add_scan_buffer "scan_enable_trunk_buffer_$quadrant" sky130_fd_sc_hd__buf_16 $enable_net $trunk_net $x $y
  foreach member $members {
    set flops [lindex $member 1]
    lassign [centre_of $flops] x y
    set leaf_net [odb::dbNet_create $block "scan_enable_leaf_$leaf_count"]
    add_scan_buffer "scan_enable_leaf_buffer_$leaf_count" sky130_fd_sc_hd__buf_4 $trunk_net $leaf_net $x $y
    foreach inst $flops {
      [$inst findITerm SCE] connect $leaf_net
    }
    incr leaf_count
  }
}
puts "Scan enable tree: [dict size $quadrants] trunk and $leaf_count leaf buffers"

# Stitch each chain from its scan_in port to its scan_out port
foreach chain $open_chains {
  set flops [dict get $chain_flops $chain]
  if { [llength $flops] == 0 } {
    utl::error FLW 927 "Chain $chain has no flops."
  }

  # Drive the first flop from scan_in through a buffer
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set first [lindex $flops 0]
  set head_net [odb::dbNet_create $block "scan_head_$chain"]
  lassign [$first getLocation] x y
  add_scan_buffer "scan_in_buffer_$chain" sky130_fd_sc_hd__buf_2 $in_net $head_net $x $y
  [$first findITerm SCD] connect $head_net

  # Link each flop to the next
  set previous $first
  foreach inst [lrange $flops 1 end] {
    [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
    set previous $inst
  }

  # Drive scan_out through a buffer, and drop the tie cell and buffers that held it
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  if { $tie_net ne "NULL" } {
    $out_term disconnect
  }
  while { $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set driver ""
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "" } {
      break
    }
    set next_net "NULL"
    if { [[$driver getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } {
      set next_net [[$driver findITerm A] getNet]
    } elseif { [[$driver findITerm HI] getNet] ne "NULL" } {
      [$driver findITerm LO] disconnect
      odb::dbNet_destroy $tie_net
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $next_net
  }
  set last_net [[$previous findITerm Q] getNet]
  if { $last_net eq "NULL" } {
    set last_net [odb::dbNet_create $block "scan_tail_q_$chain"]
    [$previous findITerm Q] connect $last_net
  }
  set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
  $out_term connect $tail_net
  lassign [$previous getLocation] x y
  add_scan_buffer "scan_out_buffer_$chain" sky130_fd_sc_hd__buf_2 $last_net $tail_net $x $y

  set length 0
  set previous_location [$first getLocation]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set length [expr { $length + abs($x - [lindex $previous_location 0]) + abs($y - [lindex $previous_location 1]) }]
    set previous_location [list $x $y]
  }
  puts [format "Scan chain %d: %d flops on %s, %.0f um of scan wire" \
    $chain [llength $flops] [lindex $clock_names [lsearch $open_chains $chain]] [expr { $length / double($dbu) }]]
}

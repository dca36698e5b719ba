# Top clock balance after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set sram_buffers 0
set ::clock_delay_cells 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Walk a clock net down to its registers
# Returns the nets met on the way (ungated only) and the register clock pins, gated ones included.
proc clock_fanout { net_name } {
  set block [ord::get_db_block]
  set nets {}
  set registers {}
  set queue [list [list [$block findNet $net_name] 0]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if { !$gated } {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match *dlclkp* $master] } {
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } elseif { [regexp {clkbuf|clkinv|__buf_|__inv_|clkdlybuf} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [list [$output getNet] $gated]
          }
        }
      } elseif { ![[$inst getMaster] isBlock] } {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $nets $registers]
}

# Latest arrival of the rising clock edge at a pin, in ns, over both corners
proc clock_arrival { pin_name } {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { $latest eq "" || [$path arrival] > $latest } {
      set latest [$path arrival]
    }
  }
  $paths finish
  if { $latest eq "" } {
    utl::error FLW 972 "No rising clock reaches $pin_name."
  }
  return [expr { $latest * 1e9 }]
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [clock_arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Hang each SRAM clock pin on the nearest leaf of the register tree
# The tree builder would otherwise give the SRAMs a macro tree of their own, which clocked them
# late and cost hold buffers on their inputs. A pin far from every leaf gets a buffer of its own
# beside it, fed in parallel with the nearest leaf buffer, so that the long wire delays neither the
# leaf's registers nor the SRAM by a level.
lassign [clock_fanout core_clk_north_out] north_nets north_registers
lassign [clock_fanout core_clk_south_out] south_nets south_registers
set leaves {}
foreach net [concat $north_nets $south_nets] {
  if { [$net getName] in {core_clk_north_out core_clk_south_out} } {
    continue
  }
  set drives_register 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isSequential] && ![string match *dlclkp* [$master getName]] } {
      set drives_register 1
    }
  }
  foreach iterm [$net getITerms] {
    if { $drives_register && [$iterm isOutputSignal] } {
      lappend leaves [list $net {*}[[$iterm getInst] getLocation] [[[$iterm getInst] findITerm A] getNet]]
    }
  }
}
set near_enough [expr { 120 * $dbu }]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] - x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y parent
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance $parent]
    }
  }
  lassign $best net distance parent
  if { $distance > $near_enough } {
    set net $parent
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] core_clk_sram_[incr sram_buffers]]
    set buffer_net [odb::dbNet_create $block core_clk_sram_${sram_buffers}_out]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $buffer_net
  }
  $iterm connect $net
  puts [format "  %-40s on %-44s leaf %5.0f um away" $inst_name/$pin_name [$net getName] [expr { $distance / double($dbu) }]]
}
global_connect
estimate_parasitics -placement

# Find the arrival that the top registers must match
# The cluster registers see the pin arrival plus the cluster's own insertion from its Liberty view.
set insertion ""
foreach library $::env(SLOW_LIB_FILES) {
  if { [string match *rda_cluster* [file tail $library]] } {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set start [string first "max_clock_tree_path" $text [string first {pin("core_clk")} $text]]
    regexp -start $start {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion
  }
}
if { $insertion eq "" } {
  utl::error FLW 971 "No clock insertion found for the cluster's core_clk pin."
}
set cluster_pins {}
foreach index { 0 1 2 3 } {
  lappend cluster_pins u_cluster$index/core_clk
}
set pin_arrivals {}
foreach pin $cluster_pins {
  lappend pin_arrivals [format %.3f [clock_arrival $pin]]
}
set target [expr { [mean_arrival $cluster_pins] + $insertion }]
puts "Cluster clock pins at $pin_arrivals ns, cluster registers at [format %.3f $target] ns (insertion $insertion)"

# Delay the early side until the top registers meet the cluster registers
# Each branch gets delay cells at its root, coarse ones first and then single buffers, until it
# lies within half a buffer of the target.
proc delay_branch { root cell registers target least_gap limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  while { $added < $limit && $target - [mean_arrival $registers] > $least_gap } {
    set net [[[$block findInst $root] findITerm X] getNet]
    lassign [[$block findInst $root] getLocation] x y
    set name ${root}_delay[incr ::clock_delay_cells]
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 3 }]] -buffer_name $name -net_name ${name}_out
    estimate_parasitics -placement
    incr added
  }
  return $added
}

foreach { side root registers } [list north core_clk_north $north_registers south core_clk_south $south_registers] {
  set coarse [delay_branch $root $delay_cell $registers $target 0.6 12]
  set fine [delay_branch $root sky130_fd_sc_hd__clkbuf_2 $registers $target 0.12 6]
  puts [format "%s registers: %d, mean arrival %.3f ns after %d delay cells and %d buffers" $side \
    [llength $registers] [mean_arrival $registers] $coarse $fine]
}

# Even out the gated branches
# The tree builder balances each gated net on its own, so a gate whose registers land early gets
# delay cells on its clock input, and one whose registers land late takes its clock a level higher.
foreach gate [$block getInsts] {
  if { ![string match *dlclkp* [[$gate getMaster] getName]] } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set clock_pin [$gate findITerm CLK]
  if { $gated_net eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match *fab* [[$clock_pin getNet] getName]] } {
    continue
  }
  lassign [clock_fanout [$gated_net getName]] - gated_registers
  if { [llength $gated_registers] == 0 } {
    continue
  }
  set gap [expr { $target - [mean_arrival $gated_registers] }]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $gap < -0.3 && $driver ne "" && [string match *clkbuf* [[$driver getMaster] getName]] } {
    set upper [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
  }
  set added 0
  while { $added < 6 && $target - [mean_arrival $gated_registers] > 0.3 } {
    set cell [expr { $target - [mean_arrival $gated_registers] > 0.8 ? $delay_cell : "sky130_fd_sc_hd__clkbuf_2" }]
    lassign [$gate getLocation] x y
    set name core_clk_gate_delay[incr ::clock_delay_cells]
    insert_buffer -buffer_cell $cell -load_pins [list [$gate getName]/CLK] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 3 }]] -buffer_name $name -net_name ${name}_out
    estimate_parasitics -placement
    incr added
  }
  puts [format "  gate %-44s %4d registers, %+.3f ns off before, %+.3f after" [$gate getName] [llength $gated_registers] \
    [expr { -$gap }] [expr { [mean_arrival $gated_registers] - $target }]]
}

# Clock the ADC early by its own insertion
# Its pin must lead the south registers by the 1.2 ns that its view gives as clock tree path.
set adc_pin [[$block findInst u_adc] findITerm clk]
set adc_target [expr { [mean_arrival $south_registers] - 1.2 }]
set adc_added 0
puts [format "ADC clock pin at %.3f ns before balance" [clock_arrival u_adc/clk]]
while { $adc_added < 8 && $adc_target - [clock_arrival u_adc/clk] > 0.3 } {
  set cell [expr { $adc_target - [clock_arrival u_adc/clk] > 0.8 ? $delay_cell : "sky130_fd_sc_hd__clkbuf_8" }]
  lassign [$adc_pin getAvgXY] - x y
  insert_buffer -buffer_cell $cell -load_pins [list u_adc/clk] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 45 }]] \
    -buffer_name core_clk_adc_delay$adc_added -net_name core_clk_adc_delay${adc_added}_out
  estimate_parasitics -placement
  incr adc_added
}
puts [format "ADC clock pin at %.3f ns for %.3f ns after %d cells" [clock_arrival u_adc/clk] $adc_target $adc_added]

# Report the groups at this corner
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  puts [format "  %-40s %.3f ns" $inst_name/$pin_name [clock_arrival $inst_name/$pin_name]]
}

source [file join [file dirname [info script]] cts_repair.tcl]

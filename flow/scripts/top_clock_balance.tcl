# Top clock balance after the tree

source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set sram_buffers 0
set ::clock_delay_cells 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
set target [cluster_register_arrival]

# Delay the early side until the top registers meet the cluster registers
# Each branch gets delay cells in front of its root buffer, coarse ones first and then single
# buffers, until it lies within half a buffer of the target. A cell that leaves the branch more
# than 0.12 ns late is taken out again. After the root, where it drove the whole branch, one
# coarse cell delayed the south branch by about 1.9 ns and left it 1.3 ns late (tc-3).
proc delay_branch { root cell registers target least_gap limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  while { $added < $limit && [set gap [expr { $target - [mean_arrival $registers] }]] > $least_gap } {
    lassign [[$block findInst $root] getLocation] x y
    set name ${root}_delay[incr ::clock_delay_cells]
    set inserted [insert_buffer -buffer_cell $cell -load_pins [list [get_pins $root/A]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 3 }]] -buffer_name $name -net_name ${name}_out]
    estimate_parasitics -placement
    if { [mean_arrival $registers] - $target > 0.12 } {
      undo_buffer [sta::sta_to_db_inst $inserted]
      estimate_parasitics -placement
      break
    }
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
even_out_gates $target $delay_cell *fab* 0.3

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

# Keep every buffer through the timing repair
# Buffer removal took out about half of the port buffers beside their pins in tq-19, and the wire
# it left to xbus_out[10] was driven from far away with 3.3 ns of slew at ss.
set ::env(SKIP_BUFFER_REMOVAL) 1
source [file join [file dirname [info script]] cts_repair.tcl]
source [file join [file dirname [info script]] top_reset_removal.tcl]

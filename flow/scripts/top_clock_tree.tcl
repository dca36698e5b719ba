# Top core clock trunk

source [file join [file dirname [info script]] tie_padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_cell sky130_fd_sc_hd__clkbuf_16

proc um { value } {
  return [expr { int(round($value * [[ord::get_db_block] getDbUnitsPerMicron])) }]
}

proc macro_box { master_pattern name_pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 961 "No macro matches $master_pattern $name_pattern."
}

# Place one clock buffer that drives a new net
proc clock_buffer { name cell input_net x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Sort the core clock sinks
# Cluster pins take taps of the trunk and SRAM clock pins leave the net until the register tree
# exists. The ADC stays with the south registers, where its Liberty insertion clocks it early.
set clock_net [[$block findBTerm core_clk] getNet]
set cluster_pins {}
set ::sram_clock_pins {}
set north_sinks {}
set south_sinks {}
set row [macro_box rda_cluster *u_cluster0]
set row_middle [expr { ([$row yMin] + [$row yMax]) / 2 }]
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { $master eq "rda_cluster" } {
    lappend cluster_pins [list [lindex [$inst getLocation] 0] $iterm]
  } elseif { [string match sky130_sram_* $master] } {
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } elseif { [lindex [$inst getLocation] 1] > $row_middle } {
    lappend north_sinks $iterm
  } else {
    lappend south_sinks $iterm
  }
}
set cluster_pins [lsort -integer -index 0 $cluster_pins]
if { [llength $cluster_pins] != 4 } {
  utl::error FLW 962 "Found [llength $cluster_pins] cluster clock pins, not 4."
}
puts "core_clk sinks: 4 cluster pins, [llength $::sram_clock_pins] SRAM pins set aside,\
  [llength $north_sinks] north and [llength $south_sinks] south"

# Run the trunk down the gap between u_ram1 and u_ram2
set west_sram [macro_box sky130_sram_2kbyte_1rw1r_32x512_8 *u_ramunit1/*]
set east_sram [macro_box sky130_sram_2kbyte_1rw1r_32x512_8 *u_ramunit2/*]
set trunk_x [expr { ([$west_sram xMax] + [$east_sram xMin]) / 2 }]
set spine_y [expr { ([$row yMax] + [$west_sram yMin]) / 2 }]
set root_net [clock_buffer core_clk_root $trunk_cell $clock_net $trunk_x [expr { [$core yMax] - [um 30] }]]
set trunk_net [clock_buffer core_clk_trunk $trunk_cell $root_net $trunk_x [expr { ([$west_sram yMin] + [$west_sram yMax]) / 2 }]]
set spine_net [clock_buffer core_clk_spine $trunk_cell $trunk_net $trunk_x $spine_y]

# Branch the spine to one tap above each cluster clock pin
# Both halves are mirror images, and each ends in a pair of taps at equal distance, so the four
# pins see the same wire and the same buffers.
set tap_y [expr { [$row yMax] + [um 6] }]
set tap_nets {}
foreach { side first } { west 0 east 2 } {
  set pin_x {}
  foreach entry [lrange $cluster_pins $first [expr { $first + 1 }]] {
    lassign $entry - iterm
    lappend pin_x [lindex [$iterm getAvgXY] 1]
  }
  set pair_x [expr { ([lindex $pin_x 0] + [lindex $pin_x 1]) / 2 }]
  set half_net [clock_buffer core_clk_spine_$side $trunk_cell $spine_net [expr { ($trunk_x + $pair_x) / 2 }] $spine_y]
  set pair_net [clock_buffer core_clk_pair_$side $trunk_cell $half_net $pair_x $spine_y]
  foreach entry [lrange $cluster_pins $first [expr { $first + 1 }]] x $pin_x {
    lassign $entry - iterm
    set cluster [[$iterm getInst] getName]
    set tap_net [clock_buffer core_clk_tap_$cluster $trunk_cell $pair_net $x $tap_y]
    $iterm disconnect
    $iterm connect $tap_net
    lappend tap_nets [$tap_net getName]
  }
}

# Feed the north registers from the spine and the south registers through the centre channel
# The channel between u_cluster1 and u_cluster2 holds no cells, so the south branch crosses the
# cluster row on one unbuffered wire.
set north_net [clock_buffer core_clk_north $trunk_cell $spine_net $trunk_x [expr { $spine_y - [um 20] }]]
set channel_net [clock_buffer core_clk_channel $trunk_cell $spine_net $trunk_x [expr { [$row yMax] + [um 6] }]]
set low_word [macro_box sky130_sram_1kbyte_1rw1r_32x256_8 *u_cwmem0*]
set south_net [clock_buffer core_clk_south $trunk_cell $channel_net $trunk_x [expr { [$low_word yMax] + [um 4] }]]
foreach iterm $north_sinks {
  $iterm disconnect
  $iterm connect $north_net
}
foreach iterm $south_sinks {
  $iterm disconnect
  $iterm connect $south_net
}
global_connect

# Let the tree builder work below the trunk only
# With a list of nets it leaves the trunk and taps as placed, and every gated clock needs its own
# entry, or its registers get no tree.
set tree_nets [list [$north_net getName] [$south_net getName] [[[$block findBTerm fab_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if { [string match *dlclkp* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated ne "NULL" } {
      lappend tree_nets [$gated getName]
    }
  }
}
# Leaves take at most 20 sinks within 50 um, as in the cluster. The control-word registers stand
# in rows under the cluster pins, and one leaf took 9 of them over 881 um, so 16 clock pins passed
# 150 ps of slew at tt (tq-21, up to 266 ps).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -clk_nets [join $tree_nets " "]]
puts "Core clock trunk placed, taps on [join $tap_nets {, }], tree below [llength $tree_nets] nets"

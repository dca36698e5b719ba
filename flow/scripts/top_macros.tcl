# Top macro placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

proc um { value } {
  return [expr { int(round($value * [[ord::get_db_block] getDbUnitsPerMicron])) }]
}

# Find the one macro whose master and instance name match
proc find_macro { master_pattern name_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 931 "[llength $found] macros match $master_pattern $name_pattern."
  }
  return [lindex $found 0]
}

# Fix a macro in R0 with its origin on the site and row grid
proc place_on_grid { inst x y } {
  global core site_width row_height
  set x [expr { [$core xMin] + int(round(double($x - [$core xMin]) / $site_width)) * $site_width }]
  set y [expr { [$core yMin] + int(round(double($y - [$core yMin]) / $row_height)) * $row_height }]
  $inst setOrient R0
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-36s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / double([[ord::get_db_block] getDbUnitsPerMicron]) }] [expr { $y / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

# Remove the rows under a box, keeping the parts of each row on either side
# Tap insertion follows the rows, so rows left under a hard blockage would get taps that no
# legal placement allows.
proc cut_rows_under { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x0 - $row_x0) / $site_width }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr { $row_x0 + int(ceil(double($x1 - $row_x0) / $site_width)) * $site_width }]
    set east_sites [expr { ($row_x1 - $east_start) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Derive the band edges from the core
set cluster_y [expr { [$core yMin] + [um $::env(TOP_SOUTH_BAND)] + [um $::env(TOP_SOUTH_CHANNEL)] }]
set cluster_master [[find_macro rda_cluster *u_cluster0] getMaster]
set cluster_width [$cluster_master getWidth]
set cluster_height [$cluster_master getHeight]
set sram_y [expr { $cluster_y + $cluster_height + [um $::env(TOP_RAM_UNIT_BAND)] }]

# Place the clusters west to east
# The cluster's width is no whole number of sites, and rounding to the site grid widened two
# channels to 30.15 um. Each cluster after the first therefore takes the last site that keeps its
# channel within TOP_CLUSTER_CHANNEL.
set cluster_x {}
set x [expr { [$core xMin] + [um $::env(TOP_ARRAY_STRIP)] }]
for { set index 0 } { $index < 4 } { incr index } {
  if { $index > 0 } {
    set channel_end [expr { [lindex $cluster_x end] + $cluster_width + [um $::env(TOP_CLUSTER_CHANNEL)] }]
    set x [expr { [$core xMin] + ($channel_end - [$core xMin]) / $site_width * $site_width }]
  }
  place_on_grid [find_macro rda_cluster "*u_cluster$index"] $x $cluster_y
  lappend cluster_x [[[find_macro rda_cluster "*u_cluster$index"] getBBox] xMin]
}

# Place each RAM-unit SRAM centred over its cluster, port 0 facing it
for { set index 0 } { $index < 4 } { incr index } {
  set sram [find_macro sky130_sram_2kbyte_1rw1r_32x512_8 "*u_ramunit$index/*"]
  set x [expr { [lindex $cluster_x $index] + ($cluster_width - [[$sram getMaster] getWidth]) / 2 }]
  place_on_grid $sram $x $sram_y
}

# Place the control SRAMs at the centre of the south band, either side of the sequencer
# They stand 40 um above the core edge, so that the port 0 pins on their south edges can be
# reached. The gap between them holds the sequencer under the centre channel. With a narrow
# gap the sequencer was split around both SRAMs, and its own nets overflowed the SRAMs' met5.
# At 200 um, global routing overflowed on met2 in the gap, whose cells stood at up to 88% (tq-3).
# At 300 um the register bank joined the sequencer there, its densest 50 um square held 119% of
# the free area, and global routing left 11,612 overflow around the gap (tq-6), so the gap takes
# both groups at 700 um.
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set control_gap [um 700]
set control_y [expr { [$core yMin] + [um 40] }]
set low_word [find_macro sky130_sram_1kbyte_1rw1r_32x256_8 "*u_cwmem0*"]
set high_word [find_macro sky130_sram_1kbyte_1rw1r_32x256_8 "*u_cwmem1*"]
place_on_grid $low_word [expr { $centre_x - $control_gap / 2 - [[$low_word getMaster] getWidth] }] $control_y
place_on_grid $high_word [expr { $centre_x + $control_gap / 2 }] $control_y

# Place the ADC against the south edge
set adc [find_macro dual_adc12 u_adc]
place_on_grid $adc [expr { [$die xMin] + [um $::env(TOP_ADC_X)] }] [$core yMin]
set adc_box [$adc getBBox]

# Keep cells 40 um away from the ADC
set keepout [um $::env(TOP_ADC_KEEPOUT)]
set keepout_box [list [expr { max([$core xMin], [$adc_box xMin] - $keepout) }] [$core yMin] \
  [expr { min([$core xMax], [$adc_box xMax] + $keepout) }] [expr { [$adc_box yMax] + $keepout }]]
odb::dbBlockage_create $block {*}$keepout_box
cut_rows_under {*}$keepout_box

# Block routing below met5 over the ADC
# met2 stays open in 2 um strips along the north and south edges, where the ADC's pins are.
foreach layer_name { met1 met3 met4 } {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$adc_box xMin] [$adc_box yMin] [$adc_box xMax] [$adc_box yMax]
}
odb::dbObstruction_create $block [$tech findLayer met2] \
  [$adc_box xMin] [expr { [$adc_box yMin] + [um 2] }] [$adc_box xMax] [expr { [$adc_box yMax] - [um 2] }]

# Place the analog inputs straight below the ADC's own pins
foreach port { adc_ain0 adc_ain1 } pin { ain0 ain1 } {
  set box [[[$adc findITerm $pin] getMTerm] getBBox]
  set x [expr { [$adc_box xMin] + ([$box xMin] + [$box xMax]) / 2 }]
  place_pin -pin_name $port -layer met2 -force_to_die_boundary \
    -location [list [expr { $x / double($dbu) }] [expr { [$die yMin] / double($dbu) }]]
}

# Keep the channels between clusters free of cells
for { set index 1 } { $index < 4 } { incr index } {
  set west [[find_macro rda_cluster "*u_cluster[expr { $index - 1 }]"] getBBox]
  set east [[find_macro rda_cluster "*u_cluster$index"] getBBox]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
  cut_rows_under [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

# Thin out cells in the gaps between SRAMs
# Port 1 read data and addresses run through these gaps, and cells packed at their mouths
# made global routing overflow there.
for { set index 1 } { $index < 4 } { incr index } {
  set west [[find_macro sky130_sram_2kbyte_1rw1r_32x512_8 "*u_ramunit[expr { $index - 1 }]/*"] getBBox]
  set east [[find_macro sky130_sram_2kbyte_1rw1r_32x512_8 "*u_ramunit$index/*"] getBBox]
  set gap [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $gap setSoft
}

# Thin out cells in the channel above the control SRAMs
# The south pins of u_cluster1 and u_cluster2 face this channel, and every net along it competes
# with them, so only their distribution registers are placed there.
set low_box [$low_word getBBox]
set high_box [$high_word getBBox]
set corridor [odb::dbBlockage_create $block [$low_box xMin] [expr { max([$low_box yMax], [$high_box yMax]) }] \
  [$high_box xMax] $cluster_y]
$corridor setSoft
puts "Top macros placed"

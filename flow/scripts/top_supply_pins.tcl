# Supply pins and analog straps

set block [ord::get_db_block]
set die [$block getDieArea]
set adc [$block findInst u_adc]
set vdda [$block findNet VDDA]
if { $adc eq "NULL" || $vdda eq "NULL" } {
  utl::error FLW 941 "The ADC or its VDDA net is missing."
}
lassign [$adc getLocation] adc_x adc_y

# Make VDDA a supply net with its own port
$vdda setSpecial
$vdda setSigType POWER
set bterm [$block findBTerm VDDA]
if { $bterm eq "NULL" } {
  set bterm [odb::dbBTerm_create $vdda VDDA]
}
$bterm setIoType INOUT
$bterm setSigType POWER
set wire [odb::dbSWire_create $vdda ROUTED]

# Run a met5 strap from the south edge into each VDDA column of the ADC
# Each column is as wide as the ADC's own pin, and the port is the part of the strap below the core.
set columns 0
foreach mpin [[[$adc getMaster] findMTerm VDDA] getMPins] {
  foreach box [$mpin getGeometry] {
    if { [$box yMin] != 0 || [[$box getTechLayer] getName] ne "met5" } {
      continue
    }
    set layer [$box getTechLayer]
    set x0 [expr { $adc_x + [$box xMin] }]
    set x1 [expr { $adc_x + [$box xMax] }]
    odb::dbSBox_create $wire $layer $x0 [$die yMin] $x1 [expr { $adc_y + [$box yMax] }] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 [$die yMin] $x1 $adc_y
    $pin setPlacementStatus FIRM
    incr columns
  }
}
if { $columns == 0 } {
  utl::error FLW 942 "The ADC has no VDDA pin on met5 at its south edge."
}
puts "VDDA: $columns met5 straps from the south edge to the ADC"

# Join the ADC's met5 VSS bars to the core grid
# The bars run across the ADC, and pdngen cuts the core's VSS straps beside them short of the ADC
# (run tq-5's floorplan: three bars unconnected, PSM-0038 and PSM-0069 in the supply check). Each bar
# gets a met5 patch at both ends to the nearest cut VSS strap, where no other supply's met5 lies
# between them.
set dbu [$block getDbUnitsPerMicron]
set vss [$block findNet VSS]
set adc_box [$adc getBBox]
set reach [expr { 60 * $dbu }]
set space [expr { round(1.6 * $dbu) }]
proc supply_met5_boxes { block names } {
  set boxes {}
  foreach name $names {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "met5" } {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}
set vss_straps [supply_met5_boxes $block VSS]
set other_boxes [supply_met5_boxes $block {VDD VDDA}]
foreach mpin [[[$adc getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if { [[$box getTechLayer] getName] ne "met5" } {
      continue
    }
    set layer [$box getTechLayer]
    set bar_y0 [expr { $adc_y + [$box yMin] }]
    set bar_y1 [expr { $adc_y + [$box yMax] }]
    foreach side { west east } {
      set best {}
      foreach strap $vss_straps {
        lassign $strap x0 y0 x1 y1
        if { $side eq "west" } {
          set gap [expr { [$adc_box xMin] - $x1 }]
        } else {
          set gap [expr { $x0 - [$adc_box xMax] }]
        }
        if { $gap <= 0 || $gap > $reach } {
          continue
        }
        set distance [expr { max($y0 - $bar_y1, $bar_y0 - $y1, 0) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $strap]
        }
      }
      if { $best eq "" } {
        utl::error FLW 944 "No VSS strap ends $side of the ADC within [expr { $reach / $dbu }] um."
      }
      lassign [lindex $best 1] x0 y0 x1 y1
      set patch_y0 [expr { min($y0, $bar_y0) }]
      set patch_y1 [expr { max($y1, $bar_y1) }]
      if { $side eq "west" } {
        set patch_x0 [expr { $x1 - 2 * $space }]
        set patch_x1 [expr { [$adc_box xMin] + 2 * $space }]
      } else {
        set patch_x0 [expr { [$adc_box xMax] - 2 * $space }]
        set patch_x1 [expr { $x0 + 2 * $space }]
      }
      foreach other $other_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if { $ox1 + $space > $patch_x0 && $ox0 - $space < $patch_x1 && $oy1 + $space > $patch_y0 && $oy0 - $space < $patch_y1 } {
          utl::error FLW 945 "A met5 patch from the ADC's VSS bar at y [expr { $bar_y0 / double($dbu) }] um would touch another supply's strap."
        }
      }
      odb::dbSBox_create [odb::dbSWire_create $vss ROUTED] $layer $patch_x0 $patch_y0 $patch_x1 $patch_y1 STRIPE
      puts [format "VSS: ADC bar at y %.2f um joined on the %s to the strap at y %.2f um" \
        [expr { $bar_y0 / double($dbu) }] $side [expr { $y0 / double($dbu) }]]
    }
  }
}

# Give VDD and VSS their pins at both ends of every met5 strap
# The grid is fed there, on the east and west edges, and not over the whole of each strap.
set pin_length [expr { 2 * [$block getDbUnitsPerMicron] }]
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pins 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "met5" } {
        continue
      }
      foreach edge { west east } {
        if { $edge eq "west" && [$box xMin] <= [$die xMin] } {
          set x0 [$die xMin]
          set x1 [expr { [$die xMin] + $pin_length }]
        } elseif { $edge eq "east" && [$box xMax] >= [$die xMax] } {
          set x0 [expr { [$die xMax] - $pin_length }]
          set x1 [$die xMax]
        } else {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] $x0 [$box yMin] $x1 [$box yMax]
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if { $pins == 0 } {
    utl::error FLW 943 "No met5 strap of $net_name reaches the east or west edge."
  }
  puts "$net_name: $pins pins on the east and west edges"
}


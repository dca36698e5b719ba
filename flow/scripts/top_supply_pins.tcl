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


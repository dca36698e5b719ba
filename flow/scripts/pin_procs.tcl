# Pin placement procedures

# Track positions of a layer, in database units, between two bounds
proc track_positions { layer_name direction low high } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if { $direction eq "y" } {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set inside {}
  foreach position $positions {
    if { $position >= $low && $position <= $high } {
      lappend inside $position
    }
  }
  return $inside
}

# Spread pins evenly over the free tracks of one edge
proc spread_pins { pins layer_name edge low high { least_step 2 } } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  if { $edge eq "west" || $edge eq "east" } {
    set tracks [track_positions $layer_name y $low $high]
  } else {
    set tracks [track_positions $layer_name x $low $high]
  }
  set count [llength $pins]
  set step [expr { [llength $tracks] / $count }]
  if { $step < $least_step } {
    utl::error FLW 901 "Edge $edge holds [llength $tracks] tracks for $count pins."
  }
  set index [expr { $step / 2 }]
  foreach pin $pins {
    set position [expr { [lindex $tracks $index] / double($dbu) }]
    switch $edge {
      west { set location [list [expr { [$die xMin] / double($dbu) }] $position] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
      south { set location [list $position [expr { [$die yMin] / double($dbu) }]] }
      north { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -force_to_die_boundary
    incr index $step
  }
}

# Expand a bus into its bit names, lowest bit first
proc bus_bits { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_width { name } {
  return [llength [get_ports -quiet "$name\[*\]"]]
}

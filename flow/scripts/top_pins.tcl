# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] pin_procs.tcl]

set corner_gap [expr { 20 * $dbu }]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]

# Place the crossing bus west and east inside its band
# The band lies between the fabric band and the SRAM row, and both ends use the same y for a bit.
set band_top [expr { [$die yMax] - int(($::env(TOP_MARGIN) + $::env(TOP_FABRIC_BAND) + 2) * $dbu) }]
set band_bottom [expr { $band_top - int(($::env(TOP_XBUS_BAND) - 4) * $dbu) }]
set xbus_bits [port_width xbus_in]
spread_pins [bus_bits xbus_in $xbus_bits] met3 west $band_bottom $band_top 1
spread_pins [bus_bits xbus_out $xbus_bits] met3 east $band_bottom $band_top 1

# Place clocks and resets at the north centre
# The core clock trunk runs down the gap between u_ram1 and u_ram2, which is the die's centre line.
set north_y [expr { [$die yMax] / double($dbu) }]
set centre_tracks [track_positions met2 x $centre_x [$die xMax]]
set clock_step 20
foreach pin { core_clk fab_clk core_rst_n fab_rst_n } index { 0 1 2 3 } {
  set x [lindex $centre_tracks [expr { $index * $clock_step }]]
  place_pin -pin_name $pin -layer met2 -force_to_die_boundary -location [list [expr { $x / double($dbu) }] $north_y]
}

# Place scan and AHB-Lite west of the centre, the streams and interrupt east of it
set chains [port_width scan_in]
set ahb_pins {}
foreach port [get_ports {ahb_*}] {
  lappend ahb_pins [get_name $port]
}
set ahb_pins [lsort -dictionary $ahb_pins]
set west_pins [concat scan_en scan_mode [bus_bits scan_in $chains] [bus_bits scan_out $chains] $ahb_pins]
spread_pins $west_pins met2 north \
  [expr { [$die xMin] + $corner_gap }] [expr { $centre_x - $corner_gap }]
set east_pins [concat sin_valid sin_ready [bus_bits sin_data [port_width sin_data]] \
  sout_valid sout_ready [bus_bits sout_data [port_width sout_data]] irq]
spread_pins $east_pins met2 north \
  [lindex $centre_tracks [expr { 4 * $clock_step }]] [expr { [$die xMax] - $corner_gap }]
puts "Top pins placed, but for the analog inputs, which follow the ADC"

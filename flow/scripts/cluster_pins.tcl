# Cluster pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] pin_procs.tcl]

set corner_gap [expr { 12 * $dbu }]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]

# Place tracks west and east at the same y
# Both edges take one list of y values, so the channel wires between clusters run straight on met3.
set track_bits [port_width trk_in]
spread_pins [bus_bits trk_in $track_bits] met3 west \
  [expr { [$die yMin] + $corner_gap }] [expr { [$die yMax] - $corner_gap }]
spread_pins [bus_bits trk_out $track_bits] met3 east \
  [expr { [$die yMin] + $corner_gap }] [expr { [$die yMax] - $corner_gap }]

# Place control word, configuration and scan on the south edge
# The configuration bits alternate with the control-word bits, so that neither bus enters the
# cluster at one corner. Both reach every unit's context block.
set chains [port_width scan_in]
set config_pins [concat \
  [bus_bits cfg_addr [port_width cfg_addr]] cfg_we \
  [bus_bits cfg_wdata [port_width cfg_wdata]] \
  [bus_bits cfg_rdata [port_width cfg_rdata]]]
set control_pins [concat cw_valid [bus_bits cw_in [port_width cw_in]]]
set mixed_pins {}
set count [expr { max([llength $config_pins], [llength $control_pins]) }]
for { set index 0 } { $index < $count } { incr index } {
  lappend mixed_pins {*}[lrange $config_pins $index $index] {*}[lrange $control_pins $index $index]
}
set south_pins [concat [bus_bits scan_in $chains] scan_en scan_mode $mixed_pins [bus_bits scan_out $chains]]
spread_pins $south_pins met2 south \
  [expr { [$die xMin] + $corner_gap }] [expr { [$die xMax] - $corner_gap }]

# Place clock and reset at the north centre
set clock_gap [expr { 2 * $dbu }]
place_pin -pin_name core_clk -layer met2 -force_to_die_boundary \
  -location [list [expr { [lindex [track_positions met2 x $centre_x [$die xMax]] 0] / double($dbu) }] \
    [expr { [$die yMax] / double($dbu) }]]
place_pin -pin_name core_rst_n -layer met2 -force_to_die_boundary \
  -location [list [expr { [lindex [track_positions met2 x [expr { $centre_x + 4 * $clock_gap }] [$die xMax]] 0] / double($dbu) }] \
    [expr { [$die yMax] / double($dbu) }]]

# Place memory read words west of centre and the write port east of it
set read_pins [concat [bus_bits mem_rdata0 [port_width mem_rdata0]] [bus_bits mem_rdata1 [port_width mem_rdata1]]]
set write_pins [concat [bus_bits mem_wdata [port_width mem_wdata]] mem_wvalid mem_wacc]
spread_pins $read_pins met2 north \
  [expr { [$die xMin] + $corner_gap }] [expr { $centre_x - 10 * $clock_gap }]
spread_pins $write_pins met2 north \
  [expr { $centre_x + 10 * $clock_gap }] [expr { [$die xMax] - $corner_gap }]

# Stop if any port is left without a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::warn FLW 902 "Port [$bterm getName] has no place."
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 903 "$unplaced cluster ports are unplaced."
}
puts "Cluster pins placed: [llength [$block getBTerms]] ports"

# Faulty copy of a database

proc setting { name } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  puts "faulty_database: FAIL, $name is not set"
  exit 1
}

set odb_file [setting FAULT_ODB]
set out_file [setting FAULT_OUT]
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
puts "faulty_database: $level from $odb_file"

# Put two delay cells ahead of a clock pin
proc delay_clock { iterm } {
  global db block
  set master [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  $iterm disconnect
  foreach stage {1 2} {
    set buffer [odb::dbInst_create $block $master fault_delay$stage]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block fault_delay_net$stage]
    [$buffer findITerm X] connect $net
  }
  $iterm connect $net
  puts "faulty_database: two delay cells ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

if { $level eq "rda_cluster" } {
  # Delay the clock of one track register
  set register ""
  foreach inst [$block getInsts] {
    if { [string match "*u_track*track_q*" [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
      set register $inst
      break
    }
  }
  if { $register eq "" } {
    puts "faulty_database: FAIL, no track register found"
    exit 1
  }
  delay_clock [$register findITerm CLK]
} elseif { $level eq "rda" } {
  # Delay the clock of the third cluster
  delay_clock [[$block findInst u_cluster2] findITerm core_clk]

  # Widen the last channel by 20 um
  set cluster [$block findInst u_cluster3]
  set origin [$cluster getLocation]
  $cluster setPlacementStatus PLACED
  $cluster setLocation [expr { [lindex $origin 0] + 20 * $dbu }] [lindex $origin 1]
  $cluster setPlacementStatus FIRM
  puts "faulty_database: u_cluster3 moved 20 um east"

  # Move u_cluster0's control-word valid register to the north-east corner of the die
  set register ""
  foreach inst [$block getInsts] {
    if { [regexp {^u_seq/cluster_cw_valid\\?\[0\\?\]} [$inst getName]] } {
      set register $inst
    }
  }
  if { $register eq "" } {
    puts "faulty_database: FAIL, no control-word valid register of u_cluster0 found"
    exit 1
  }
  set die [$block getDieArea]
  $register setLocation [expr { [$die xMax] - 50 * $dbu }] [expr { [$die yMax] - 50 * $dbu }]
  puts "faulty_database: [$register getName] moved to the north-east corner"

  # Move u_cluster0's copy of control-word bit 0 to the east edge, 450 um below the corner
  # This breaks the distribution stage, while the valid register keeps the longest entry stage.
  set register ""
  foreach inst [$block getInsts] {
    if { [regexp {^u_seq/cluster_cw\\?\[0\\?\]} [$inst getName]] } {
      set register $inst
    }
  }
  if { $register eq "" } {
    puts "faulty_database: FAIL, no control-word register of u_cluster0 found"
    exit 1
  }
  $register setLocation [expr { [$die xMax] - 50 * $dbu }] [expr { [$die yMax] - 450 * $dbu }]
  puts "faulty_database: [$register getName] moved to the east edge"

  # Route a met3 wire across the ADC
  set adc [[$block findInst u_adc] getBBox]
  set y [expr { ([$adc yMin] + [$adc yMax]) / 2 }]
  set net [odb::dbNet_create $block fault_wire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[$db getTech] findLayer met3] ROUTED
  $encoder addPoint [expr { [$adc xMin] + 10 * $dbu }] $y
  $encoder addPoint [expr { [$adc xMax] - 10 * $dbu }] $y
  $encoder end
  puts "faulty_database: a met3 wire across u_adc"
} else {
  puts "faulty_database: FAIL, no faults for $level"
  exit 1
}

write_db $out_file
puts "faulty_database: wrote $out_file"

# Hand-off abstract and powered netlist of one level read back

set design $::env(HANDOFF_DESIGN)
set dir $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "handoff_check: FAIL $message"
}

proc finish {} {
  global failures design
  if { $failures > 0 } {
    puts "handoff_check: $design abstract FAIL"
    exit 1
  }
  puts "handoff_check: $design abstract PASS"
  exit 0
}

proc load { what command } {
  if { [catch { uplevel #0 $command } message] } {
    fail "$what does not read: $message"
    finish
  }
}

# Read the technology, the cells and the macros
# The session reads no timing, so masters without a Liberty cell are expected.
suppress_message ORD 2011
load "the kit's LEF" [list read_lef $platform/sky130_fd_sc_hd.tlef]
load "the kit's LEF" [list read_lef $platform/sky130_fd_sc_hd_merged.lef]
if { $design eq "rda" } {
  foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    load "$sram.lef" [list read_lef $kit/sky130_sram_macros/lef/$sram.lef]
  }
  load "dual_adc12.lef" [list read_lef $dir/dual_adc12/dual_adc12.lef]
  load "rda_cluster.lef" [list read_lef $dir/rda_cluster/rda_cluster.lef]
}

# Link the powered netlist
# The abstract of the level itself is read after the link, so that the linked block does not
# meet a macro of its own name.
load "$design.pg.v" [list read_verilog $dir/$design/$design.pg.v]
load "$design.pg.v" [list link_design $design]
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
set instances [llength [$block getInsts]]
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unpowered
    }
  }
}
puts "handoff_check: $design.pg.v links with $instances instances and [llength $ports] ports"
if { $instances == 0 } {
  fail "$design.pg.v links to an empty design"
}
if { $unpowered > 0 } {
  fail "$design.pg.v leaves $unpowered supply pins of instances unconnected"
}
load "$design.lef" [list read_lef $dir/$design/$design.lef]

# Check the abstract
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  fail "$design.lef holds no macro $design"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]
if { [$master getType] ne "BLOCK" || $width <= 0 || $height <= 0 } {
  fail "$design.lef is a [$master getType] of $width x $height um"
}
set signals {}
set supplies {}
foreach term [$master getMTerms] {
  if { [llength [$term getMPins]] == 0 } {
    fail "$design.lef pin [$term getName] has no shape"
  }
  if { [$term getSigType] in {POWER GROUND} } {
    lappend supplies [$term getName]
  } else {
    lappend signals [$term getName]
  }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "handoff_check: $design.lef $width x $height um, [llength $signals] signal pins, supplies {$supplies}, obstructions on {$obstructed}"
if { [llength $supplies] < 2 } {
  fail "$design.lef has supply pins {$supplies}, not a power and a ground"
}

# Check the netlist's ports against the abstract
set expected [lsort [concat $signals $supplies]]
if { $ports ne $expected } {
  set missing [lmap name $expected { expr { $name in $ports ? [continue] : $name } }]
  set extra [lmap name $ports { expr { $name in $expected ? [continue] : $name } }]
  fail "$design.pg.v ports differ from the abstract's pins: missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
}

finish

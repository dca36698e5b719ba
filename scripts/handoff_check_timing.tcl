# Hand-off timing views of one level read back

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set dir $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "handoff_check: FAIL $message"
}

proc finish {} {
  global failures design mode
  if { $failures > 0 } {
    puts "handoff_check: $design $mode FAIL"
    exit 1
  }
  puts "handoff_check: $design $mode PASS"
  exit 0
}

# Read one file and fail on any error
proc load { what command } {
  if { [catch { uplevel #0 $command } message] } {
    fail "$what does not read: $message"
    finish
  }
}

# Read the libraries of every corner
# The kit's SRAM Liberty is typical only and serves every corner.
define_corners {*}$corners
foreach corner $corners {
  load "the $corner cell Liberty" [list read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
  if { $design eq "rda" } {
    foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
      load "$sram" [list read_liberty -corner $corner $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib]
    }
    load "dual_adc12_$corner.lib" [list read_liberty -corner $corner $dir/dual_adc12/dual_adc12_$corner.lib]
    load "rda_cluster_$corner.lib" [list read_liberty -corner $corner $dir/rda_cluster/rda_cluster_$corner.lib]
  }
  load "${design}_$corner.lib" [list read_liberty -corner $corner $dir/$design/${design}_$corner.lib]
  if { [llength [get_lib_cells -quiet ${design}_$corner/$design]] != 1 } {
    fail "${design}_$corner.lib holds no cell $design"
  }
}

# Link the netlist
load "$design.v" [list read_verilog $dir/$design/$design.v]
load "$design.v" [list link_design $design]
set instances [llength [get_cells -hierarchical *]]
if { $instances == 0 } {
  fail "$design.v links to an empty design"
}
puts "handoff_check: $design.v links with $instances instances and [llength [get_ports *]] ports"

# Check the model's pins against the netlist's ports
# The timing model writer gives the supplies as plain input pins, so they are added to the ports.
set supplies [expr { $design eq "rda" ? {VDD VSS VDDA} : {VDD VSS} }]
set ports [lsort [concat [lmap port [get_ports *] { get_full_name $port }] $supplies]]
foreach corner $corners {
  set pins {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells ${design}_$corner/$design]] {
    if { ![$pin is_bus] } {
      lappend pins [get_full_name $pin]
    }
  }
  if { [lsort $pins] ne $ports } {
    fail "${design}_$corner.lib has [llength $pins] pins, and $design.v with the supplies $supplies [llength $ports], which differ"
  }
}

# Read the parasitics of every corner
foreach corner $corners {
  load "${design}_$corner.spef" [list read_spef -corner $corner $dir/$design/${design}_$corner.spef]
}

# Check the annotation
# Tie cells, unconnected outputs and drivers without a load have no wire to extract, so they
# are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> unannotated] } {
  fail "no annotation count from the SPEF read"
  set unannotated 0
}
set ties 0
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  if { [regexp {/(HI|LO)$} $name] } {
    incr ties
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
    set ends 0
  } else {
    set net [get_nets -quiet $name]
    set ends 1
  }
  if { $pin ne "" && $net in {"" NULL} } {
    incr unloaded
    continue
  }
  if { $net ne "" } {
    incr ends [llength [get_pins -quiet -of_objects $net]]
  }
  if { $net ne "" && $ends <= 1 } {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts "handoff_check: $design parasitics leave $unannotated drivers unannotated: $ties tie cells, $unloaded without a load, [llength $missing] others"
if { $ties + $unloaded + [llength $missing] != $unannotated } {
  fail "the annotation report lists [expr { $ties + $unloaded + [llength $missing] }] drivers, not $unannotated"
}
if { [llength $missing] > 0 } {
  fail "[llength $missing] loaded drivers have no parasitics, first [lrange $missing 0 4]"
}

# Read the mode's constraints and time each corner
load "$design.$mode.sdc" [list read_sdc $dir/$design/$design.$mode.sdc]
if { [llength [all_clocks]] == 0 } {
  fail "$design.$mode.sdc creates no clock"
}
foreach corner $corners {
  foreach side {max min} {
    set slack [sta::worst_slack -corner $corner -$side]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      fail "$design $mode at $corner gives no $side slack"
    } else {
      puts [format "handoff_check: %s %s %s worst %s slack %.3f ns" $design $mode $corner \
        [expr { $side eq "max" ? "setup" : "hold" }] $slack]
    }
  }
}

finish

# ADC views against the specification

set project [file normalize [file join [file dirname [info script]] ..]]
set views [file normalize [expr { [info exists ::env(ADC_VIEWS)] ? $::env(ADC_VIEWS) : "$project/views/dual_adc12" }]]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "adc_views_check: FAIL $message"
}

proc pass { message } {
  puts "adc_views_check: ok $message"
}

proc near { value expected } {
  return [expr { [string is double -strict $value] && abs($value - $expected) < 0.0005 }]
}

proc finish {} {
  global failures
  if { $failures > 0 } {
    puts "adc_views_check: FAIL, $failures of the checks failed"
    exit 1
  }
  puts "adc_views_check: PASS"
  exit 0
}

# Specified figures
# Arcs are given at the clk pin: insertion 1.2 ns, data 1.2 + 4.5 ns, setup 3.0 - 1.2 ns,
# hold 0.5 + 1.2 ns.
set width 420.0
set height 360.0
set insertion 1.2
set clock_to_output 5.7
set setup 1.8
set hold 1.7
set controls {en strobe cal gain[0] gain[1] trim[0] trim[1] trim[2]}
set outputs {drdy}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend outputs "dout0\[$bit\]" "dout1\[$bit\]"
}
set analog {ain0 ain1}
set blocked_layers {met1 met2 met3 met4}

puts "adc_views_check: reading $views"
set files [list $views/dual_adc12.lef $views/dual_adc12_model.sv]
foreach corner $corners {
  lappend files $views/dual_adc12_$corner.lib
}
foreach file $files {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "cannot read $file"
    finish
  }
}

# Read the abstract
if { [catch {
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $views/dual_adc12.lef
} message] } {
  fail "the LEF does not read: $message"
  finish
}
set master [[ord::get_db] findMaster dual_adc12]
if { $master eq "NULL" } {
  fail "the LEF holds no macro dual_adc12"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Check the outline
set lef_width [expr { double([$master getWidth]) / $dbu }]
set lef_height [expr { double([$master getHeight]) / $dbu }]
if { [$master getType] ne "BLOCK" } {
  fail "LEF class is [$master getType], not BLOCK"
}
if { [near $lef_width $width] && [near $lef_height $height] } {
  pass "LEF size $lef_width x $lef_height um"
} else {
  fail "LEF size $lef_width x $lef_height um, the specification gives $width x $height um"
}

# Collect the pin shapes
array set pin_boxes {}
array set pin_layers {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set pin_boxes($name) {}
  set pin_layers($name) {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend pin_boxes($name) [list $layer \
        [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
      lappend pin_layers($name) $layer
    }
  }
  set pin_layers($name) [lsort -unique $pin_layers($name)]
  set pin_kind($name) "[$term getIoType] [$term getSigType]"
}

# Check one pin's direction, use and edge
proc check_pin { name kind edge { layer "" } } {
  global pin_boxes pin_kind height
  if { ![info exists pin_kind($name)] } {
    fail "LEF pin $name is missing"
    return
  }
  if { $pin_kind($name) ne $kind } {
    fail "LEF pin $name is $pin_kind($name), not $kind"
    return
  }
  set on_edge 0
  foreach box $pin_boxes($name) {
    lassign $box shape_layer x0 y0 x1 y1
    if { $layer ne "" && $shape_layer ne $layer } {
      fail "LEF pin $name has a shape on $shape_layer, not only on $layer"
      return
    }
    if { ($edge eq "north" && [near $y1 $height]) || ($edge eq "south" && [near $y0 0.0]) || $edge eq "any" } {
      set on_edge 1
    }
  }
  if { !$on_edge } {
    fail "LEF pin $name does not reach the $edge edge"
    return
  }
  return 1
}

set pins_good 0
set expected_pins {}
if { [check_pin clk "INPUT CLOCK" north] ne "" } {
  incr pins_good
}
lappend expected_pins clk
foreach name $controls {
  if { [check_pin $name "INPUT SIGNAL" north] ne "" } {
    incr pins_good
  }
  lappend expected_pins $name
}
foreach name $outputs {
  if { [check_pin $name "OUTPUT SIGNAL" north] ne "" } {
    incr pins_good
  }
  lappend expected_pins $name
}
foreach name $analog {
  if { [check_pin $name "INPUT ANALOG" south] ne "" } {
    incr pins_good
  }
  lappend expected_pins $name
}
if { [check_pin VDDA "INOUT POWER" south met5] ne "" } {
  incr pins_good
}
if { [check_pin VSS "INOUT GROUND" any met5] ne "" } {
  incr pins_good
}
lappend expected_pins VDDA VSS
set extra {}
foreach name [lsort [array names pin_kind]] {
  if { $name ni $expected_pins } {
    lappend extra $name
  }
}
if { [llength $extra] > 0 } {
  fail "LEF has pins the specification does not name: $extra"
}
if { $pins_good == [llength $expected_pins] && [llength $extra] == 0 } {
  pass "LEF pins: clk and [llength $controls] control inputs, [llength $outputs] outputs on the north edge, ain0 and ain1 on the south edge, VDDA from the south edge and VSS on met5"
}

# Collect the obstructions
array set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstructions($layer) [list \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
set obstructed_layers [lsort [array names obstructions]]
if { $obstructed_layers ne $blocked_layers } {
  fail "LEF obstructions lie on {$obstructed_layers}, the specification asks for {$blocked_layers} alone"
}

# Check that each blocked layer is covered except next to a signal pin
# Openings of up to 1 um around a pin shape leave room for its access via, on the pin's layer
# and on the layers next to it.
set openings {}
foreach name [concat clk $controls $outputs $analog] {
  if { ![info exists pin_boxes($name)] } {
    continue
  }
  foreach box $pin_boxes($name) {
    lassign $box layer x0 y0 x1 y1
    lappend openings [list [expr { $x0 - 1.0 }] [expr { $y0 - 1.0 }] [expr { $x1 + 1.0 }] [expr { $y1 + 1.0 }]]
  }
}

proc inside { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

foreach layer $blocked_layers {
  if { ![info exists obstructions($layer)] } {
    fail "LEF has no obstruction on $layer"
    continue
  }
  set xs [list 0.0 $width]
  set ys [list 0.0 $height]
  foreach box [concat $obstructions($layer) $openings] {
    lassign $box x0 y0 x1 y1
    lappend xs [expr { min(max($x0, 0.0), $width) }] [expr { min(max($x1, 0.0), $width) }]
    lappend ys [expr { min(max($y0, 0.0), $height) }] [expr { min(max($y1, 0.0), $height) }]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set open_area 0.0
  set open_at ""
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr { ([lindex $xs $i] + [lindex $xs $i+1]) / 2.0 }]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr { ([lindex $ys $j] + [lindex $ys $j+1]) / 2.0 }]
      if { [inside $x $y $obstructions($layer)] || [inside $x $y $openings] } {
        continue
      }
      set open_area [expr { $open_area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j]) }]
      if { $open_at eq "" } {
        set open_at [format "(%.2f, %.2f)" $x $y]
      }
    }
  }
  if { $open_area > 0.0 } {
    fail [format "LEF leaves %.2f um2 of %s open away from the pins, first at %s" $open_area $layer $open_at]
  } else {
    pass "LEF obstructs $layer over the whole outline"
  }
}

# Read the three corners and link one instance
# A wrapper with one port for each pin puts the macro in a design, so that its arcs are timed
# as the integrating tools time them.
set wrapper [file join [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }] adc_views_check_[pid].v]
set channel [open $wrapper w]
puts $channel "module adc_wrap (clk, en, strobe, cal, gain, trim, ain0, ain1, dout0, dout1, drdy);"
puts $channel "  input clk, en, strobe, cal, ain0, ain1;"
puts $channel "  input \[1:0\] gain;"
puts $channel "  input \[2:0\] trim;"
puts $channel "  output \[11:0\] dout0, dout1;"
puts $channel "  output drdy;"
puts $channel "  dual_adc12 u_adc (.clk(clk), .en(en), .strobe(strobe), .cal(cal), .gain(gain), .trim(trim),"
puts $channel "    .ain0(ain0), .ain1(ain1), .dout0(dout0), .dout1(dout1), .drdy(drdy));"
puts $channel "endmodule"
close $channel

define_corners {*}$corners
foreach corner $corners {
  if { [catch { read_liberty -corner $corner $views/dual_adc12_$corner.lib } message] } {
    fail "the $corner Liberty does not read: $message"
    file delete $wrapper
    finish
  }
  set cells [get_lib_cells -quiet dual_adc12_$corner/dual_adc12]
  if { [llength $cells] != 1 } {
    fail "the $corner Liberty holds no library dual_adc12_$corner with a cell dual_adc12"
    file delete $wrapper
    finish
  }
}
if { [catch {
  read_verilog $wrapper
  link_design adc_wrap
} message] } {
  fail "the views do not link: $message"
  file delete $wrapper
  finish
}
file delete $wrapper

# Check the Liberty pins against the abstract
foreach corner $corners {
  set names {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells dual_adc12_$corner/dual_adc12]] {
    if { ![$pin is_bus] } {
      lappend names [get_full_name $pin]
    }
  }
  set lef_signals [lsort [lsearch -all -inline -not -regexp [array names pin_kind] {^(VDDA|VSS)$}]]
  if { [lsort $names] ne $lef_signals } {
    fail "the $corner Liberty pins {[lsort $names]} differ from the LEF signal pins {$lef_signals}"
  } else {
    pass "$corner Liberty pins match the LEF signal pins"
  }
}

# Gather every arc from clk at every corner
# Each arc gives a delay for each analysis point, min and max in the order of the corners.
create_clock -name adc_clk -period 12.5 [get_ports clk]

proc arc_figures { to role } {
  global corners
  set found {}
  if { [catch { get_timing_edges -from [get_pins u_adc/clk] -to [get_pins u_adc/$to] } edges] } {
    return {}
  }
  sta::find_timing
  foreach edge $edges {
    if { [$edge role] ne $role } {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set index 0
      foreach delay [$edge arc_delays $arc] {
        set corner [lindex $corners [expr { $index / 2 }]]
        set side [lindex {min max} [expr { $index % 2 }]]
        lappend found [list $corner [$arc from_edge_name] [$arc to_edge_name] [expr { $delay * 1e9 }] $side]
        incr index
      }
    }
  }
  return $found
}

proc check_arcs { pins role figure label } {
  global corners
  set bad 0
  foreach name $pins {
    set figures [arc_figures $name $role]
    foreach corner $corners {
      set seen {}
      foreach entry $figures {
        lassign $entry entry_corner from to value side
        if { $entry_corner ne $corner } {
          continue
        }
        lappend seen "$from$to"
        if { $from ne "rise" } {
          fail "$corner Liberty $label arc of $name starts on the falling clk edge"
          incr bad
        } elseif { ![near $value $figure] } {
          fail [format "%s Liberty %s of %s (%s %s, %s) is %.3f ns, the specification gives %.3f ns" \
            $corner $label $name $from $to $side $value $figure]
          incr bad
        }
      }
      if { [lsort -unique $seen] ne {risefall riserise} } {
        fail "$corner Liberty has no $label arc for both edges of $name"
        incr bad
      }
    }
  }
  if { $bad == 0 } {
    pass [format "Liberty %s %.3f ns on %d pins at %s" $label $figure [llength $pins] [join $corners ", "]]
  }
}

check_arcs $controls setup $setup setup
check_arcs $controls hold $hold hold
foreach load {0.001 0.2} {
  set_load $load [get_ports {dout0[*] dout1[*] drdy}]
  check_arcs $outputs "Reg Clk to Q" $clock_to_output "clock-to-output into $load pF"
}

# Check the clock tree path
# No tool command reports a macro's clock tree path, so both values of each arc are read
# from the Liberty text once the tool has found the arc.
set before $failures
foreach corner $corners {
  set roles {}
  foreach arc_set [[get_lib_cells dual_adc12_$corner/dual_adc12] timing_arc_sets] {
    lappend roles [$arc_set role]
  }
  foreach kind {min max} {
    if { "$kind clock tree path" ni $roles } {
      fail "$corner Liberty has no $kind clock tree path on clk"
      continue
    }
    set channel [open $views/dual_adc12_$corner.lib]
    set text [read $channel]
    close $channel
    if { ![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;(\[^\}\]*\\{\[^\}\]*\\}\[^\}\]*\\{\[^\}\]*\\})" $text -> group] } {
      fail "$corner Liberty $kind clock tree path has no readable cell_rise and cell_fall"
      continue
    }
    set values [regexp -all -inline {values\s*\(\s*"([^"]*)"\s*\)} $group]
    set numbers [lmap {whole number} $values { set number }]
    if { [llength $numbers] != 2 } {
      fail "$corner Liberty $kind clock tree path gives [llength $numbers] values, not a rise and a fall"
      continue
    }
    foreach number $numbers {
      if { ![near $number $insertion] } {
        fail "$corner Liberty $kind clock tree path is $number ns, the specification gives $insertion ns"
      }
    }
  }
}
if { $failures == $before } {
  pass [format "Liberty clock tree path %.3f ns, min and max, at %s" $insertion [join $corners ", "]]
}

# Check the simulation model's figures and ports
set channel [open $views/dual_adc12_model.sv]
set model [read $channel]
close $channel
foreach {parameter figure} [list CLOCK_TO_OUTPUT $clock_to_output SETUP_TIME $setup HOLD_TIME $hold] {
  if { ![regexp "localparam\\s+realtime\\s+$parameter\\s*=\\s*(\[0-9.\]+)\\s*;" $model -> value] } {
    fail "model has no localparam $parameter"
  } elseif { ![near $value $figure] } {
    fail "model $parameter is $value ns, the specification gives $figure ns"
  } else {
    pass "model $parameter $value ns"
  }
}
if { ![regexp {module\s+dual_adc12\s*\((.*?)\);} $model -> port_text] } {
  fail "model has no module dual_adc12"
} else {
  set model_pins {}
  foreach line [split $port_text "\n,"] {
    if { [regexp {(input|output)\s+(?:wire|logic)?\s*(?:\[(\d+):0\])?\s*(\w+)\s*$} [string trim $line] -> direction msb name] } {
      if { $msb eq "" } {
        lappend model_pins $name
      } else {
        for {set bit 0} {$bit <= $msb} {incr bit} {
          lappend model_pins "$name\[$bit\]"
        }
      }
    }
  }
  set lef_signals [lsort [lsearch -all -inline -not -regexp [array names pin_kind] {^(VDDA|VSS)$}]]
  if { [lsort $model_pins] ne $lef_signals } {
    fail "model ports {[lsort $model_pins]} differ from the LEF signal pins {$lef_signals}"
  } else {
    pass "model ports match the LEF signal pins"
  }
}

# Check the power statement
# The 12 mW on VDDA is a figure of the IR-drop analysis, and no view models it, so only the
# statement in the Liberty headers is held to it.
foreach corner $corners {
  set channel [open $views/dual_adc12_$corner.lib]
  set head [read $channel 1200]
  close $channel
  if { ![regexp {12 mW on VDDA} $head] } {
    fail "$corner Liberty header does not state the 12 mW on VDDA"
  }
}

finish

# Clock arrivals after the tree

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set odb_file [setting CLOCK_ODB]
set corner [setting CLOCK_CORNER ss_100C_1v60]
set spef_file [setting CLOCK_SPEF]
set cluster_lib [setting CLOCK_CLUSTER_LIB]
set measured_insertion [setting CLOCK_CLUSTER_INSERTION]
set port_tolerance [setting CLOCK_PORT_TOLERANCE_NS 0.1]
set pin_tolerance [setting CLOCK_PIN_SPREAD_NS 0.3]
set match_tolerance [setting CLOCK_MATCH_TOLERANCE_NS 0.3]
set project [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set failures 0

proc report { verdict name message } {
  global failures corner
  if { $verdict ne "PASS" } {
    incr failures
  }
  puts "$verdict $name: $corner, $message"
}

proc note { message } {
  puts "clock_report: $message"
}

proc finish {} {
  global failures corner
  if { $failures > 0 } {
    note "$corner FAIL, $failures failures"
    exit 1
  }
  note "$corner PASS"
  exit 0
}

if { $odb_file eq "" || ![file readable $odb_file] } {
  report FAIL clock "no database '$odb_file'"
  finish
}
if { $spef_file ne "" && ![file readable $spef_file] } {
  report FAIL clock "cannot read the parasitics '$spef_file'"
  finish
}

# Read the corner's libraries and the database
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
set adc_lib $project/views/dual_adc12/dual_adc12_$corner.lib
read_liberty $adc_lib
if { $cluster_lib ne "" } {
  if { ![file readable $cluster_lib] } {
    report FAIL clock "cannot read the cluster's Liberty '$cluster_lib'"
    finish
  }
  read_liberty $cluster_lib
}
read_db $odb_file
set level [[ord::get_db_block] getName]
note "$level from $odb_file at $corner"

# Define the clocks alone
# Arrivals are taken without OCV derates, which the budgets hold apart from skew.
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set clock_ports [get_ports core_clk]
if { [llength [get_ports -quiet fab_clk]] == 1 } {
  create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
  set clock_ports [get_ports {core_clk fab_clk}]
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $clock_ports
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# Annotate the wires
if { $spef_file ne "" } {
  note "reading extracted parasitics from $spef_file"
  read_spef $spef_file
} else {
  note "parasitics ESTIMATED from placement"
  source [file join [setting FLOW_HOME] platforms sky130hd setRC.tcl]
  estimate_parasitics -placement
}

# Update the timing before any pin query
# After read_spef the timing graph is not built yet, and OpenSTA crashes on a pin's arrival
# property without one, so the graph and arrivals are built here.
sta::find_timing

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Collect the standard-cell flops of a clock and their clock-pin arrivals
proc flop_arrivals { clock } {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![string match "sky130_fd_sc_hd__*" [get_property $cell ref_name]] } {
      continue
    }
    set value [arrival $pin]
    if { $value ne "" } {
      dict set arrivals [get_full_name $cell] $value
    }
  }
  return $arrivals
}

proc describe { label values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "  %-34s %5d  %7.3f %7.3f %7.3f  %7.3f" $label [llength $values] \
    $low [mean $values] $high [expr { $high - $low }]]
}

proc heading {} {
  puts [format "  %-34s %5s  %7s %7s %7s  %7s" "sinks" "count" "min" "mean" "max" "spread"]
}

# Read a clock pin's tree path from a Liberty file
# Returns the rise values of the min and max arcs, the first clock pin that has them.
proc tree_path { file } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach kind {min max} {
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\}\]*?cell_rise\[^\}\]*?values\\s*\\(\\s*\"(\[-0-9.eE\]+)\""
    if { [regexp $pattern $text -> value] } {
      dict set found $kind $value
    }
  }
  return $found
}

if { $level eq "rda_cluster" } {
  # Measure the cluster's insertion and skew
  set flops [flop_arrivals core_clk]
  if { [dict size $flops] == 0 } {
    report FAIL clock_cluster "core_clk reaches no flop with a propagated arrival"
    finish
  }
  set values [dict values $flops]
  set average [mean $values]
  heading
  describe "core_clk flops" $values
  puts [format "FIGURE clock_cluster_%s_insertion_mean_ns %.3f" $corner $average]
  puts [format "FIGURE clock_cluster_%s_skew_ns %.3f" $corner \
    [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]

  # Find the registers on the paths of a group of ports
  proc port_registers { flops inputs outputs } {
    set found [dict create]
    set pins {}
    if { [llength $inputs] > 0 } {
      set pins [get_fanout -from [get_ports $inputs] -endpoints_only -flat]
    }
    if { [llength $outputs] > 0 } {
      lappend pins {*}[get_fanin -to [get_ports $outputs] -startpoints_only -flat]
    }
    foreach pin $pins {
      set name [get_full_name [get_cells -of_objects $pin]]
      if { [dict exists $flops $name] } {
        dict set found $name [dict get $flops $name]
      }
    }
    return $found
  }

  # Judge the track and memory port registers against the mean arrival
  # The configuration ports reach the whole configuration store, whose paths keep several ns of
  # slack, so they are listed and not held to the tolerance. Clock, reset and scan ports reach
  # every flop and are left out.
  set groups {
    track {trk_in*} {trk_out*} 1
    "control and memory" {cw_in* cw_valid mem_rdata*} {mem_wdata* mem_wvalid mem_wacc} 1
    configuration {cfg_we cfg_addr* cfg_wdata*} {cfg_rdata*} 0
  }
  foreach { group inputs outputs judged } $groups {
    set port_flops [port_registers $flops $inputs $outputs]
    if { [dict size $port_flops] == 0 } {
      report FAIL clock_cluster "no register found on the $group ports"
      continue
    }
    describe "$group port registers" [dict values $port_flops]
    set worst_name ""
    set worst 0.0
    set outside 0
    dict for { name value } $port_flops {
      set offset [expr { $value - $average }]
      if { abs([format %.3f $offset]) > $port_tolerance } {
        incr outside
      }
      if { abs($offset) >= abs($worst) } {
        set worst $offset
        set worst_name $name
      }
    }
    puts [format "FIGURE clock_cluster_%s_%s_port_offset_ns %.3f" $corner [string map {" " _} $group] $worst]
    set message [format "%d %s port registers, worst %+.3f ns from the mean arrival %.3f ns at %s" \
      [dict size $port_flops] $group $worst $average $worst_name]
    if { !$judged } {
      note "$message, $outside more than $port_tolerance ns off, not judged"
    } elseif { $outside > 0 } {
      report FAIL clock_cluster "$outside registers more than $port_tolerance ns off the mean, $message"
    } else {
      report PASS clock_cluster "every register within $port_tolerance ns of the mean, $message"
    }
  }
  finish
}

if { $level ne "rda" } {
  report FAIL clock "no clock rules for the design $level"
  finish
}

# Measure the arrival at each cluster's clock pin
set clusters [lsort [lmap cell [get_cells -filter "ref_name == rda_cluster" *] { get_full_name $cell }]]
if { [llength $clusters] != 4 } {
  report FAIL clock_top "the top holds [llength $clusters] cluster instances, not four"
  finish
}
set pin_arrivals {}
foreach cluster $clusters {
  set value [arrival [get_pins $cluster/core_clk]]
  if { $value eq "" } {
    report FAIL clock_top "$cluster/core_clk has no propagated arrival"
    finish
  }
  lappend pin_arrivals $value
  puts [format "  %-34s %7.3f ns" "$cluster/core_clk" $value]
}
set pin_spread [expr { [tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals] }]
puts [format "FIGURE clock_top_%s_cluster_pin_spread_ns %.3f" $corner $pin_spread]

# Add the cluster's insertion from its Liberty
# The view's clock tree path spans the cluster's earliest to latest flop, and its centre stands
# for the mean arrival inside the cluster.
if { $cluster_lib eq "" } {
  report FAIL clock_top "no cluster Liberty given, so the cluster flops' arrival is unknown"
  finish
}
set insertion [tree_path $cluster_lib]
if { ![dict exists $insertion min] || ![dict exists $insertion max] } {
  report FAIL clock_top "no clock tree path in [file tail $cluster_lib]"
  finish
}
set inside [expr { ([dict get $insertion min] + [dict get $insertion max]) / 2.0 }]
puts [format "  cluster Liberty clock tree path min %.3f, max %.3f, centre %.3f ns" \
  [dict get $insertion min] [dict get $insertion max] $inside]
if { $measured_insertion ne "" } {
  puts [format "  cluster database mean insertion %.3f ns (%+.3f ns against the view)" \
    $measured_insertion [expr { $measured_insertion - $inside }]]
}
set cluster_flops [expr { [mean $pin_arrivals] + $inside }]
set cluster_low [expr { [tcl::mathfunc::min {*}$pin_arrivals] + [dict get $insertion min] }]
set cluster_high [expr { [tcl::mathfunc::max {*}$pin_arrivals] + [dict get $insertion max] }]

# Measure the top's own flops and macro clock pins
set core_flops [dict values [flop_arrivals core_clk]]
if { [llength $core_flops] == 0 } {
  report FAIL clock_top "core_clk reaches no top-level flop"
  finish
}
heading
describe "cluster pins" $pin_arrivals
puts [format "  %-34s %5s  %7.3f %7.3f %7.3f  %7.3f" "cluster flops (view)" "" \
  $cluster_low $cluster_flops $cluster_high [expr { $cluster_high - $cluster_low }]]
describe "top core_clk flops" $core_flops
set srams {}
foreach pin [get_pins -quiet {*/u_macro/clk0 */u_macro/clk1}] {
  set value [arrival $pin]
  if { $value ne "" } {
    lappend srams $value
  }
}
if { [llength $srams] > 0 } {
  describe "SRAM clock pins" $srams
}
set adc_pin [get_pins -quiet u_adc/clk]
set adc_edge ""
if { [llength $adc_pin] == 1 && [arrival $adc_pin] ne "" } {
  set adc_insertion [tree_path $adc_lib]
  set adc_edge [expr { [arrival $adc_pin] + [dict get $adc_insertion max] }]
  puts [format "  %-34s %5d  %7.3f pin, %.3f internal edge after %.1f ns insertion" "ADC clock pin" 1 \
    [arrival $adc_pin] $adc_edge [dict get $adc_insertion max]]
}
set capture_flops [dict values [dict filter [flop_arrivals core_clk] key u_adc_capture/*]]
if { [llength $capture_flops] > 0 } {
  describe "ADC capture flops" $capture_flops
}
if { [llength [all_clocks]] > 1 } {
  set fabric [dict values [flop_arrivals fab_clk]]
  if { [llength $fabric] > 0 } {
    describe "fab_clk flops" $fabric
  }
}

# Judge the cluster pins and the match of top and cluster flops
set top_mean [mean $core_flops]
set offset [expr { $top_mean - $cluster_flops }]
puts [format "FIGURE clock_top_%s_top_minus_cluster_ns %.3f" $corner $offset]
if { [llength $srams] > 0 } {
  puts [format "FIGURE clock_top_%s_sram_minus_top_ns %.3f" $corner [expr { [mean $srams] - $top_mean }]]
}
if { $adc_edge ne "" } {
  puts [format "FIGURE clock_top_%s_adc_edge_minus_top_ns %.3f" $corner [expr { $adc_edge - $top_mean }]]
}
set order [lsort -real -indices $pin_arrivals]
set message [format "cluster pins %.3f to %.3f ns, spread %.3f ns, earliest %s, latest %s" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $pin_spread \
  [lindex $clusters [lindex $order 0]] [lindex $clusters [lindex $order end]]]
if { [format %.3f $pin_spread] > $pin_tolerance } {
  report FAIL clock_top "$message, more than the $pin_tolerance ns allowed for channel wire and skew"
} else {
  report PASS clock_top "$message, within $pin_tolerance ns"
}
set message [format "top flops' mean %.3f ns, cluster flops' mean %.3f ns, %+.3f ns apart" \
  $top_mean $cluster_flops $offset]
if { abs([format %.3f $offset]) > $match_tolerance } {
  report FAIL clock_top "$message, more than $match_tolerance ns"
} else {
  report PASS clock_top "$message, within $match_tolerance ns"
}
finish

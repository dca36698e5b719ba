# Flat timing across the cluster and the top

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER ss_100C_1v60]
set cluster_netlist [setting FLAT_CLUSTER_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
set cluster_spef [setting FLAT_CLUSTER_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
set parasitics [setting FLAT_PARASITICS none]
set clocks [setting FLAT_CLOCKS ideal]
set cluster_lib [setting FLAT_CLUSTER_LIB]
set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "flat_timing: FAIL $message"
}

proc note { message } {
  puts "flat_timing: $message"
}

# Say plainly what the figures rest on
set session "$mode $corner"
switch $parasitics {
  extracted {
    note "$session with extracted parasitics of both levels"
  }
  flow {
    note "$session with the flow's own extraction at nominal RC for every corner: these are no sign-off figures"
  }
  estimated {
    note "$session with ESTIMATED PARASITICS FROM PLACEMENT: these are no sign-off figures"
  }
  none {
    note "$session WITHOUT PARASITICS: no wire delay at all, these are no sign-off figures"
  }
  default {
    fail "unknown parasitics kind '$parasitics'"
    exit 1
  }
}
if { $clocks ne "propagated" } {
  note "$session with IDEAL CLOCKS: no skew and no insertion delay"
}

foreach file [list $cluster_netlist $top_netlist $cluster_spef $top_spef $cluster_lib] {
  if { $file ne "" && ![file readable $file] } {
    fail "cannot read $file"
    exit 1
  }
}
if { $cluster_netlist eq "" || $top_netlist eq "" } {
  fail "both netlists are needed (FLAT_CLUSTER_NETLIST, FLAT_TOP_NETLIST)"
  exit 1
}

# Read the libraries of the corner
# The kit's SRAM Liberty is typical only, and the SDC derates it by 10%.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_liberty $project/views/dual_adc12/dual_adc12_$corner.lib

# Link the top with the cluster as a module
read_verilog $cluster_netlist
read_verilog $top_netlist
link_design rda
set clusters [lsort [lmap cell [get_cells -filter "ref_name == rda_cluster" *] { get_full_name $cell }]]
if { [llength $clusters] != 4 } {
  fail "the top holds [llength $clusters] cluster instances, not four"
  exit 1
}
foreach cluster $clusters {
  if { [llength [get_cells $cluster/*]] == 0 } {
    fail "$cluster is linked as an empty cell, not as the cluster's netlist"
    exit 1
  }
}

# Read each level's parasitics, the cluster's once per instance
if { $parasitics ne "none" } {
  if { $cluster_spef eq "" || $top_spef eq "" } {
    fail "$parasitics parasitics named, but a SPEF file is missing"
    exit 1
  }
  foreach cluster $clusters {
    note "reading $cluster_spef for $cluster"
    read_spef -path $cluster $cluster_spef
  }
  note "reading $top_spef"
  read_spef $top_spef
}

# Read the mode's constraints
if { $clocks eq "propagated" } {
  set ::clock_tree_built 1
}
read_sdc $project/constraints/rda.$mode.sdc

# Check the parasitic annotation
# OpenSTA keeps each level's parasitics on that level's net, so a net that crosses a cluster pin
# carries only the wire on its driver's side, and the loads on the other side count as
# unannotated. Those boundary loads are counted apart, and every other gap fails with extracted
# parasitics.
proc cell_level { name } {
  global clusters
  foreach cluster $clusters {
    if { [string match "$cluster/*" $name] } {
      return $cluster
    }
  }
  return top
}

if { $parasitics ne "none" } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set driver ""
  set unannotated {}
  set partial {}
  set boundary_drivers 0
  set boundary_loads 0
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found [0-9]+ unannotated} $line] } {
      set section unannotated
    } elseif { [regexp {^Found [0-9]+ partially unannotated} $line] } {
      set section partial
    } elseif { [regexp {^  (\S+)$} $line -> load] && $section eq "partial" } {
      # Take the load as a boundary load when it lies on another level than its driver
      if { [cell_level [string map {\\ ""} $load]] ne [cell_level [string map {\\ ""} $driver]] } {
        incr boundary_loads
        dict set crossing $driver 1
      } else {
        lappend partial "$driver -> $load"
      }
    } elseif { [regexp {^ (\S+)$} $line -> name] } {
      set driver $name
      if { $section eq "unannotated" } {
        set pins [get_pins -quiet $name]
        if { [llength $pins] == 0 } {
          set pins [get_ports -quiet $name]
        }
        set net {}
        catch { set net [get_nets -quiet -of_objects $pins] }
        if { [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
          lappend unannotated $name
        }
      }
    }
  }
  if { [info exists crossing] } {
    set boundary_drivers [dict size $crossing]
  }
  note [format "%s parasitics: %d loaded drivers unannotated, %d loads unannotated on their driver's level, %d loads of %d drivers across a cluster boundary" \
    $parasitics [llength $unannotated] [llength $partial] $boundary_loads $boundary_drivers]
  foreach item [lrange [concat $unannotated $partial] 0 4] {
    puts "  unannotated $item"
  }
  if { $parasitics eq "extracted" && [llength $unannotated] + [llength $partial] > 0 } {
    fail "[expr { [llength $unannotated] + [llength $partial] }] drivers or loads lack extracted parasitics"
  }
}

# Report and judge the worst path of a group
# A group without a path fails, and so does a worst path that starts outside the given cells.
proc judge { label delay args } {
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  set origin ""
  if { [lindex $args 0] eq "-origin" } {
    set origin [lindex $args 1]
    set args [lrange $args 2 end]
  }
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if { [llength $ends] == 0 } {
    puts [format "  %-34s %-5s no path" $label $check]
    fail "$label: no $check path found"
    return
  }
  set slack [get_property [lindex $ends 0] slack]
  set start [get_full_name [get_property [lindex $ends 0] startpoint]]
  set end [get_full_name [get_property [lindex $ends 0] endpoint]]
  puts [format "  %-34s %-5s %8.3f ns  %s -> %s" $label $check $slack $start $end]
  if { $origin ne "" && ![string match "$origin/*" $start] } {
    fail "$label: the worst $check path starts at $start, outside $origin"
  }
  if { $slack < 0 } {
    fail [format "%s: %s slack %.3f ns" $label $check $slack]
  }
}

# Find the registers that launch paths into some pins
proc launching_cells { pins } {
  set cells [dict create]
  foreach path_end [find_timing_paths -through $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end startpoint]]
    dict set cells [get_full_name $cell] $cell
  }
  return [dict values $cells]
}

proc data_pins { cells } {
  if { [llength $cells] == 0 } {
    return {}
  }
  return [get_pins -of_objects $cells -filter "name == D"]
}

# Find the registers that capture paths from some pins or ports
proc capturing_cells { objects } {
  set cells [dict create]
  foreach path_end [find_timing_paths -from $objects -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if { [llength [get_ports -quiet [get_full_name $pin]]] > 0 } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] $cell
  }
  return [dict values $cells]
}

# Check that every pin of a list lies on a timed path
proc covered { label pins } {
  set missing {}
  foreach pin $pins {
    if { [llength [find_timing_paths -through $pin -path_delay max]] == 0 } {
      lappend missing [get_full_name $pin]
    }
  }
  if { [llength $missing] > 0 } {
    fail "$label: [llength $missing] of [llength $pins] pins lie on no timed path, first [lindex $missing 0]"
  } else {
    note "$label: all [llength $pins] pins timed"
  }
}

# Mean clock arrival of the registers of each level
# Port budgets count from the late arrival of a register near the mean, so setup figures take
# the mean late arrival and hold figures the mean early arrival.
proc level_clock_means { clock } {
  set sums [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match "*dlclkp*" $cell_name] || ![string match "sky130_fd_sc_hd__*" $cell_name] } {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6 } {
      continue
    }
    set level [cell_level [get_full_name $pin]]
    dict incr sums $level,count
    foreach {key value} [list late $late early $early] {
      set old 0.0
      if { [dict exists $sums $level,$key] } {
        set old [dict get $sums $level,$key]
      }
      dict set sums $level,$key [expr { $old + $value }]
    }
  }
  set means [dict create]
  foreach level [concat $::clusters top] {
    if { [dict exists $sums $level,count] } {
      set count [dict get $sums $level,count]
      dict set means $level [list [expr { [dict get $sums $level,late] / $count }] [expr { [dict get $sums $level,early] / $count }]]
    } else {
      dict set means $level {0.0 0.0}
    }
  }
  return $means
}

# Split the worst path of a group into the part in each level
# The launch part ends at the last pin of the first level and the capture part starts at the
# first pin of the last level, each counted from its own level's mean late clock arrival.
proc chain { label args } {
  global clock_means
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if { [llength $ends] == 0 } {
    fail "$label: no path to split"
    return
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  set segments {}
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set level [cell_level $pin]
    set arrival [get_property $point arrival]
    if { [llength $segments] == 0 || [lindex $segments end 0] ne $level } {
      lappend segments [list $level $arrival $arrival]
    } else {
      lset segments end 2 $arrival
    }
  }
  set first [lindex $segments 0]
  set last [lindex $segments end]
  if { [llength $segments] < 2 } {
    fail "$label: the worst path stays in [lindex $first 0]"
    return
  }
  set launch_mean [lindex [dict get $clock_means [lindex $first 0]] 0]
  set capture_mean [lindex [dict get $clock_means [lindex $last 0]] 0]
  set launch [expr { [lindex $first 2] - $launch_mean }]
  set channel [expr { [lindex $last 1] - $capture_mean - $launch }]
  set capture_required [expr { [lindex $last 1] + $slack - $capture_mean }]
  puts [format "  %-40s launch %6.3f  between %6.3f  capture required %6.3f  slack %6.3f ns" \
    $label $launch $channel $capture_required $slack]
  puts [format "CHAIN %s %s %s %.4f %.4f %.4f %.4f" $::mode $::corner [string map {" " _} $label] \
    $launch $channel $capture_required $slack]
}

# Report the flat arrival and required time at a cluster's ports
# Inputs are read at the first cells behind the pin and outputs at the cell that drives it,
# each counted from that cluster's mean clock arrival. Antenna diodes and other unconstrained
# loads are left out.
proc port_figures { cluster group direction patterns } {
  global clock_means
  set pins {}
  foreach pattern $patterns {
    foreach net [get_nets -quiet $cluster/$pattern] {
      foreach pin [get_pins -quiet -of_objects $net] {
        if { [get_property $pin is_hierarchical] } {
          continue
        }
        if { [get_property $pin direction] eq $direction && [cell_level [get_full_name $pin]] eq $cluster } {
          lappend pins $pin
        }
      }
    }
  }
  # Find the cell behind a port whose net the netlist renames by an assignment
  if { [llength $pins] == 0 } {
    foreach port_pin [get_pins -quiet [lmap pattern $patterns { string cat $cluster/$pattern }]] {
      foreach path_end [find_timing_paths -through $port_pin -path_delay max -group_path_count 1] {
        set inside {}
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if { ![get_property $pin is_hierarchical] && [cell_level [get_full_name $pin]] eq $cluster } {
            lappend inside $pin
          }
        }
        if { [llength $inside] > 0 } {
          lappend pins [lindex $inside [expr { $direction eq "input" ? 0 : "end" }]]
        }
      }
    }
  }
  set late_arrival -1e9
  set late_required 1e9
  set early_arrival 1e9
  set early_required -1e9
  set timed 0
  foreach pin $pins {
    set used 0
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if { [string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6 && abs($arrival) < 1e6 } {
        set late_arrival [expr { max($late_arrival, $arrival) }]
        set late_required [expr { min($late_required, $arrival + $slack) }]
        set used 1
      }
      set arrival [get_property $pin arrival_min_$edge]
      set slack [get_property $pin slack_min_$edge]
      if { [string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6 && abs($arrival) < 1e6 } {
        set early_arrival [expr { min($early_arrival, $arrival) }]
        set early_required [expr { max($early_required, $arrival - $slack) }]
        set used 1
      }
    }
    incr timed $used
  }
  if { $timed == 0 } {
    fail "$cluster $group: none of [llength $pins] port cells is timed"
    return
  }
  lassign [dict get $clock_means $cluster] late_mean early_mean
  set figures [list [expr { $late_arrival - $late_mean }] [expr { $late_required - $late_mean }] \
                 [expr { $early_arrival - $early_mean }] [expr { $early_required - $early_mean }]]
  puts [format "  %-11s %-10s %-6s late arrival %7.3f required %7.3f, early arrival %7.3f required %7.3f ns (%d cells)" \
    $cluster $group $direction {*}$figures $timed]
  puts [format "PORT %s %s %s %s %s %.4f %.4f %.4f %.4f %d" $::mode $::corner $cluster $group $direction {*}$figures $timed]
}

set clock_means [level_clock_means core_clk]

if { $mode eq "func" } {
  # Time the bus hop across each channel
  # Track pins of neighbouring clusters share one net, so the hop is found through the
  # receiving cluster's trk_in and must start in the cluster to the west.
  note "bus hop, register in one cluster through trk_out into the next cluster's register"
  for { set index 1 } { $index < 4 } { incr index } {
    set west u_cluster[expr { $index - 1 }]
    set east u_cluster$index
    set pins [get_pins $east/trk_in*]
    judge "channel $west -> $east" max -origin $west -through $pins
    judge "channel $west -> $east" min -origin $west -through $pins
    chain "channel $west -> $east" -through $pins
  }

  # Time the control-word pipeline into each cluster
  note "control word, control SRAM to each cluster's entry register"
  set cwmem [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]
  if { [llength $cwmem] != 2 } {
    fail "found [llength $cwmem] control SRAMs, not two"
  }
  foreach cluster $clusters {
    set entry_pins [get_pins "$cluster/cw_in* $cluster/cw_valid"]
    set distribution [data_pins [launching_cells $entry_pins]]
    set word [data_pins [launching_cells $distribution]]
    judge "$cluster entry" max -through $entry_pins
    judge "$cluster entry" min -through $entry_pins
    if { [llength $distribution] == 0 || [llength $word] == 0 } {
      fail "$cluster: the distribution registers were not found"
      continue
    }
    judge "$cluster distribution" max -to $distribution
    judge "$cluster distribution" min -to $distribution
  }
  if { [llength $cwmem] > 0 && [info exists word] && [llength $word] > 0 } {
    judge "control SRAM read" max -from $cwmem -to $word
    judge "control SRAM read" min -from $cwmem -to $word
  }

  # Time each cluster's memory paths
  # The read runs from its SRAM through the forwarding multiplexer into the cluster's entry
  # registers, the write from the cluster into the SRAM, and a write forwarded to a read in
  # the same cycle leaves the cluster and comes back through the update adder.
  note "memory, RAM-unit SRAM to its cluster and back"
  set rams [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
  if { [llength $rams] != 4 } {
    fail "found [llength $rams] RAM-unit SRAMs, not four"
  }
  foreach cluster $clusters {
    set index [string range $cluster end end]
    set ram [lsearch -inline -all -glob [lmap cell $rams { get_full_name $cell }] "u_ramunit$index/*"]
    if { [llength $ram] != 1 } {
      fail "$cluster: no SRAM of u_ramunit$index"
      continue
    }
    set ram [get_cells $ram]
    set read_pins [get_pins "$cluster/mem_rdata0* $cluster/mem_rdata1*"]
    set write_pins [get_pins "$cluster/mem_wdata* $cluster/mem_wvalid $cluster/mem_wacc"]
    judge "$cluster memory read" max -from $ram -through $read_pins
    judge "$cluster memory read" min -from $ram -through $read_pins
    judge "$cluster memory write" max -through $write_pins -to $ram
    judge "$cluster memory write" min -through $write_pins -to $ram
    judge "$cluster memory forward" max -through $write_pins -through $read_pins
    judge "$cluster memory forward" min -through $write_pins -through $read_pins
    chain "$cluster memory forward" -through $write_pins -through $read_pins
  }

  # Time the ADC interface against the ADC's views
  # The data pins are launched from the ADC's clock pin and its control pins carry setup and
  # hold checks, both from the ADC's Liberty.
  note "ADC interface, both channels captured and the eight control inputs"
  set adc [get_cells -hierarchical -filter "ref_name == dual_adc12" *]
  if { [llength $adc] != 1 } {
    fail "found [llength $adc] ADC macros, not one"
  } else {
    set adc_name [get_full_name $adc]
    foreach {label pattern} {"ADC channel 0 capture" dout0* "ADC channel 1 capture" dout1* "ADC ready capture" drdy} {
      set pins [get_pins $adc_name/$pattern]
      judge $label max -through $pins
      judge $label min -through $pins
      covered $label $pins
    }
    set control [get_pins "$adc_name/en $adc_name/strobe $adc_name/cal $adc_name/gain* $adc_name/trim*"]
    if { [llength $control] != 8 } {
      fail "the ADC has [llength $control] control inputs, not eight"
    }
    judge "ADC control" max -to $control
    judge "ADC control" min -to $control
    covered "ADC control" $control
  }

  # Time the crossing bus through its two stages
  # The stages are found from the ports, so that a bit that skips or doubles a stage shows up as
  # a stage of the wrong size.
  note "crossing bus, xbus_in to the west stage, between the stages and the east stage to xbus_out"
  set xbus_in [get_ports {xbus_in[*]}]
  set xbus_out [get_ports {xbus_out[*]}]
  set west_stage [capturing_cells $xbus_in]
  set east_stage [launching_cells $xbus_out]
  if { [llength $west_stage] != [llength $xbus_in] || [llength $east_stage] != [llength $xbus_out] } {
    fail "crossing bus: [llength $west_stage] west and [llength $east_stage] east stage registers for [llength $xbus_in] bits"
  }
  judge "crossing bus in to west stage" max -from $xbus_in -to $west_stage
  judge "crossing bus in to west stage" min -from $xbus_in -to $west_stage
  judge "crossing bus west to east stage" max -from $west_stage -to $east_stage
  judge "crossing bus west to east stage" min -from $west_stage -to $east_stage
  judge "crossing bus east stage to out" max -from $east_stage -to $xbus_out
  judge "crossing bus east stage to out" min -from $east_stage -to $xbus_out
} else {
  note "bus hop, control word, memory, ADC and crossing bus are timed in the functional mode only"
}

# Time the fabric reset release
# In func fab_rst_n is released in step with fab_clk, so the flops that it clears on fab_clk
# carry recovery and removal checks, and its path into the core_clk synchronizer keeps a bound.
if { $mode eq "func" } {
  note "fabric reset release, fab_rst_n to the flops that it clears"
  set fabric_reset [get_ports fab_rst_n]
  judge "fab_rst_n recovery" max -from $fabric_reset -to [get_clocks fab_clk]
  judge "fab_rst_n removal" min -from $fabric_reset -to [get_clocks fab_clk]
  judge "fab_rst_n to core_clk bound" max -from $fabric_reset -to [get_clocks core_clk]
}

# Report the flat figures at every cluster port group
note "cluster ports, flat figures from each instance's mean clock arrival"
if { $mode eq "func" } {
  set port_groups {
    trk_in in {trk_in*}
    trk_out out {trk_out*}
    cw in {cw_in* cw_valid}
    cfg_in in {cfg_we cfg_addr* cfg_wdata*}
    cfg_rdata out {cfg_rdata*}
    mem_rdata in {mem_rdata0* mem_rdata1*}
    mem_write out {mem_wdata* mem_wvalid mem_wacc}
    core_rst_n in {core_rst_n}
  }
} else {
  set port_groups {
    scan_in in {scan_in*}
    scan_out out {scan_out*}
  }
}
foreach cluster $clusters {
  foreach {group direction patterns} $port_groups {
    port_figures $cluster $group [expr { $direction eq "in" ? "input" : "output" }] $patterns
  }
}
# Sum the slack of every group
note "worst and total negative slack per path group"
foreach group [sta::path_group_names] {
  if { $group eq "unconstrained" } {
    continue
  }
  foreach delay {max min} {
    set check [expr { $delay eq "max" ? "setup" : "hold" }]
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    if { [llength $ends] == 0 } {
      continue
    }
    # Take what is needed now, since the next search frees these path ends
    set wns [get_property [lindex $ends 0] slack]
    set worst_start [get_full_name [get_property [lindex $ends 0] startpoint]]
    set worst_end [get_full_name [get_property [lindex $ends 0] endpoint]]
    set tns 0.0
    set violators 0
    foreach path_end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path_end slack]
      if { $slack < 0 } {
        set tns [expr { $tns + $slack }]
        incr violators
      }
    }
    if { $group eq "asynchronous" } {
      set check [expr { $delay eq "max" ? "recovery" : "removal" }]
    }
    puts [format "  %-14s %-8s WNS %8.3f ns  TNS %10.3f ns  %5d violating endpoints, worst %s -> %s" \
      $group $check $wns $tns $violators $worst_start $worst_end]
    puts [format "FIGURE %s_%s_%s_%s_wns_ns %.3f" $mode $corner [string map {" " _} $group] $check $wns]
    puts [format "FIGURE %s_%s_%s_%s_tns_ns %.3f" $mode $corner [string map {" " _} $group] $check $tns]
    if { $wns < 0 } {
      fail [format "%s %s: WNS %.3f ns, TNS %.3f ns over %d endpoints" $group $check $wns $tns $violators]
    }
  }
}

# Read the cluster's own insertion from its Liberty
proc liberty_insertion { file } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach kind {min max} {
    if { [regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\}\]*?cell_rise\[^\}\]*?values\\s*\\(\\s*\"(\[-0-9.eE\]+)\"" $text -> value] } {
      dict set found $kind $value
    }
  }
  return $found
}

# Report insertion delay and skew per clock
if { $clocks eq "propagated" } {
  note "clock insertion delay and skew, late arrivals at the rising edge"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $clock -clock_pins]
    if { [llength $sinks] == 0 } {
      continue
    }
    set groups [dict create]
    foreach pin $sinks {
      # Leave out clock gates and macros, which are listed apart
      set cell_name [get_property [get_cells -of_objects $pin] ref_name]
      if { [string match "*dlclkp*" $cell_name] || ![string match "sky130_fd_sc_hd__*" $cell_name] } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        continue
      }
      set pin_name [get_full_name $pin]
      set level top
      foreach cluster $clusters {
        if { [string match "$cluster/*" $pin_name] } {
          set level $cluster
        }
      }
      dict lappend groups $level $arrival
      dict lappend groups all $arrival
    }
    if { ![dict exists $groups all] } {
      fail "$name reaches no register with a propagated arrival"
      continue
    }
    foreach cluster $clusters {
      # Take the first load inside the cluster as its pin arrival
      set pin_arrival ""
      if { [llength [get_nets -quiet $cluster/$name]] == 1 } {
        foreach pin [get_pins -of_objects [get_nets $cluster/$name]] {
          if { [get_property $pin direction] ne "input" } {
            continue
          }
          set arrival [get_property $pin arrival_max_rise]
          if { [string is double -strict $arrival] && abs($arrival) < 1e6
               && ($pin_arrival eq "" || $arrival < $pin_arrival) } {
            set pin_arrival $arrival
          }
        }
      }
      if { [dict exists $groups $cluster] } {
        set values [dict get $groups $cluster]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
        if { $pin_arrival ne "" } {
          puts [format "  %-9s %-11s pin %6.3f ns, flops %6.3f to %6.3f ns (mean %6.3f), inside the cluster %6.3f ns" \
            $name $cluster $pin_arrival $low $high $mean [expr { $mean - $pin_arrival }]]
          puts [format "FIGURE %s_%s_%s_pin_arrival_ns %.3f" $mode $corner $cluster $pin_arrival]
        } else {
          puts [format "  %-9s %-11s flops %6.3f to %6.3f ns (mean %6.3f)" $name $cluster $low $high $mean]
        }
      }
    }
    if { $cluster_lib ne "" && $name eq "core_clk" } {
      set insertion [liberty_insertion $cluster_lib]
      if { [dict size $insertion] == 0 } {
        note "no clock tree path in [file tail $cluster_lib]"
      } else {
        puts [format "  %-9s cluster Liberty insertion %s" $name \
          [join [lmap {kind value} $insertion { format "%s %.3f ns" $kind $value }] ", "]]
      }
    }
    if { [dict exists $groups top] } {
      set values [dict get $groups top]
      puts [format "  %-9s %-11s flops %6.3f to %6.3f ns (mean %6.3f)" $name top \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
    }
    set values [dict get $groups all]
    set skew [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
    puts [format "  %-9s all %d flops, skew %.3f ns" $name [llength $values] $skew]
    puts [format "FIGURE %s_%s_%s_skew_ns %.3f" $mode $corner $name $skew]
  }
  foreach pin [get_pins -quiet {u_adc/clk */u_macro/clk0 */u_macro/clk1}] {
    puts [format "  macro clock pin %-32s %6.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
} else {
  note "insertion delay and skew NOT MEASURED, the clocks are ideal"
}

if { $failures > 0 } {
  puts "flat_timing: $session FAIL, $failures failures"
  exit 1
}
puts "flat_timing: $session PASS"
exit 0

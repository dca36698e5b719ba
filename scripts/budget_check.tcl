# Cluster port budgets against flat timing

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set project [file normalize [file join [file dirname [info script]] ..]]
set flat_report [setting BUDGET_FLAT]
set budget_file [setting BUDGET_SDC $project/constraints/rda_cluster.budgets.sdc]
set out [setting BUDGET_OUT build/budgets]
set margin [setting BUDGET_MARGIN 0.5]
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "budget_check: FAIL $message"
}

proc note { message } {
  puts "budget_check: $message"
}

proc finish {} {
  global failures
  if { $failures > 0 } {
    puts "budget_check: FAIL, $failures failures"
    exit 1
  }
  puts "budget_check: PASS"
  exit 0
}

proc read_file { name } {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

if { $flat_report eq "" || ![file readable $flat_report] } {
  fail "no flat timing report '$flat_report' (BUDGET_FLAT)"
  finish
}
foreach file [list $budget_file $project/constraints/rda_cluster.func.sdc $project/constraints/rda_cluster.shift.sdc] {
  if { ![file readable $file] } {
    fail "cannot read $file"
    finish
  }
}

# Port groups, their ports as the budget file names them, and the mode that times them
# The scan ports are timed in the shift mode only, because the top holds scan_en low in func.
set groups {
  trk_in     in  func  {trk_in[*]}
  trk_out    out func  {trk_out[*]}
  cw         in  func  {cw_in[*] cw_valid}
  cfg_in     in  func  {cfg_we cfg_addr[*] cfg_wdata[*]}
  cfg_rdata  out func  {cfg_rdata[*]}
  mem_rdata  in  func  {mem_rdata0[*] mem_rdata1[*]}
  mem_write  out func  {mem_wdata[*] mem_wvalid mem_wacc}
  core_rst_n in  func  {core_rst_n}
  scan_in    in  shift {scan_in[*]}
  scan_out   out shift {scan_out[*]}
}
set clusters {u_cluster0 u_cluster1 u_cluster2 u_cluster3}
set corners {ss_100C_1v60 ff_n40C_1v95}

# Read the cluster's clock in each mode
foreach mode {func shift} {
  set text [read_file $project/constraints/rda_cluster.$mode.sdc]
  if { ![regexp -line {^create_clock -name core_clk -period ([0-9.]+) } $text -> period($mode)]
       || ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]$} $text -> setup_uncertainty($mode)]
       || ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks core_clk\]$} $text -> hold_uncertainty($mode)] } {
    fail "no core_clk period or uncertainty in rda_cluster.$mode.sdc"
    finish
  }
}

# Read the budgets
# Every line is a comment, the reference clock or a port delay of a known group, so that a
# budget that this check cannot read stops it.
set number 0
foreach line [split [read_file $budget_file] "\n"] {
  incr number
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" || $line eq {set core [at_mean_arrival core_clk]} } {
    continue
  }
  if { ![regexp {^set_(input|output)_delay \{\*\}\$core -(max|min) (-?[0-9.]+) \[get_ports \{?(.+?)\}?\]$} $line -> direction side value ports] } {
    fail "[file tail $budget_file]:$number: cannot read '$line'"
    continue
  }
  set found ""
  foreach {group group_direction mode group_ports} $groups {
    if { $ports eq $group_ports } {
      set found $group
      if { "${group_direction}put" ne $direction } {
        fail "[file tail $budget_file]:$number: $group takes an $direction delay"
      }
    }
  }
  if { $found eq "" } {
    fail "[file tail $budget_file]:$number: no port group for '$ports'"
    continue
  }
  if { [info exists budget($found,$side)] } {
    fail "[file tail $budget_file]:$number: a second -$side budget for $found"
  }
  set budget($found,$side) $value
}
foreach {group direction mode ports} $groups {
  foreach side {max min} {
    if { ![info exists budget($group,$side)] } {
      fail "no -$side budget for $group in [file tail $budget_file]"
    }
  }
}
if { $failures > 0 } {
  finish
}

# Read the flat figures
# PORT lines give arrival and required time at a cluster's port cells, late figures from the
# mean late clock arrival and early ones from the mean early arrival.
set flat_text [read_file $flat_report]
foreach line [split $flat_text "\n"] {
  if { [regexp {^PORT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> mode corner cluster group direction \
          late_arrival late_required early_arrival early_required cells] } {
    set port($mode,$corner,$cluster,$group) [list $late_arrival $late_required $early_arrival $early_required]
  } elseif { [regexp {^CHAIN (\S+) (\S+) channel_(\S+)_->_(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> mode corner west east launch between capture slack] } {
    lappend channel($corner) $between
  }
}

# Compare each budget with the flat figures
# An input budget is broken where the flat arrival comes later than the input delay, and an
# output budget where the flat required time comes before the cluster's share of the period
# ends. Hold budgets are broken where the flat early arrival comes before the -min input delay,
# or where the flat hold requirement lies beyond what the -min output delay asks.
file mkdir $out
set table {}
set missing 0
foreach {group direction mode ports} $groups {
  set period_ns $period($mode)
  set share_end [expr { $period_ns - $setup_uncertainty($mode) }]
  foreach corner $corners {
    foreach check {setup hold} {
      set row [list $group $direction $mode $corner $check]
      if { $check eq "setup" } {
        lappend row $budget($group,max)
      } else {
        lappend row $budget($group,min)
      }
      foreach cluster $clusters {
        if { ![info exists port($mode,$corner,$cluster,$group)] } {
          fail "no flat figures for $cluster $group in $mode at $corner"
          set missing 1
          lappend row {} {} {}
          continue
        }
        lassign $port($mode,$corner,$cluster,$group) late_arrival late_required early_arrival early_required
        if { $check eq "setup" } {
          set arrival $late_arrival
          set required $late_required
          if { $direction eq "in" } {
            set left [expr { $budget($group,max) - $late_arrival }]
          } else {
            set left [expr { $late_required - ($share_end - $budget($group,max)) }]
          }
        } else {
          set arrival $early_arrival
          set required $early_required
          if { $direction eq "in" } {
            set left [expr { $early_arrival - $budget($group,min) }]
          } else {
            set left [expr { ($hold_uncertainty($mode) - $budget($group,min)) - $early_required }]
          }
        }
        lappend row $arrival $required $left
        if { $left < 0 } {
          fail [format "%s %s %s at %s, %s: budget %.2f ns broken by %.3f ns" $cluster $group $mode $corner $check \
            [lindex $row 5] [expr { -$left }]]
        }
      }
      lappend table $row
    }
  }
}

if { $missing } {
  finish
}

# Derive budgets from the flat figures at ss
# The outside of a port keeps its flat use plus the margin, or half the flat slack where that is
# smaller, so that a short slack is split evenly and a flat miss is shared by both sides. A track
# budget is derived from the hop: launch half, channel and capture half of the four instances.
set derived {}
foreach {group direction mode ports} $groups {
  if { $group in {trk_in trk_out} } {
    continue
  }
  set share_end [expr { $period($mode) - $setup_uncertainty($mode) }]
  set outside -1e9
  set inside -1e9
  foreach cluster $clusters {
    lassign $port($mode,ss_100C_1v60,$cluster,$group) late_arrival late_required
    if { $direction eq "in" } {
      set outside [expr { max($outside, $late_arrival) }]
      set inside [expr { max($inside, $share_end - $late_required) }]
    } else {
      set outside [expr { max($outside, $share_end - $late_required) }]
      set inside [expr { max($inside, $late_arrival) }]
    }
  }
  set slack [expr { $share_end - $outside - $inside }]
  set value [expr { ceil(($outside + min($margin, $slack / 2.0)) * 10.0 - 1e-6) / 10.0 }]
  lappend derived [list $group $direction $budget($group,max) $outside $inside $slack $value]
}

# Derive hold budgets of the outputs from the flat figures at both corners
# An output whose outside needs the data held past the clock edge gets a negative -min delay
# with a margin of 0.1 ns. Inputs keep -min 0.0, which no flat early arrival breaks.
set hold_derived {}
foreach {group direction mode ports} $groups {
  if { $direction ne "out" } {
    continue
  }
  set hold_needed -1e9
  foreach corner $corners {
    foreach cluster $clusters {
      lassign $port($mode,$corner,$cluster,$group) late_arrival late_required early_arrival early_required
      set hold_needed [expr { max($hold_needed, $early_required - $hold_uncertainty($mode)) }]
    }
  }
  set value [expr { min(0.0, floor((-$hold_needed - 0.1) * 10.0 + 1e-6) / 10.0) }]
  lappend hold_derived [list $group $budget($group,min) $hold_needed $value]
}

# Split the hop
# Launch is the latest trk_out arrival, capture the earliest trk_in requirement, and the channel
# the largest pin-to-pin time of the three hops, each counted from its own cluster's clock.
set share_end [expr { $period(func) - $setup_uncertainty(func) }]
set launch -1e9
set capture -1e9
foreach cluster $clusters {
  lassign $port(func,ss_100C_1v60,$cluster,trk_out) late_arrival
  set launch [expr { max($launch, $late_arrival) }]
  if { $cluster ne "u_cluster0" } {
    lassign $port(func,ss_100C_1v60,$cluster,trk_in) late_arrival late_required
    set capture [expr { max($capture, $share_end - $late_required) }]
  }
}
if { ![info exists channel(ss_100C_1v60)] || [llength $channel(ss_100C_1v60)] != 3 } {
  fail "no figures for the three channels at ss"
  finish
}
set between [tcl::mathfunc::max {*}$channel(ss_100C_1v60)]
set slack [expr { $share_end - $launch - $between - $capture }]
set launch_share [expr { $launch + min($margin, $slack / 2.0) }]
set trk_out_value [expr { ceil(($share_end - $launch_share) * 10.0 - 1e-6) / 10.0 }]
set trk_in_value [expr { ceil(($launch_share + $between) * 10.0 - 1e-6) / 10.0 }]
lappend derived [list trk_out out $budget(trk_out,max) [expr { $between + $capture }] $launch $slack $trk_out_value]
lappend derived [list trk_in in $budget(trk_in,max) [expr { $launch + $between }] $capture $slack $trk_in_value]

# Check the hop sum of the budgets in force
set hop_launch [expr { $share_end - $budget(trk_out,max) }]
set hop_channel [expr { $budget(trk_in,max) - $hop_launch }]
set hop_capture [expr { $share_end - $budget(trk_in,max) }]
set hop_sum [expr { $hop_launch + $hop_channel + $hop_capture + $setup_uncertainty(func) }]
note [format "hop budgets: launch %.2f, channel %.2f (flat %.3f), capture %.2f, uncertainty %.2f, sum %.2f of %.2f ns" \
  $hop_launch $hop_channel $between $hop_capture $setup_uncertainty(func) $hop_sum $period(func)]
if { $hop_channel < $between } {
  fail [format "the track budgets leave the channel %.3f ns, the flat channel takes %.3f ns" $hop_channel $between]
}

# Write the table
set text "Cluster port budgets against flat timing\n\n"
append text "Flat figures: [file normalize $flat_report]\n"
append text "Budgets: [file normalize $budget_file]\n"
append text "Times in ns from each instance's mean clock arrival, late for setup and early for hold.\n"
append text "Margin: budget minus flat arrival for inputs, flat required time minus the cluster's share for outputs.\n\n"
set header [format "%-10s %-3s %-5s %-13s %-5s %6s" group dir mode corner check budget]
foreach cluster $clusters {
  append header [format " | %-22s" "$cluster arr/req/margin"]
}
append text "$header\n"
foreach row $table {
  lassign $row group direction mode corner check value
  set line [format "%-10s %-3s %-5s %-13s %-5s %6.2f" $group $direction $mode $corner $check $value]
  foreach {arrival required left} [lrange $row 6 end] {
    if { $arrival eq "" } {
      append line [format " | %-22s" "no figures"]
    } else {
      append line [format " | %6.3f %6.3f %+7.3f " $arrival $required $left]
    }
  }
  append text "$line\n"
}
append text "\nDerived setup budgets (ss, margin $margin ns)\n"
append text [format "%-10s %-3s %8s %10s %10s %10s %8s\n" group dir present outside inside slack derived]
foreach row $derived {
  append text [format "%-10s %-3s %8.2f %10.3f %10.3f %10.3f %8.2f\n" {*}$row]
}
append text "\nDerived hold budgets of the outputs (ss and ff, margin 0.1 ns)\n"
append text [format "%-10s %8s %10s %8s\n" group present needed derived]
foreach row $hold_derived {
  append text [format "%-10s %8.2f %10.3f %8.2f\n" {*}$row]
}
append text [format "\nHop at ss: flat launch %.3f, channel %.3f, capture %.3f ns, slack %.3f ns\n" $launch $between $capture \
  [expr { $share_end - $launch - $between - $capture }]]
set handle [open $out/budgets.rpt w]
puts -nonewline $handle $text
close $handle
puts -nonewline $text

# Write the table as reStructuredText
set rst "Cluster port budgets against flat timing\n"
append rst "========================================\n\n"
append rst ".. list-table::\n   :header-rows: 1\n\n"
append rst "   * - Ports\n     - Check\n     - Corner\n     - Budget (ns)\n"
foreach cluster $clusters {
  append rst "     - ``$cluster`` arrival / required / margin (ns)\n"
}
foreach row $table {
  lassign $row group direction mode corner check value
  append rst "   * - ``$group`` ($mode)\n     - $check\n     - $corner\n     - [format %.2f $value]\n"
  foreach {arrival required left} [lrange $row 6 end] {
    if { $arrival eq "" } {
      append rst "     - no figures\n"
    } else {
      append rst [format "     - %.3f / %.3f / %+.3f\n" $arrival $required $left]
    }
  }
}
set handle [open $out/budgets.rst w]
puts -nonewline $handle $rst
close $handle
note "table in $out/budgets.rpt and $out/budgets.rst"
finish

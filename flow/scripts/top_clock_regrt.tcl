# Core clock groups at global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_PROBE_ODB) 4_cts.sdc
source [file join [file dirname [info script]] grt_setup.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

proc group_arrival { group } {
  if { $group eq "clusters" } {
    return [cluster_register_arrival]
  }
  lassign [clock_fanout core_clk_${group}_out] - registers
  return [mean_arrival $registers]
}

proc rebalance_clock_groups { } {
  set edits {}
  set roots [dict create north core_clk_north south core_clk_south clusters {core_clk_spine_west core_clk_spine_east}]
  set_propagated_clock [all_clocks]
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  set arrivals [dict create]
  dict for { group - } $roots {
    dict set arrivals $group [group_arrival $group]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "Clock groups at global route: north %.3f, south %.3f, clusters %.3f ns" \
    [dict get $arrivals north] [dict get $arrivals south] [dict get $arrivals clusters]]
  dict for { group group_roots } $roots {
    set added 0
    while { $added < 6 && [set gap [expr { $latest - [group_arrival $group] }]] > 0.15 } {
      set cell [expr { $gap > 0.9 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" :
                       $gap > 0.45 ? "sky130_fd_sc_hd__clkdlybuf4s25_2" : "sky130_fd_sc_hd__clkbuf_2" }]
      global_route -start_incremental
      set inserted {}
      foreach root $group_roots {
        set name ${root}_regrt[incr ::clock_delay_cells]
        lappend inserted [delay_root $root $cell $name]
        lappend edits [list delay_root $root $cell $name]
      }
      global_connect
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      incr added
      if { [group_arrival $group] - $latest > 0.12 } {
        global_route -start_incremental
        foreach inst $inserted {
          undo_buffer $inst
        }
        set edits [lrange $edits 0 end-[llength $inserted]]
        global_route -end_incremental
        estimate_parasitics -global_routing
        incr added -1
        break
      }
    }
    puts [format "  %-8s %d delay cells on each root, mean arrival %.3f ns against %.3f" $group $added \
      [group_arrival $group] $latest]
  }
  return $edits
}

set ::clock_delay_cells 0
set edits [rebalance_clock_groups]
set channel [open $::env(CLOCK_EDITS) w]
foreach edit $edits {
  puts $channel $edit
}
close $channel
puts "Clock edits: [llength $edits] delay cells, in $::env(CLOCK_EDITS)"

# Clock tree helpers

# Walk a clock net down to its registers
# Returns the nets met on the way (ungated only), the register clock pins, gated ones included, and
# the register clock pins that no clock gate drives.
proc clock_fanout { net_name } {
  set block [ord::get_db_block]
  set nets {}
  set registers {}
  set free_registers {}
  set queue [list [list [$block findNet $net_name] 0]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if { !$gated } {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match *dlclkp* $master] } {
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } elseif { [regexp {clkbuf|clkinv|__buf_|__inv_|clkdlybuf} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [list [$output getNet] $gated]
          }
        }
      } elseif { ![[$inst getMaster] isBlock] } {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend registers $pin
        if { !$gated } {
          lappend free_registers $pin
        }
      }
    }
  }
  return [list $nets $registers $free_registers]
}

# Latest arrival of the rising clock edge at a pin, in ns, over both corners
proc clock_arrival { pin_name } {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { $latest eq "" || [$path arrival] > $latest } {
      set latest [$path arrival]
    }
  }
  $paths finish
  if { $latest eq "" } {
    utl::error FLW 972 "No rising clock reaches $pin_name."
  }
  return [expr { $latest * 1e9 }]
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [clock_arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Even out the gated branches
# The tree builder balances each gated net on its own, so a gate whose registers land early gets
# delay cells on its clock input, and one whose registers land late takes its clock a level higher.
# Gates on nets that match skip_pattern keep their branch.
proc even_out_gates { target delay_cell skip_pattern tolerance } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach gate [$block getInsts] {
    if { ![string match *dlclkp* [[$gate getMaster] getName]] } {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set clock_pin [$gate findITerm CLK]
    if { $gated_net eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match $skip_pattern [[$clock_pin getNet] getName]] } {
      continue
    }
    lassign [clock_fanout [$gated_net getName]] - gated_registers
    if { [llength $gated_registers] == 0 } {
      continue
    }
    set gap [expr { $target - [mean_arrival $gated_registers] }]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $gap < -$tolerance && $driver ne "" && [string match *clkbuf* [[$driver getMaster] getName]] } {
      set upper [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      estimate_parasitics -placement
    }
    set added 0
    while { $added < 6 && [set shortfall [expr { $target - [mean_arrival $gated_registers] }]] > $tolerance } {
      set cell [expr { $shortfall > 0.8 ? $delay_cell : "sky130_fd_sc_hd__clkbuf_2" }]
      lassign [$gate getLocation] x y
      set name core_clk_gate_delay[incr ::clock_delay_cells]
      insert_buffer -buffer_cell $cell -load_pins [list [$gate getName]/CLK] \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 3 }]] -buffer_name $name -net_name ${name}_out
      estimate_parasitics -placement
      incr added
    }
    puts [format "  gate %-44s %4d registers, %+.3f ns off before, %+.3f after" [$gate getName] [llength $gated_registers] \
      [expr { -$gap }] [expr { [mean_arrival $gated_registers] - $target }]]
  }
}

# Mean clock arrival of the cluster registers, in ns
# The cluster registers see the pin arrival plus the cluster's own insertion from its Liberty view.
# The view's clock tree path spans the cluster's earliest to latest register, so its centre stands
# for their mean, as in the project's clock report. Aimed at the maximum, the top registers came
# out 1.07 ns after the cluster registers at ss (tc-3).
proc cluster_register_arrival { } {
  set insertion ""
  foreach library $::env(SLOW_LIB_FILES) {
    if { [string match *rda_cluster* [file tail $library]] } {
      set channel [open $library]
      set text [read $channel]
      close $channel
      set paths {}
      foreach kind { min max } {
        set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\}\]*?cell_rise\[^\}\]*?values\\s*\\(\\s*\"(\[-0-9.eE\]+)\""
        if { [regexp $pattern $text -> value] } {
          lappend paths $value
        }
      }
      if { [llength $paths] == 2 } {
        set insertion [expr { ([lindex $paths 0] + [lindex $paths 1]) / 2.0 }]
      }
    }
  }
  if { $insertion eq "" } {
    utl::error FLW 971 "No minimum and maximum clock tree path found for the cluster's core_clk pin."
  }

  # Take the registers' mean arrival where the views record it
  foreach library $::env(SLOW_LIB_FILES) {
    set record "[file rootname $library].insertion"
    if { [string match *rda_cluster* [file tail $library]] && [file exists $record] } {
      set channel [open $record]
      set insertion [lindex [read $channel] 0]
      close $channel
      puts "Cluster insertion from $record"
    }
  }
  set cluster_pins {}
  foreach index { 0 1 2 3 } {
    lappend cluster_pins u_cluster$index/core_clk
  }
  set pin_arrivals {}
  foreach pin $cluster_pins {
    lappend pin_arrivals [format %.3f [clock_arrival $pin]]
  }
  set target [expr { [mean_arrival $cluster_pins] + $insertion }]
  puts "Cluster clock pins at $pin_arrivals ns, cluster registers at [format %.3f $target] ns (insertion $insertion)"
  return $target
}

# Take out a buffer that insert_buffer put in, joining its loads to its input net again
proc undo_buffer { inst } {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$in_net getITerms] {
    $iterm disconnect
    $iterm connect $out_net
  }
  odb::dbNet_destroy $in_net
}

# Put a buffer in front of a clock buffer's input, one row above it
# insert_buffer stops on a division by zero in the detailed placer before the stage has legalized
# anything, so the cell is made in the database and legalized afterwards.
proc delay_root { root cell name } {
  set block [ord::get_db_block]
  set inst [$block findInst $root]
  set input [$inst findITerm A]
  set in_net [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set out_net [odb::dbNet_create $block ${name}_out]
  $out_net setSigType CLOCK
  [$buffer findITerm A] connect $in_net
  $input disconnect
  $input connect $out_net
  [$buffer findITerm X] connect $out_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x [expr { $y + [[$inst getMaster] getHeight] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

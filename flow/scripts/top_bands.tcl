# Top placement bands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um { value } {
  return [expr { int(round($value * [[ord::get_db_block] getDbUnitsPerMicron])) }]
}

proc macro_box { master_pattern name_pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 951 "No macro matches $master_pattern $name_pattern."
}

# Push a cell off the macros and hard blockages that cover it, to the nearest side inside its box
proc clear_of_macros { x y width height box } {
  lassign $box x0 y0 x1 y1
  set gap [um 2]
  for { set pass 0 } { $pass < 2 } { incr pass } {
    foreach macro $::blocked_boxes {
      lassign $macro mx0 my0 mx1 my1
      if { $x + $width <= $mx0 || $x >= $mx1 || $y + $height <= $my0 || $y >= $my1 } {
        continue
      }
      set best {}
      foreach candidate [list [list [expr { $mx0 - $width - $gap }] $y] [list [expr { $mx1 + $gap }] $y] \
                              [list $x [expr { $my0 - $height - $gap }]] [list $x [expr { $my1 + $gap }]]] {
        lassign $candidate cx cy
        if { $cx < $x0 || $cx + $width > $x1 || $cy < $y0 || $cy + $height > $y1 } {
          continue
        }
        set distance [expr { abs($cx - $x) + abs($cy - $y) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $cx $cy]
        }
      }
      if { $best ne "" } {
        lassign $best - x y
      }
    }
  }
  return [list $x $y]
}

# Move the cells that global placement left outside their box into it
# A moved cell goes near the mean position of what it drives or reads that already lies in the box,
# or of the macro and port pins on its nets. Cells with neither wait for a later pass, and the last
# ones go to the nearest point of the box. Each is offset by up to the spread, because cells that
# share one mean would otherwise form a pile that the detailed placer only pushes aside.
proc keep_inside { name box insts { spread 60 } } {
  if { [llength $insts] == 0 } {
    utl::error FLW 952 "Box $name has no cells."
  }
  lassign $box x0 y0 x1 y1
  set outside {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
      lappend outside $inst
      set ::settled([$inst getName]) 0
    } else {
      set ::settled([$inst getName]) 1
    }
  }
  set moved [llength $outside]
  set reach [expr { $spread * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set offset 0
  for { set pass 0 } { $pass < 6 && [llength $outside] } { incr pass } {
    set waiting {}
    foreach inst $outside {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getITermCount] > 40 } {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if { [[$other_inst getMaster] isBlock] } {
            lassign [$other getAvgXY] - x y
          } elseif { [info exists ::settled($other_name)] && $::settled($other_name) && $other_inst ne $inst } {
            lassign [$other_inst getLocation] x y
          } else {
            continue
          }
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set pin [$bterm getBBox]
          set sum_x [expr { $sum_x + ([$pin xMin] + [$pin xMax]) / 2 }]
          set sum_y [expr { $sum_y + ([$pin yMin] + [$pin yMax]) / 2 }]
          incr count
        }
      }
      if { $count == 0 && $pass < 5 } {
        lappend waiting $inst
        continue
      }
      if { $count == 0 } {
        lassign [$inst getLocation] sum_x sum_y
        set count 1
      }
      incr offset
      set x [expr { int($sum_x / $count) + ($offset * 7919) % (2 * $reach) - $reach }]
      set y [expr { int($sum_y / $count) + ($offset * 4973) % (2 * $reach) - $reach }]
      set x [expr { min(max($x, $x0), $x1 - [[$inst getMaster] getWidth]) }]
      set y [expr { min(max($y, $y0), $y1 - [[$inst getMaster] getHeight]) }]
      $inst setLocation $x $y
      set ::settled([$inst getName]) 1
    }
    set outside $waiting
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "  %-16s %5d cells, %5d moved into (%.0f %.0f) (%.0f %.0f)" $name [llength $insts] $moved \
    [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
}

# Move the cells that global placement left outside their box into it as one group
# The group takes one translation, the least that brings its outline into the box, or its centre
# where it is larger. Moved cell by cell, such a group was clamped at the box edge into piles of
# over 80%, and scattered, its address generators were torn apart.
proc move_group { name box insts } {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
      lappend group $inst
    }
  }

  # Leave a few strays to the cell-by-cell move
  if { 4 * [llength $group] < [llength $insts] } {
    keep_inside $name $box $insts 120
    return
  }
  foreach inst $insts {
    set ::settled([$inst getName]) 1
  }

  # Find the group's outline without its outermost cells
  # A few cells that the placer left in a channel set the outline of the whole group, which then
  # moved 156 um north onto its SRAM, and 489 cells pushed off the SRAM piled up at its south edge
  # at 141% (tq-7 probe). The outline spans the 5th to the 95th percentile on each axis, and the
  # cells outside it are clamped into the box.
  set lows_x {}
  set lows_y {}
  set highs_x {}
  set highs_y {}
  foreach inst $group {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set in_group([$inst getName]) 1
    lappend lows_x $x
    lappend lows_y $y
    lappend highs_x [expr { $x + [$master getWidth] }]
    lappend highs_y [expr { $y + [$master getHeight] }]
  }
  set last [expr { [llength $group] - 1 }]
  set low_index [expr { $last / 20 }]
  set high_index [expr { $last - $last / 20 }]
  set gx0 [lindex [lsort -integer $lows_x] $low_index]
  set gy0 [lindex [lsort -integer $lows_y] $low_index]
  set gx1 [lindex [lsort -integer $highs_x] $high_index]
  set gy1 [lindex [lsort -integer $highs_y] $high_index]
  set centre_x [expr { ($gx0 + $gx1) / 2 }]
  set centre_y [expr { ($gy0 + $gy1) / 2 }]

  # Translate by the least that fits the outline, else the centre
  set shift {}
  foreach { low high box_low box_high centre } [list $gx0 $gx1 $x0 $x1 $centre_x $gy0 $gy1 $y0 $y1 $centre_y] {
    if { $high - $low <= $box_high - $box_low } {
      lappend shift [expr { max($box_low - $low, 0) + min($box_high - $high, 0) }]
    } else {
      lappend shift [expr { min(max($centre, $box_low), $box_high) - $centre }]
    }
  }
  lassign $shift shift_x shift_y

  # Sum the cell area of the rest of the design in 50 um bins
  set bin [expr { 50 * $dbu }]
  array set base {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [info exists in_group([$inst getName])] } {
      continue
    }
    lassign [$inst getLocation] x y
    set key "[expr { $x / $bin }],[expr { $y / $bin }]"
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    set base($key) [expr { [info exists base($key)] ? $base($key) + $area : $area }]
  }

  # Scale the offsets from the centre no further than the bins need
  # Scales nearest 1 come first. Every bin that takes cells of the group must stay within 60% of its
  # free area, and where no scale achieves this the lowest peak is taken.
  set best {}
  foreach scale { 1.0 1.05 0.95 1.1 0.9 1.15 0.85 1.2 0.8 1.3 0.75 1.4 0.7 1.5 } {
    array unset load
    array set load [array get base]
    array unset touched
    set places {}
    set pushed 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set width [$master getWidth]
      set height [$master getHeight]
      set new_x [expr { int($centre_x + $shift_x + $scale * ($x - $centre_x)) }]
      set new_y [expr { int($centre_y + $shift_y + $scale * ($y - $centre_y)) }]
      set fit_x [expr { min(max($new_x, $x0), $x1 - $width) }]
      set fit_y [expr { min(max($new_y, $y0), $y1 - $height) }]
      lassign [clear_of_macros $fit_x $fit_y $width $height $box] fit_x fit_y
      if { $fit_x != $new_x || $fit_y != $new_y } {
        incr pushed
      }
      lappend places $fit_x $fit_y
      set key "[expr { $fit_x / $bin }],[expr { $fit_y / $bin }]"
      set area [expr { double($width) * $height }]
      set load($key) [expr { [info exists load($key)] ? $load($key) + $area : $area }]
      set touched($key) 1
    }
    set peak 0.0
    set peak_bin {}
    foreach key [array names touched] {
      lassign [split $key ,] bin_x bin_y
      set free [free_area [expr { $bin_x * $bin }] [expr { $bin_y * $bin }] $bin]
      if { $free >= 0.1 * $bin * $bin && $load($key) / $free > $peak } {
        set peak [expr { $load($key) / $free }]
        set peak_bin [list [expr { $bin_x * 50 }] [expr { $bin_y * 50 }]]
      }
    }
    if { $best eq "" || $peak < [lindex $best 0] } {
      set best [list $peak $scale $pushed $places $peak_bin]
    }
    if { $peak <= 0.6 } {
      break
    }
  }

  lassign $best peak scale pushed places peak_bin
  foreach inst $group { x y } $places {
    $inst setLocation $x $y
  }
  puts [format "  %-16s %5d cells, %5d moved as one group by (%.0f %.0f) um at scale %.2f, %d pushed, peak bin %.0f%% at (%d %d)" \
    $name [llength $insts] [llength $group] [expr { $shift_x / double($dbu) }] [expr { $shift_y / double($dbu) }] \
    $scale $pushed [expr { 100 * $peak }] {*}$peak_bin]
}

# Free area of a square bin, less the macros and hard blockages over it
proc free_area { x y size } {
  set free [expr { double($size) * $size }]
  foreach blocked $::blocked_boxes {
    lassign $blocked bx0 by0 bx1 by1
    set width [expr { min($x + $size, $bx1) - max($x, $bx0) }]
    set height [expr { min($y + $size, $by1) - max($y, $by0) }]
    if { $width > 0 && $height > 0 } {
      set free [expr { $free - double($width) * $height }]
    }
  }
  return $free
}

# Collect the free standard cells whose names match a pattern
proc cells_matching { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Band edges from the placed macros
set cluster_boxes {}
for { set index 0 } { $index < 4 } { incr index } {
  lappend cluster_boxes [macro_box rda_cluster "*u_cluster$index"]
}
set sram_boxes {}
for { set index 0 } { $index < 4 } { incr index } {
  lappend sram_boxes [macro_box sky130_sram_2kbyte_1rw1r_32x512_8 "*u_ramunit$index/*"]
}
set row_bottom [[lindex $cluster_boxes 0] yMin]
set row_top [[lindex $cluster_boxes 0] yMax]
set sram_bottom [[lindex $sram_boxes 0] yMin]
set sram_top [[lindex $sram_boxes 0] yMax]
set low_word [macro_box sky130_sram_1kbyte_1rw1r_32x256_8 "*u_cwmem0*"]
set high_word [macro_box sky130_sram_1kbyte_1rw1r_32x256_8 "*u_cwmem1*"]
set adc [macro_box dual_adc12 u_adc]
set adc_keepout_north [expr { [$adc yMax] + [um $::env(TOP_ADC_KEEPOUT)] }]

# Collect the macros and hard blockages
set ::blocked_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend ::blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Keep each RAM unit beside port 0 of its own SRAM
# Left free, the placer pulled half of each RAM unit into the south band, and every such net then
# had to cross the cluster row through the channels. Fences would do this inside the placer, but
# its regions diverged here (GPL-0304). A unit with few stray cells moves them one by one, spread
# over 120 um, because at 60 um they formed piles that overflowed global routing. Each box also
# takes the gap west of its SRAM, where the placer puts the logic of the port 0 pins on the SRAM's
# west edge.
for { set index 0 } { $index < 4 } { incr index } {
  set sram [lindex $sram_boxes $index]
  if { $index == 0 } {
    set x0 [$core xMin]
  } else {
    set x0 [expr { [[lindex $sram_boxes [expr { $index - 1 }]] xMax] + [um 2] }]
  }
  move_group ram_unit$index [list $x0 [expr { $row_top + [um 4] }] [$sram xMax] $sram_top] \
    [cells_matching "u_ramunit$index/*"]
}

# Put the crossing-bus stages at their own ends of the band
set xbus_top [expr { [$core yMax] - [um $::env(TOP_FABRIC_BAND)] }]
set xbus_bottom [expr { $xbus_top - [um $::env(TOP_XBUS_BAND)] }]
# Each stage must stay within 100 um of its edge (the plan, Crossing bus). Legalization moved two
# flops of 80 um boxes up to 23.8 um further (xbus_placement on tq-10b), so the boxes are 60 um.
set stage_length [um 60]
keep_inside xbus_west [list [$core xMin] $xbus_bottom [expr { [$core xMin] + $stage_length }] $xbus_top] \
  [cells_matching u_xbus_west/*]
keep_inside xbus_east [list [expr { [$core xMax] - $stage_length }] $xbus_bottom [$core xMax] $xbus_top] \
  [cells_matching u_xbus_east/*]

# Sort the distribution registers by the cluster they serve
# Bits are flattened from the packed arrays, so the control word has 64 bits a cluster, a RAM-unit
# field 4 and a loop event 3.
array set bits_per_cluster { cluster_cw 64 ram_field 4 ram_event 3 cluster_cw_valid 1 ram_clear 1 }
foreach index { 0 1 2 3 } {
  set distribution($index) {}
}
foreach inst [cells_matching u_seq/*] {
  if { [regexp {^u_seq/([a-z_]+)\\?\[([0-9]+)\\?\]} [$inst getName] -> word bit] && [info exists bits_per_cluster($word)] } {
    lappend distribution([expr { $bit / $bits_per_cluster($word) }]) $inst
  }
}

# Put each register that drives a pin of the cluster right below that pin
# Global placement draws them towards the sequencer, and a register already inside the box stays
# where it is, so one into u_cluster3 stood 830.4 um from its pin (tq-16 probe). The placer's buffers
# between a register and its pin go with it. The cells take turns in three rows, so that the
# legalizer has room beside each.
proc under_cluster_pins { index box insts } {
  lassign $box x0 y0 x1 y1
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set placed 0
  foreach inst $insts {
    # Follow the placer's buffers from the register to the pin, and move them with it
    set pin_x {}
    set chain [list $inst]
    set driver $inst
    for { set depth 0 } { $depth < 6 && $pin_x eq "" && $driver ne "" } { incr depth } {
      set next ""
      foreach iterm [$driver getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set load_inst [$load getInst]
          if { [$load_inst getName] eq "u_cluster$index" } {
            lassign [$load getAvgXY] - pin_x -
          } elseif { [string match sky130_fd_sc_hd__buf_* [[$load_inst getMaster] getName]] } {
            set next $load_inst
          }
        }
      }
      if { $pin_x eq "" && $next ne "" } {
        lappend chain $next
      }
      set driver $next
    }
    if { $pin_x eq "" } {
      continue
    }
    foreach cell $chain {
      set width [[$cell getMaster] getWidth]
      set x [expr { min(max($pin_x - $width / 2, $x0), $x1 - $width) }]
      set y [expr { $y1 - (1 + $placed % 3) * $row_height }]
      $cell setLocation $x [expr { max($y, $y0) }]
      incr placed
    }
  }
  puts "  distribution$index: $placed registers and buffers below their cluster pins"
}

# Place each set below its cluster's control-word pins
# The sets of u_cluster1 and u_cluster2 stand in the channel above the control SRAMs. The control
# word and its valid bit enter over the whole south edge of the cluster, between the configuration
# pins, so each box spans the cluster's width, and a register that drives a cluster pin goes below it. With
# boxes from 440 to 820 um of the cluster's width, the entry stage into u_cluster0 ran 759.8 um
# (cw_valid, tq-10b) and 664.0 um (cw_in[1], tq-15) over its 600 um limit. The bands stay north of
# the ADC's keep-out.
set control_top [expr { max([$low_word yMax], [$high_word yMax]) + [um 2] }]
set corridor_top [expr { $row_bottom - [um 2] }]
set distribution_depth [um 60]
for { set index 0 } { $index < 4 } { incr index } {
  set cluster [lindex $cluster_boxes $index]
  set x0 [$cluster xMin]
  set x1 [$cluster xMax]
  set y0 [expr { max($row_bottom - $distribution_depth, $adc_keepout_north) }]
  if { $index == 1 || $index == 2 } {
    set y0 $control_top
  }
  keep_inside distribution$index [list $x0 $y0 $x1 $corridor_top] $distribution($index)
  under_cluster_pins $index [list $x0 $y0 $x1 $corridor_top] $distribution($index)
}

# Keep the rest of the sequencer in the south band between the control SRAMs
# Global placement drew its loop and wait logic north, and every net of its own then crossed the
# cluster row.
set sequencer {}
foreach inst [cells_matching u_seq/*] {
  if { ![regexp {^u_seq/([a-z_]+)\\?\[} [$inst getName] -> word] || ![info exists bits_per_cluster($word)] } {
    lappend sequencer $inst
  }
}
set sequencer_box [list [$low_word xMin] [$core yMin] [$high_word xMax] [expr { $row_bottom - [um 2] }]]
move_group sequencer $sequencer_box $sequencer

# Keep the register bank in the gap between the control SRAMs
# Its program, loop, cluster and ADC registers and the control-SRAM port are all read in the
# south band, so only the bridge's request and the bank's answer cross the cluster row. Over 300
# of its nets go to the sequencer, so it shares the gap with it.
# The sequencer and the bank move as groups, like the RAM units: moved cell by cell (tq-3), 762
# cells of the bank and 415 of the sequencer were piled beside their neighbours in the gap between
# the control SRAMs, up to 88% in 50 um squares, where global routing overflowed on met2.
move_group register_bank [list [expr { [$low_word xMax] + [um 2] }] [$core yMin] \
  [expr { [$high_word xMin] - [um 2] }] [expr { $row_bottom - [um 2] }]] [cells_matching u_regbank/*]

# Put the input FIFO's read side beside the register bank
# The FIFO's write side and storage stay in the fabric band by the stream pins. Its read pointer,
# the write pointer's synchronizer and the valid and count logic take the bank's FIFO-load pop and
# the sequencer's reservation in the same core cycle, so with the whole FIFO in the north both
# crossed the die twice in that cycle (tq-14: -1.692 ns from rd_bin into rd_gray at ss). The read
# side is every core-clock register of the FIFO (the registered valid flag too, without which its
# compare, the pop and the pointer logic stayed north and global routing overflowed by 1,728 over
# the cluster row in tq-22's first placement) and each gate whose inputs come only from those
# registers or from outside the FIFO; the storage's read multiplexer, which also reads the
# fabric-clock storage, stays free. Only the Gray pointers and the read data then cross the die.
# The cell that drives a net, seen through the buffers that placement and repair put in
# Those buffers carry top-level names, so without this a gate fed by the storage's read multiplexer
# through a buffer counted as fed from outside the FIFO: in tq-19's first placement the read data's
# zeroing gates went south with the read side, and their 32 nets to the RAM units crossed the
# cluster row (global route 1,854 overflow, against 45 in tq-19a).
proc source_cell { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set input [$driver findITerm A]
    if { ![string match "*__buf_*" [[$driver getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return [$driver getName]
}

proc fifo_read_side { prefix } {
  set block [ord::get_db_block]
  set members {}
  array set read_side {}
  set candidates {}
  foreach inst [cells_matching "$prefix/*"] {
    set name [$inst getName]
    if { [regexp "^$prefix/(u_wr_gray_sync/|rd_nonempty_q|(rd_bin|rd_gray|wr_gray_late|wr_bin_late)\\\\?\\\[)" $name] } {
      set read_side($name) 1
      lappend members $inst
    } elseif { ![[$inst getMaster] isSequential] } {
      lappend candidates $inst
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 953 "No read-side registers found in $prefix."
  }
  set changed 1
  while { $changed } {
    set changed 0
    set waiting {}
    foreach inst $candidates {
      set accepted 1
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        set driver_name [source_cell $net]
        if { [string match "$prefix/*" $driver_name] && ![info exists read_side($driver_name)] } {
          set accepted 0
        }
      }
      if { $accepted } {
        set read_side([$inst getName]) 1
        lappend members $inst
        set changed 1
      } else {
        lappend waiting $inst
      }
    }
    set candidates $waiting
  }

  # Leave out the gates that serve only the storage's read multiplexer, such as the decoders of
  # the read address, so that they stay beside the multiplexer
  set changed 1
  while { $changed } {
    set changed 0
    set kept {}
    foreach inst $members {
      if { [[$inst getMaster] isSequential] } {
        lappend kept $inst
        continue
      }
      set serves 0
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        set net [$iterm getNet]
        if { [llength [$net getBTerms]] > 0 } {
          set serves 1
        }
        foreach load [$net getITerms] {
          set load_name [[$load getInst] getName]
          if { [$load isInputSignal] && (![string match "$prefix/*" $load_name] || [info exists read_side($load_name)]) } {
            set serves 1
          }
        }
      }
      if { $serves } {
        lappend kept $inst
      } else {
        unset read_side([$inst getName])
        set changed 1
      }
    }
    set members $kept
  }
  return $members
}
keep_inside in_fifo_read [list [expr { [$low_word xMax] + [um 2] }] [$core yMin] \
  [expr { [$high_word xMin] - [um 2] }] [expr { $row_bottom - [um 2] }]] [fifo_read_side u_in_fifo] 40

# Bring back cells stranded on the far side of the cluster row
# Buffers from timing-driven global placement, and a few registers, stay where their neighbours
# stood before the boxes moved them, so each of their nets crossed the row twice. A cell whose
# every neighbour lies on the other side goes to the mean position of those neighbours.
proc row_side { y } {
  if { $y < $::row_bottom } {
    return south
  } elseif { $y > $::row_top } {
    return north
  }
  return row
}

set ::row_bottom $row_bottom
set ::row_top $row_top
set south_box [list [$core xMin] [$core yMin] [$core xMax] [expr { $row_bottom - [um 2] }]]
set north_box [list [$core xMin] [expr { $row_top + [um 2] }] [$core xMax] [$core yMax]]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set returned 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "FIRM" } {
      continue
    }
    lassign [$inst getLocation] x y
    set own [row_side $y]
    set sides {}
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        if { [[$other_inst getMaster] isBlock] } {
          lassign [$other getAvgXY] - other_x other_y
        } else {
          lassign [$other_inst getLocation] other_x other_y
        }
        lappend sides [row_side $other_y]
        set sum_x [expr { $sum_x + $other_x }]
        set sum_y [expr { $sum_y + $other_y }]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        lappend sides [row_side [$pin yMin]]
        set sum_x [expr { $sum_x + [$pin xMin] }]
        set sum_y [expr { $sum_y + [$pin yMin] }]
        incr count
      }
    }
    set sides [lsort -unique $sides]
    if { $own eq "row" || [llength $sides] != 1 || $sides eq $own || $sides eq "row" } {
      continue
    }
    set box [expr { $sides eq "south" ? $south_box : $north_box }]
    lassign $box x0 y0 x1 y1
    set x [expr { min(max(int($sum_x / $count), $x0), $x1 - [$master getWidth]) }]
    set y [expr { min(max(int($sum_y / $count), $y0), $y1 - [$master getHeight]) }]
    $inst setLocation {*}[clear_of_macros $x $y [$master getWidth] [$master getHeight] $box]
    incr returned
  }
  puts "  pass $pass returned $returned stranded cells across the cluster row"
  if { $returned == 0 } {
    break
  }
}

# Put each port's buffer beside its pin
# Global placement puts the port buffers between the pins and the cells that the boxes above then
# move, so the buffers stay where those cells stood. In tq-16, 130 of 201 port buffers lay more
# than 300 um from their pins and 39 about 2 mm: the crossing bus's output buffers sat in the middle
# of the die, so each output ran there and back, up to 3.1 ns of slew at xbus_out at ss (limit
# 1.5), and input buffers drove up to 600 fF. Each buffer goes to the core point nearest its pin,
# clear of the macros; the repair after placement then buffers the wire from there to its logic.
# The buffer is whichever one the port's net holds, since timing-driven placement replaces many of
# the port buffers with its own (in tq-20 every crossing-bus output was driven by a placement
# buffer, 149 output ports from over 500 um away).
set moved_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set loads [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![string match "*__buf_*" [$master getName]] } {
      continue
    }
    if { [$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal] } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" && ([$iterm isOutputSignal] || $loads != 1) } {
      continue
    }
    set x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $inst setLocation {*}[clear_of_macros $x $y [$master getWidth] [$master getHeight] \
      [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
    incr moved_port_buffers
  }
}
puts "  moved $moved_port_buffers port buffers beside their pins"
if { $moved_port_buffers == 0 } {
  utl::error FLW 965 "No port buffers found on the ports' nets."
}

puts "Top bands kept"

source [file join [file dirname [info script]] scan_stitch.tcl]

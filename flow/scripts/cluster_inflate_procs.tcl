# Cell inflation procedures

# Group the library masters by family
proc family_masters { } {
  set families [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [regexp {^(sky130_fd_sc_hd__.+)_[0-9]+$} [$master getName] -> family] } {
        dict lappend families $family $master
      }
    }
  }
  return $families
}

proc master_family { master } {
  if { [regexp {^(sky130_fd_sc_hd__.+)_[0-9]+$} [$master getName] -> family] } {
    return $family
  }
  return ""
}

proc mterm_names { master } {
  return [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
}

# Find the narrowest wider member of the family that covers the padded width, else the widest
proc wider_master { families master extra_width } {
  set family [master_family $master]
  if { $family eq "" } {
    return ""
  }
  set width [$master getWidth]
  set covering ""
  set widest ""
  foreach candidate [dict get $families $family] {
    set candidate_width [$candidate getWidth]
    if { $candidate_width <= $width || [mterm_names $candidate] ne [mterm_names $master] } {
      continue
    }
    if { $candidate_width >= $width + $extra_width
         && ($covering eq "" || $candidate_width < [$covering getWidth]) } {
      set covering $candidate
    }
    if { $widest eq "" || $candidate_width > [$widest getWidth] } {
      set widest $candidate
    }
  }
  if { $covering ne "" } {
    return $covering
  }
  return $widest
}

# Swap each instance to its wider master and keep the original for the restore hook
# The global placer ignores set_placement_padding -instances, so the wider footprint stands in
# for pad_sites of padding on each side.
proc inflate_instances { label insts pad_sites } {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set extra_width [expr { 2 * $pad_sites * [$site getWidth] }]
  set families [family_masters]
  set added_width 0
  set swapped 0
  foreach inst $insts {
    set master [$inst getMaster]
    set wider [wider_master $families $master $extra_width]
    if { $wider eq "" } {
      continue
    }
    lappend ::inflated_masters [$inst getName] [$master getName]
    incr added_width [expr { [$wider getWidth] - [$master getWidth] }]
    $inst swapMaster $wider
    incr swapped
  }
  set dbu_area [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  puts [format "%s inflation: %d of %d cells widened, %.0f um2 added, %.0f um2 for %d sites a side" \
    $label $swapped [llength $insts] [expr { $added_width * [$site getHeight] / $dbu_area }] \
    [expr { [llength $insts] * $extra_width * [$site getHeight] / $dbu_area }] $pad_sites]
}

# Find the hub operand multiplexer cells
# The east drive multiplexers are left out, because none of them is placed in the hub.
proc hub_instances { } {
  set cells [get_cells -hierarchical {
    g_mac*/u_tap_a/* g_mac*/u_tap_b/*
    g_alu*/u_early_mux_a/* g_alu*/u_early_mux_b/*
    g_rf*/u_source_mux/* u_mem_port/u_source_mux/*
    g_track*/u_west_mux/*
  }]
  return [lmap cell $cells { sta::sta_to_db_inst $cell }]
}

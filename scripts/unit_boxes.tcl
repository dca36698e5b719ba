# Placed cells by unit

set database $::env(UNIT_ODB)
set box_file $::env(UNIT_BOXES)
if {![file exists $database]} {
  puts stderr "unit_boxes: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set top [$block getName]

# List unit groups per level
# Each group is a key, a fill colour, a legend label and a pattern on the instance name without
# backslash escapes. The first matching pattern wins, so the switch group comes before the rest
# of the track cells.
if {$top == "rda_cluster"} {
  set groups {}
  for {set i 0} {$i < 4} {incr i} {
    lappend groups [list alu$i [lindex {#e41a1c #ff7f00 #99000d #fb9a99} $i] "g_alu\[$i\] ALU" "^g_alu\\\[$i\\\]\\."]
  }
  for {set i 0} {$i < 4} {incr i} {
    lappend groups [list mac$i [lindex {#1f78b4 #a6cee3 #08306b #17becf} $i] "g_mac\[$i\] MAC" "^g_mac\\\[$i\\\]\\."]
  }
  for {set i 0} {$i < 2} {incr i} {
    lappend groups [list rf$i [lindex {#33a02c #b2df8a} $i] "g_rf\[$i\] register file" "^g_rf\\\[$i\\\]\\."]
  }
  lappend groups \
    {switch #6a3d9a "g_track west switches" {^g_track\[[0-9]+\]\.u_track/(u_west_mux|g_switch)}} \
    {track #cab2d6 "g_track registers" {^g_track\[}} \
    {drive_context #ffd700 "u_drive_context" {^u_drive_context/}} \
    {decode #1b9e77 "u_decode" {^u_decode/}} \
    {cfg #e7298a "u_cfg" {^u_cfg/}} \
    {mem_port #808000 "u_mem_port" {^u_mem_port/}} \
    {write_context #8c510a "u_write_context" {^u_write_context/}}
} elseif {$top == "rda"} {
  set groups {}
  for {set i 0} {$i < 4} {incr i} {
    lappend groups [list ram_unit$i [lindex {#e41a1c #1f78b4 #33a02c #ff7f00} $i] "u_ramunit$i" "^u_ramunit$i/"]
  }
  lappend groups \
    {xbus #6a3d9a "u_xbus_west, u_xbus_east" {^u_xbus_[a-z]+/}} \
    {sequencer #ffd700 "u_seq, u_regbank" {^(u_seq|u_regbank)/}} \
    {in_fifo #00bfa5 "u_in_fifo" {^u_in_fifo/}} \
    {io #e7298a "u_io" {^u_io/}}
} else {
  puts stderr "unit_boxes: no unit groups for block $top"
  exit 1
}
lappend groups {other #b4b4b4 "other" {}}

set dbu [$block getDefUnits]
set out [open $box_file w]
puts $out "title $top [file tail [file dirname $database]]/[file tail $database]"
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach group $groups {
  lassign $group key colour label
  puts $out "group $key $colour $label"
}

# Classify every placed cell
# Well taps and fillers are left out because their fixed rows would hide the units.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set box [format "%.3f %.3f %.3f %.3f" \
    [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
    [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    puts $out "macro $name $box"
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  foreach group $groups {
    lassign $group key colour label pattern
    if {$pattern == "" || [regexp $pattern $name]} {
      break
    }
  }
  puts $out "cell $key $box"
  dict incr counts $key
}
close $out

# Report the group sizes
set empty {}
foreach group $groups {
  set key [lindex $group 0]
  set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
  puts [format "unit_boxes: %-14s %6d cells" $key $count]
  if {$count == 0 && $key != "other"} {
    lappend empty $key
  }
}
if {[llength $empty] > 0} {
  puts stderr "unit_boxes: no cell of $top in group [join $empty {, }]"
  exit 1
}
puts "unit_boxes: wrote $box_file"

# Placement checks

set block [ord::get_db_block]
set problems 0

# Fail on constraints that matched nothing
# The flow reads the constraints once, when the netlist enters OpenROAD, and drops what matched nothing.
foreach log_name { 1_synth.log 2_1_floorplan.log } {
  set log_file $::env(LOG_DIR)/$log_name
  if { ![file exists $log_file] } {
    utl::warn FLW 951 "Log $log_file is missing, so its constraints cannot be checked."
    incr problems
    continue
  }
  set source [open $log_file]
  foreach line [split [read $source] "\n"] {
    if { [regexp {\[WARNING STA-[0-9]+\].*not found} $line] } {
      utl::warn FLW 952 "Constraint matches nothing: $line"
      incr problems
    }
  }
  close $source
}

# Fail on unconstrained endpoints and unclocked registers
set report_file $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report_file
set source [open $report_file]
set report [string trim [read $source]]
close $source
if { $report ne "" } {
  puts $report
  utl::warn FLW 953 "Timing setup has unconstrained endpoints or unclocked registers, see $report_file."
  incr problems
}

# Fail on supply pins that no connection rule reaches
# Cells added since the power grid stage are connected here first, as the final stage would.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      if { $open_supplies < 10 } {
        utl::warn FLW 954 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
      }
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  incr problems
}

# Fail on macros that are not fixed inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 955 "Macro [$inst getName] is not fixed inside the core."
    incr problems
  }
}

if { $problems > 0 } {
  utl::error FLW 956 "$problems placement checks failed."
}
puts "Placement checks passed"

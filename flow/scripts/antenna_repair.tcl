# Antenna repair after global routing (POST_GLOBAL_ROUTE_TCL hook)
#
# Repair with a margin on the ratio
# Each repair after detailed routing costs another routing pass, so the diodes go in here
# with 30% to spare. ANTENNA_REPAIR_ITERATIONS = 0 leaves the repair out and says so in the log;
# the antenna check of sign-off then counts what is left.
set iterations 5
if {[info exists ::env(ANTENNA_REPAIR_ITERATIONS)]} {
  set iterations $::env(ANTENNA_REPAIR_ITERATIONS)
}
if {$iterations == 0} {
  puts "Antenna repair skipped: ANTENNA_REPAIR_ITERATIONS is 0"
} else {
  set repair_args {}
  if {[info exists ::env(ANTENNA_REPAIR_ARGS)]} {
    set repair_args $::env(ANTENNA_REPAIR_ARGS)
  }
  repair_antennas -iterations $iterations -ratio_margin 30 {*}$repair_args
  check_placement -verbose
}

# Jumpers for what the diodes leave, when asked
# A jumper takes the gate's long wire up to a higher metal where more diodes would not bring the
# ratio down. ANTENNA_JUMPER_ITERATIONS rounds go in after the repair above.
set jumper_iterations 0
if {[info exists ::env(ANTENNA_JUMPER_ITERATIONS)]} {
  set jumper_iterations $::env(ANTENNA_JUMPER_ITERATIONS)
}
if {$jumper_iterations > 0} {
  repair_antennas -iterations $jumper_iterations -ratio_margin 30 -jumper_only
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

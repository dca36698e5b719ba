# Antenna repair after global routing

# Repair with a margin on the ratio
# Each repair after detailed routing costs another routing pass, so the diodes go in here
# with 30% to spare.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

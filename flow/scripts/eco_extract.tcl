# Extracted slack of a routed database

# Load and extract in a session of its own
# Extraction drops the detailed router's patches from the wires it reads, so it never runs in the
# session that writes the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Report the worst slacks
set report [open $::env(ECO_REPORT) w]
puts $report [format "slack %.4f %.4f %.4f" [sta::worst_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -max]]

# List the register inputs that miss hold, with their setup slack
set margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02 }]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if { [string match */CLK [get_full_name $pin]] } {
    continue
  }
  set hold_slack [get_property $pin slack_min]
  if { $hold_slack eq "" || $hold_slack == "INF" || $hold_slack >= $margin } {
    continue
  }
  puts $report [format "hold %s %.4f %.4f" [get_full_name $pin] $hold_slack [get_property $pin slack_max]]
}
close $report

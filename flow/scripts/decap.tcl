# Decap insertion before detailed routing

# Map the static drop on the core supply
set_pdnsim_net_voltage -net VDD -voltage $::env(DECAP_SUPPLY_VOLTS)
analyze_power_grid -net VDD

# Put decap where the drop is worst, then tie it to the rails
# Decap placed now stays clear of the signal wires, while cells added after routing can break
# spacing to them. The capacitances are in fF, and only their ratio to the target counts.
insert_decap -target_cap $::env(DECAP_TARGET_FF) -cells {
  sky130_fd_sc_hd__decap_12 12
  sky130_fd_sc_hd__decap_8 8
  sky130_fd_sc_hd__decap_6 6
  sky130_fd_sc_hd__decap_4 4
  sky130_fd_sc_hd__decap_3 3
}
global_connect

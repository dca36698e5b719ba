# Cluster power grid

# Connect cell supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build met1 rails and met4 straps
# The met4 straps are the block's supply pins, so the top joins them from met5 wherever its straps cross.
define_pdn_grid -name cluster_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid cluster_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid cluster_grid -layer met4 -width 1.6 -pitch 40.48 -offset 20.24
add_pdn_connect -grid cluster_grid -layers {met1 met4}

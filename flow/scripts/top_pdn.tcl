# Top power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Connect cell, cluster, SRAM and ADC supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
add_global_connection -net VDDA -inst_pattern {^u_adc$} -pin_pattern {^VDDA$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# Build met1 rails, met4 straps and met5 straps
# The met5 straps run to the east and west edges, where the grid is fed.
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top_grid -layer met4 -width 1.6 -pitch 40.48 -offset 20.24
add_pdn_stripe -grid top_grid -layer met5 -width 3.2 -pitch 40.8 -offset 20.4 -extend_to_boundary -nets {VDD VSS}
add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

# Join the clusters' met4 pins from met5
# The macro grids only put vias under the core grid's met5 straps. With met5 straps of their own
# they formed islands that ended inside each macro, so the flow's supply check before detailed
# routing found every cluster's and SRAM's supply pins unconnected (PSM-0069, run tq-5). Without
# them, pdngen and check_power_grid on tq-5's floorplan read VDD connected and VSS connected except
# at the ADC's met5 bars.
define_pdn_grid -name cluster_grid -macro -cells rda_cluster -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid cluster_grid -layers {met4 met5}

# Join the SRAMs' met4 supply rings from met5
define_pdn_grid -name sram_grid -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

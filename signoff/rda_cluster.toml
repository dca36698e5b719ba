# Cluster partition sign-off
include = "signoff/rda_cluster.limits.toml"
design = "designs/rda_cluster.json"
patience = 4

# Flow variant of the database to judge, base unless the run gives -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/rda_cluster/results/sky130hd/rda_cluster/$variant/1_2_yosys.v"
odb = "build/flow/rda_cluster/results/sky130hd/rda_cluster/$variant/6_final.odb"
gds = "build/flow/rda_cluster/results/sky130hd/rda_cluster/$variant/6_final.gds"

# Macros of the levels above, for the bench that tests the cluster in place
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
[[macro]]
name = "dual_adc12"
lef = "views/dual_adc12/dual_adc12.lef"
lib = { ss_100C_1v60 = "views/dual_adc12/dual_adc12_ss_100C_1v60.lib", tt_025C_1v80 = "views/dual_adc12/dual_adc12_tt_025C_1v80.lib", ff_n40C_1v95 = "views/dual_adc12/dual_adc12_ff_n40C_1v95.lib" }
model = ["views/dual_adc12/dual_adc12_model.sv"]

# Port budgets of the partition, from the bus-hop split and the top's register placement
[[timing.port]]
name = ["trk_in*"]
modes = ["func"]
input_ns = [0.0, 4.1]
[[timing.port]]
name = ["trk_out*"]
modes = ["func"]
output_ns = [-0.3, 8.2]
[[timing.port]]
name = ["cw_in*", "cw_valid"]
modes = ["func"]
input_ns = [0.0, 3.9]
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]
[[timing.port]]
name = ["cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 3.5]
[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [-0.3, 5.5]
[[timing.port]]
name = ["mem_rdata*"]
modes = ["func"]
input_ns = [0.0, 10.6]
[[timing.port]]
name = ["mem_wdata*", "mem_wvalid", "mem_wacc"]
modes = ["func"]
output_ns = [0.0, 10.6]
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[mode]]
name = "func"
sdc = ["constraints/rda_cluster.func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/rda_cluster.shift.sdc"]

# The cluster's reset comes in on core_rst_n, which the top already holds in scan mode, and its clock
# gates take scan_en, so no cluster logic needs scan_mode. The port stays for the pin plan.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan mode is handled at the top's reset control; the cluster keeps the port for the pin plan"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Top-level sign-off
include = "signoff/rda.limits.toml"
design = "designs/rda.json"
patience = 8

[files]
synth = "build/flow/rda/results/sky130hd/rda/base/1_2_yosys.v"
odb = "build/flow/rda/results/sky130hd/rda/base/6_final.odb"
gds = "build/flow/rda/results/sky130hd/rda/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
[[macro]]
name = "dual_adc12"
lef = "views/dual_adc12/dual_adc12.lef"
lib = { ss_100C_1v60 = "views/dual_adc12/dual_adc12_ss_100C_1v60.lib", tt_025C_1v80 = "views/dual_adc12/dual_adc12_tt_025C_1v80.lib", ff_n40C_1v95 = "views/dual_adc12/dual_adc12_ff_n40C_1v95.lib" }
model = ["views/dual_adc12/dual_adc12_model.sv"]
[[macro]]
name = "rda_cluster"
lef = "build/flow/rda_cluster/views/rda_cluster.lef"
gds = "build/flow/rda_cluster/results/sky130hd/rda_cluster/base/6_final.gds"
lib = { ss_100C_1v60 = "build/flow/rda_cluster/views/rda_cluster_ss_100C_1v60.lib", tt_025C_1v80 = "build/flow/rda_cluster/views/rda_cluster_tt_025C_1v80.lib", ff_n40C_1v95 = "build/flow/rda_cluster/views/rda_cluster_ff_n40C_1v95.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rda.func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/rda.shift.sdc"]

# An AHB-Lite slave may ignore the burst type, protection and lock signals: every transfer is a
# single word access to a register or RAM word, whatever burst or protection the master gives.
# HTRANS bit 0 tells SEQ from NONSEQ and BUSY from IDLE; the slave serves SEQ and NONSEQ alike and
# answers IDLE and BUSY alike with a zero-wait OKAY, so it reads bit 1 only.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the AHB-Lite slave answers every transfer alike, so burst type, protection, lock and the sequential bit of HTRANS are not read"

[[timing.analog_port]]
name = ["adc_ain0", "adc_ain1"]
reason = "analog inputs that go straight to the ADC macro"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

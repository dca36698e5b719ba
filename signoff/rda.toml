# Top-level sign-off
include = "signoff/rda.limits.toml"
design = "designs/rda.json"
patience = 8

# Flow variants of the databases to judge, base unless the run gives -D variant=NAME
# (and -D cluster_variant=NAME for the cluster's layout)
[vars]
variant = "base"
cluster_variant = "base"

[files]
synth = "build/flow/rda/results/sky130hd/rda/$variant/1_2_yosys.v"
odb = "build/flow/rda/results/sky130hd/rda/$variant/6_final.odb"
gds = "build/flow/rda/results/sky130hd/rda/$variant/6_final.gds"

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
gds = "build/flow/rda_cluster/results/sky130hd/rda_cluster/$cluster_variant/6_final.gds"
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

# Input FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.wr_gray", "u_in_fifo.rd_gray", "u_in_fifo.rd_bin[4]"]
reason = "Gray-coded pointers of the input FIFO change one bit per push or pop, and each bit passes its own two-flop synchronizer. rd_bin[4] is the read pointer's top Gray bit, which synthesis merged with the equal top bit of the binary count"

# Output FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.wr_gray", "u_out_fifo.rd_gray", "u_out_fifo.rd_bin[4]"]
reason = "Gray-coded pointers of the output FIFO change one bit per push or pop, and each bit passes its own two-flop synchronizer. rd_bin[4] is the read pointer's top Gray bit, which synthesis merged with the equal top bit of the binary count"

# Bridge request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.fab_req", "u_ahb_bridge.core_ack"]
reason = "the AHB-Lite bridge's four-phase request and acknowledge are register outputs, taken through the two-flop synchronizers u_req_sync on core_clk and u_ack_sync on fab_clk"

# Interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.irq_level"]
reason = "the interrupt level is a core_clk register, taken to the irq port through the two-flop synchronizer u_irq_sync on fab_clk"

# Input FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.storage"]
to = ["u_io.in_q", "u_ramunit*.load_data_q"]
reason = "u_io.in_q takes the head entry (rd_word) only while rd_valid is high, through its own in_valid gate, and the load registers take the zeroed read port, which passes it only while rd_valid is high; rd_valid follows the write pointer through u_wr_gray_sync and one more register. An entry is written at the fab_clk edge that advances the write pointer and is not written again before its pop has crossed back to the writer, so it has been stable for at least three core_clk edges when it is sampled"

# Output FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.storage"]
to = ["u_sout_stage.out_data", "u_sout_stage.skid_data"]
reason = "the output stage takes the head entry only while rd_valid is high, and rd_valid follows the write pointer through u_wr_gray_sync and one more register. An entry is written at the core_clk edge that advances the write pointer and is not written again before its pop has crossed back to the writer, so it has been stable for at least three fab_clk edges when it is sampled"

# Bridge request fields
[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.fab_write", "u_ahb_bridge.fab_addr", "u_ahb_bridge.fab_wdata"]
to = ["u_ahb_bridge.rb_write", "u_ahb_bridge.rb_addr", "u_ahb_bridge.rb_wdata"]
reason = "the core side copies the request fields only when it starts an access, which needs req_synced from u_req_sync. The fields are loaded at or before the fab_clk edge that raises fab_req and are held while fab_req is high, because fab_req is high only in the wait state, where ahb_hreadyout is low and neither field register loads"

# Bridge answer
[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.core_rdata", "u_ahb_bridge.core_err"]
to = ["u_ahb_bridge.ahb_hrdata", "u_ahb_bridge.fab_state", "u_ahb_bridge.ahb_hreadyout", "u_ahb_bridge.ahb_hresp"]
reason = "the AHB-Lite side reads the answer only in its wait state with ack_synced high, from u_ack_sync. core_rdata and core_err load only in the core side's busy state, in which core_ack is low, so they are loaded no later than the edge that raises core_ack and are held until it falls"

# Input stream ready at a core reset
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_in_fifo.wr_ready"]
modes = ["func"]
reason = "core_rst_n clears the flop behind sin_ready directly, so that the input stream takes no word while the core domain is in reset. Its release cannot upset the flop: the pin is held low for at least four fab_clk cycles, so the fabric side's clear from u_fab_clear_sync is high when it rises and for two more fab_clk edges, and holds the flop's data input at 0"

# Core reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n clears the two-flop release synchronizer of the core domain and the capture flop of its clear synchronizer on fab_clk, which two more flops follow, and it is sampled as data by the two-flop synchronizer that gives core_srst"

# Fabric reset synchronizers
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_reset_ctrl.u_fab_reset_sync.stage1", "u_reset_ctrl.u_fab_reset_sync.stage2"]
modes = ["func"]
reason = "fab_rst_n clears the two-flop release synchronizer of the fabric domain, whose register clears the core clear synchronizer"

# Fabric reset into the core domain
[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.u_fab_reset_sync.stage2"]
to = ["u_reset_ctrl.u_core_clear_sync.captured"]
modes = ["func"]
reason = "the fabric's released reset clears the capture flop of the core clear synchronizer on core_clk, which two more flops follow"

# AHB-Lite response release
# The response flops leave reset at the first fab_clk edge with fab_rst_n high, so that no
# transfer is answered OKAY and dropped (DR-18). This holds only for a release in step with
# fab_clk, which the integration notes require, and which the functional constraints time by the
# recovery and removal checks of these flops against fab_clk.
[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_reset_ctrl.ahb_released", "u_ahb_bridge.ahb_hreadyout", "u_ahb_bridge.ahb_hresp"]
modes = ["func"]
reason = "fab_rst_n is the AHB-Lite HRESETn and is released in step with fab_clk, as the AHB-Lite protocol releases it; the slave's response flops and the one-flop release of its state machine leave reset at the first fab_clk edge with it high, so that a transfer sampled while the rest of the fabric domain is in reset gets ERROR"

# Cluster scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_cluster*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in functional mode, so every scan flop inside the clusters takes its data input and scan_in is never captured. The shift mode times scan_in against the shift clocks"

# Resets in shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses every reset synchronizer in shift, so both reset pins reach the flops directly and are held high while the chains shift"

[[timing.analog_port]]
name = ["adc_ain0", "adc_ain1"]
reason = "analog inputs that go straight to the ADC macro"

[[timing.macro_pin]]
name = ["u_ramunit*/u_ram/u_macro/addr*", "u_ramunit*/u_ram/u_macro/din0*", "u_ramunit*/u_ram/u_macro/wmask0*",
        "u_ramunit*/u_ram/u_macro/csb*", "u_ramunit*/u_ram/u_macro/web0",
        "u_seq/u_cwmem*/u_macro/addr*", "u_seq/u_cwmem*/u_macro/din0*", "u_seq/u_cwmem*/u_macro/wmask0*",
        "u_seq/u_cwmem*/u_macro/csb*", "u_seq/u_cwmem*/u_macro/web0"]
reason = "the SRAM macros' Liberty gives every input a 0.04 ns transition limit, which no cell of the library meets at any corner (the flow's Liberty copies leave it out so that repair can run); these inputs are held to the constraints' 1.5 ns instead"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

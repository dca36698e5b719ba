# Reconfigurable DSP array

This repository implements the reconfigurable DSP datapath array of an industrial sensor-interface SoC in
sky130hd at 80 MHz. Four identical clusters (`rda_cluster`) are hardened once and placed four times in a
linear chain inside the top level (`rda`). Each cluster has four 16-bit ALUs, four pipelined 16x16 MAC
units with 32-bit accumulators, two 8x16 register files and eight 16-bit tracks with switches at both
boundaries. The top holds the sequencer with three nested loops and two 256x32 control SRAMs, four RAM
units with one 512x32 SRAM each (in-place accumulation), the capture logic of the dual 12-bit ADC macro,
two asynchronous stream FIFOs, an AHB-Lite configuration port and the two register stages of the fabric's
136-bit crossing bus.

![Routed top of run tq-6: the ADC and the parted control SRAMs in the south band, the four clusters, the RAM-unit band, the four 512x32 SRAMs and the crossing-bus and fabric bands, rows filled](runs/pictures/top_routed_tq6.png)

The picture shows the routed top of run tq-6 (3,996.4 x 1,998.2 um, flow of commit 4cde840, drawn
with `make picture-top`; filler and decap cells cover the rows): the ADC and the two control SRAMs
in the south band, the four clusters with their 30 um channels, the RAM-unit band, the four 512x32
SRAMs, and the crossing-bus and fabric bands along the north edge. Its detailed route stops after
six passes with 11,861 violations, nearly all around the east control SRAM.

![Routed cluster of run cluster-r20: 921.6 x 617.4 um, met1 to met4, tracks entering west and leaving east](runs/pictures/cluster_routed_r20.png)

The second picture shows the routed cluster of run cluster-r20 (921.6 x 617.4 um, flow of commit
4cde840, drawn with `make picture-cluster`). Its detailed route stops after fourteen passes and
still holds 1,893 violations in the middle of the block.

The design is **not signed off**, and no level has yet passed a whole `signoff` run. Both levels have a
routed GDS and have been through whole runs in both modes at every corner (cluster-r20 and tq-6).
The cluster's run ends SIGNOFF OPEN with every miss on the pending list; the top's run ends SIGNOFF
FAIL, because its items were not on the pending list when it ran; they are listed now, and three
timing checks could not run there because the flow had buffered the analog inputs (fixed in the
flow, not yet rerun). The open items
are listed in `signoff/pending` and in the table below. RTL freeze is declared at commit 3a0459d:
coverage runs in CI, and every later RTL change names the report, review finding or failing test
that calls for it.

## Targets and results

Figures at ss, 1.60 V, 100 C. Placed slack is with ideal clocks and estimated wires; slack after the
clock tree is with the built tree and estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Filter throughput | 16 MACs per cycle or more | 16.0 (`FIGURE macs_per_cycle`) | signoff bench, commit 3a0459d |
| Testbench | every run passes | 12 of 12 runs pass | signoff bench, commit 3a0459d |
| Coverage | 90% of lines and branches | top 99.0% lines, 97.5% branches (RAM reads answered at the bridge); cluster 100% and 100% (commit 57c775f) | signoff coverage, top on the commit that answers RAM reads at the bridge |
| Mutants | 85% of 30, 70% of 20 in control logic | top 27 of 30, control 19 of 20; cluster 28 of 30, control 19 of 20 (commit 57c775f) | signoff mutants, top on the commit that answers RAM reads at the bridge; survivors under *Known weaknesses* |
| Core clock, cluster | 80 MHz (12.5 ns) | routed, in sign-off: setup -1.571 ns at ss (272 endpoints, cw_in[62] to u_decode), output budget -0.837 ns; hold -0.026 ns at ff without the routing ECO, which stopped again with DRT-1231 | cluster-r20, flow of commit 4cde840 |
| Cluster routing | met1 to met4 at a 50% start | global route without overflow; detailed routing stopped after fourteen passes at 1,893 violations (54,357 after the first, 8,855 after the eighth); 1,809 router markers and 401 net shorts in sign-off | cluster-r20, flow of commit 4cde840 |
| Core and fabric clocks, top | 12.5 ns and 20 ns | routed, in sign-off: core_clk setup -1.783 ns at ss in func (83 endpoints, reset clear synchroniser into the sequencer), -1.247 ns in shift; hold met; flat timing of both levels: core_clk WNS -1.872 ns, TNS -658.9 ns (register bank configuration address into cluster contexts), fab_clk +2.255 ns | tq-6 with cluster-r20, flow of commit 4cde840 |
| Top routing | met1 to met5 | global route 11,612 overflow after 20 iterations; detailed routing stopped after six passes at 11,861 violations, around the east control SRAM; 11,121 router markers in sign-off | tq-6, flow of commit 4cde840 |
| Top clock tree | equal arrival at the four cluster pins | flat timing at ss: cluster pins within 24 ps (2.783 to 2.807 ns); top core flops mean 5.86 ns against the cluster flops' 6.24 ns, skew 1.413 ns over all core flops | flat timing of tq-6 and cluster-r20 |
| Control-word latency | four cycles to the farthest cluster | four cycles at every cluster | own checks, commit 34c6810 |
| Crossing bus | exactly two fabric cycles | two cycles in every bench run; two flops per bit in the netlist; stages up to 274 um from their edge (own limit 100 um) | bench and own checks on tq-6 |
| Bus hop | one cycle across each channel | flat timing at ss: -0.130, -0.256 and -0.133 ns across the three channels; hold met | flat timing of tq-6 and cluster-r20 |
| Cluster size | about 16,000 cells, 1:1.5, 50% start | 27,649 cells; 921.6 x 617.4 um at 50.3% with the scan flops; 316,730 um2 of cells after routing, 58.9% | cluster-r20, flow of commit 4cde840 |
| Top size | about 17,000 cells, 2:1 | 22,542 cells at synthesis; 3,996.4 x 1,998.2 um (2.00:1), core 7,851,961 um2, 357,505 um2 of cells, channels 29.7 um | tq-6, flow of commit 4cde840 |
| Static IR drop | 2.5% per rail (cluster 1.0%, top 1.5%) | cluster 0.010% (0.18 mV on VDD, fed at its met4 pins); top 0.54% (9.8 mV on VSS at a RAM-unit SRAM, fed at the east and west met5 pins), VDDA 0.035% | signoff ir, cluster-r20 and tq-6 |
| DRC, LVS, antennas | clean | cluster: 620 deck DRC violations, 72 LVS shorts, 83 antenna nets; top: 2,461 deck DRC violations, 80 LVS shorts and 1,202 wires at macro edges, 2,258 antenna nets; all from the unconverged routes | signoff, cluster-r20 and tq-6 |

## Known weaknesses

- Mutants that survive in the top's draw: a lost reset of the register bank's stop flag, a lost
  reset of a cluster register file's entry load, a stuck address bit in a RAM unit's compare for
  its own word 0, and (control logic) an inverted armed flag in the AHB-Lite bridge. The stuck bit
  cannot be seen at any port, because unit word 2 is answered by the register bank and never
  reaches a unit. A lost reset shows only where no legal reset clears the flop. No bench run has
  been written for these yet.
- The bus-run reset check depends on the ratio of the two clocks.
- The top's clock tree is balanced against cluster views written from the cluster's clock-tree
  database (insertion 2.947 ns), while the routed cluster's insertion reads 3.455 ns, so the top
  flops land 0.39 ns before the cluster flops in flat timing (tq-6).
- The routing ECO stops with DRT-1231 on one flop's RESET_B pin, and is off in the cluster's flow,
  so the cluster's hold misses at ff (0.026 ns) are not repaired.
- The top's detailed route does not converge around the east control SRAM, where the sequencer and
  the register bank share one window; its antenna repair is off.
- The top's crossing schemes are not yet written for sign-off, and the own top clock report crashes
  on the final database (signal 11 in OpenSTA).
- tq-6 buffered the ADC's analog inputs; the flow's fix has been run only to the port-buffering
  step.
- DR-27 and DR-31 of the design review are open in the interface.
- The routing ECO repairs hold only, not setup (see signoff/pending).

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the model's self-checks, checks that the committed test cases match their generator, lints the
RTL, runs `signoff` on the function checks of both levels (lock, design, bench, coverage, mutants), the four-state
reset simulation, the cluster's flow through placement with the floorplan check, and `signoff --early` on
both levels. `.ci/run` calls it after installing what is missing.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the test cases in `tests/cases` from the reference model |
| `make cluster-place` | the cluster's flow through detailed placement |
| `make top-place` | the top's flow through placement, with the placed cluster's abstract |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks (not yet run to the end) |
| `make handoff` | collects GDS, netlist, SPEF, SDC, LEF and Liberty of both levels and the ADC views in `build/handoff` |
| `make lint`, `make fourstate`, `make own-checks-rtl` | lint, the four-state reset simulation, the control-word latency check |
| `make pictures` | draws both levels from their newest databases into `build/pictures` |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang
frontend, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen, Python 3 (standard library only) and the
sky130A PDK with its SRAM macros (`$PDK_ROOT`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `rda_pkg.sv`, `lib/` (wrappers), `cluster/`, `top/` |
| `model/` | reference model, test-case generator and their self-checks |
| `tb/` | self-checking top-level testbench and the four-state simulation |
| `tests/cases/` | test inputs and expected outputs written by `model/gen_cases.py` |
| `views/dual_adc12/` | the ADC macro's LEF, Liberty (three corners) and simulation model |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks for both levels |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

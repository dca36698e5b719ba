# Reconfigurable DSP array

This repository implements the reconfigurable DSP datapath array of an industrial sensor-interface SoC in
sky130hd at 80 MHz. Four identical clusters (`rda_cluster`) are hardened once and placed four times in a
linear chain inside the top level (`rda`). Each cluster has four 16-bit ALUs, four pipelined 16x16 MAC
units with 32-bit accumulators, two 8x16 register files and eight 16-bit tracks with switches at both
boundaries. The top holds the sequencer with three nested loops and two 256x32 control SRAMs, four RAM
units with one 512x32 SRAM each (in-place accumulation), the capture logic of the dual 12-bit ADC macro,
two asynchronous stream FIFOs, an AHB-Lite configuration port and the two register stages of the fabric's
136-bit crossing bus.

![Placed top of run tf-4: the ADC and the parted control SRAMs in the south band, the four clusters, the RAM-unit band, the four 512x32 SRAMs and the crossing-bus and fabric bands](runs/pictures/top_placed_tf4.png)

The picture shows the placed top of run tf-4 (3,857.6 x 1,928.9 um, commit 7889ed8, drawn with
`make picture-top`): the ADC and the two control SRAMs in the south band, the four clusters with
their 30 um channels, the RAM-unit band, the four 512x32 SRAMs, and the crossing-bus and fabric bands
along the north edge.

![Routed cluster of run cluster-r19: 921.6 x 617.4 um, met1 to met4, tracks entering west and leaving east](runs/pictures/cluster_routed_r19.png)

The second picture shows the routed cluster of run cluster-r19 (921.6 x 617.4 um, flow of commit
98bad21, drawn with `make picture-cluster`). Its detailed route stops after eight passes and still
holds 8,855 violations in the middle of the block. The placed top of run tq-5 (flow of commit
98bad21, `make picture-top`) is in `runs/pictures/top_placed_tq5.png`.

The design is **not signed off**, and no level has yet passed a whole `signoff` run. The cluster has
been through whole runs in both modes at every corner, which end SIGNOFF OPEN with every miss on the
pending list. The top is placed and globally routed but not detail-routed. The open items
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
| Core clock, cluster | 80 MHz (12.5 ns) | routed, in sign-off: setup -1.571 ns at ss (276 endpoints), output budget -0.825 ns; hold -0.026 ns at ff without the routing ECO, which stopped with DRT-1231 | cluster-r19, flow of commit 98bad21 |
| Cluster routing | met1 to met4 at a 50% start | global route without overflow (83%, 70%, 71%, 41% use); detailed routing stopped after eight passes at 8,855 violations (54,357 after the first); 8,392 router markers in sign-off | cluster-r19, flow of commit 98bad21 |
| Core and fabric clocks, top | 12.5 ns and 20 ns | placed core_clk WNS -1.67 ns, TNS -39 ns (tq-3); after the tree and repair -3.47 ns, TNS -54.8 ns, 28 of 50 failing endpoints on scan ports (tc-2); fab_clk met | tq-3 and tc-2, commit 7e6625a |
| Top routing | met1 to met5 | not routed; global route left 11,373 overflow after 20 iterations, and detailed routing stopped in its supply check (PSM-0069) on islands of the macro grids, fixed in the grid script but not yet run | tq-5, flow of commit 98bad21 |
| Top clock tree | equal arrival at the four cluster pins | 3 ps spread at ss, 1 ps at ff with the own tree and the routed cluster's views; top flops 1.07 ns after the cluster flops at ss, so the own balance check fails | tc-3 on tq-3, commit 7e6625a |
| Control-word latency | four cycles to the farthest cluster | four cycles at every cluster | own checks, commit 34c6810 |
| Crossing bus | exactly two fabric cycles | two cycles in every bench run; two flops per bit in the netlist | bench and own checks |
| Cluster size | about 16,000 cells, 1:1.5, 50% start | 27,649 cells; 921.6 x 617.4 um at 50.3% with the scan flops; 312,054 um2 of cells after routing, 58.0% with taps | cluster-r18, flow of commit ba1ac1a |
| Top size | about 17,000 cells, 2:1 | 22,553 cells; 3,996.4 x 1,998.2 um (2.00:1) with the cluster of cluster-r18, channels 29.7 um | tq-3, commit 7e6625a |
| Static IR drop | 2.5% per rail (cluster 1.0%, top 1.5%) | cluster 0.011% (0.19 mV on VDD, fed at its met4 pins); top not run | signoff ir, cluster-r18 |
| DRC, LVS, antennas | clean | cluster: 1,935 deck DRC violations, 103 LVS shorts, 87 antenna nets, all from the unconverged route; top not run | signoff, cluster-r19 |

## Known weaknesses

- Mutants that survive in the top's draw: a lost reset of the register bank's stop flag, a lost
  reset of a cluster register file's entry load, a stuck address bit in a RAM unit's compare for
  its own word 0, and (control logic) an inverted armed flag in the AHB-Lite bridge. The stuck bit
  cannot be seen at any port, because unit word 2 is answered by the register bank and never
  reaches a unit. A lost reset shows only where no legal reset clears the flop. No bench run has
  been written for these yet.
- The bus-run reset check depends on the ratio of the two clocks.
- The top's clock tree is balanced against placed cluster views, which hold no tree.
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

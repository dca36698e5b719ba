# Reconfigurable DSP array

This repository implements the reconfigurable DSP datapath array of an industrial sensor-interface SoC in
sky130hd at 80 MHz. Four identical clusters (`rda_cluster`) are hardened once and placed four times in a
linear chain inside the top level (`rda`). Each cluster has four 16-bit ALUs, four pipelined 16x16 MAC
units with 32-bit accumulators, two 8x16 register files and eight 16-bit tracks with switches at both
boundaries. The top holds the sequencer with three nested loops and two 256x32 control SRAMs, four RAM
units with one 512x32 SRAM each (in-place accumulation), the capture logic of the dual 12-bit ADC macro,
two asynchronous stream FIFOs, an AHB-Lite configuration port and the two register stages of the fabric's
136-bit crossing bus.

![Top floorplan at 2:1 with the four clusters, the SRAM row and the ADC](runs/pictures/top_floorplan.png)

The picture shows the top's floorplan (3,722.5 x 1,861.3 um) from commit fedacd1: the ADC and the two
control SRAMs in the south band, the four clusters, the RAM-unit band, the four 512x32 SRAMs, and the
crossing-bus and fabric bands along the north edge.

The design is **not signed off**. The open items are listed in `signoff/pending` and in the table below.
RTL freeze has not been declared, so coverage is not yet part of CI.

## Targets and results

Figures at ss, 1.60 V, 100 C. Slack figures come from placement with ideal clocks and estimated wires;
nothing has been routed and signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Filter throughput | 16 MACs per cycle or more | 16.0 (`FIGURE macs_per_cycle`) | signoff bench, commit 8ee867b |
| Testbench | every run passes | 12 of 12 runs pass | signoff bench, commit 8ee867b |
| Coverage | 90% of lines and branches | 98.4% lines, 96.4% branches | signoff coverage, commit 529af85 |
| Mutants | 85% of 30, 70% of 20 in control logic | cluster 29 of 30, control 19 of 20; top 24 of 30 (open), control passed | signoff mutants, commit 880d765 |
| Core clock, cluster | 80 MHz (12.5 ns) | WNS -1.63 ns, TNS -52.4 ns placed | cluster-r7, commit 81f13f2 |
| Bus hop, capture half | 6.8 ns (cluster budget 7.6 ns after the pin) | 8.55 ns placed; 5.40 ns in trial synthesis without wires | cluster-r7, commit 81f13f2 |
| Bus hop, launch half | 4.2 ns (cluster budget 3.8 ns) | 3.87 ns placed; 2.30 ns in trial synthesis without wires | cluster-r7, commit 81f13f2 |
| Core and fabric clocks, top | 12.5 ns and 20 ns | WNS -5.75 ns placed (address generator, since shortened) | top-r5, commit 529af85 |
| Control-word latency | four cycles to the farthest cluster | four cycles at every cluster | own checks, commit 088fe49 |
| Crossing bus | exactly two fabric cycles | two cycles in every bench run; two flops per bit in the netlist | bench and own checks |
| Cluster size | about 16,000 cells, 1:1.5, 50% start | 26,454 to 28,185 cells; 886.8 x 594.2 um at 50.4% | cluster-r3, commit 81f13f2 |
| Top size | about 17,000 cells, 2:1 | 22,415 cells; 3,722.5 x 1,861.3 um (2.0:1) | top-r5; floorplan at commit fedacd1 |
| Static IR drop | 2.5% per rail (cluster 1.0%, top 1.5%) | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the model's self-checks, checks that the committed test cases match their generator, lints the
RTL, runs `signoff` on the function checks of both levels (lock, design, bench, mutants), the four-state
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

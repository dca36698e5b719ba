# Reconfigurable DSP array

This repository implements the reconfigurable DSP datapath array of an industrial sensor-interface SoC in
sky130hd at 80 MHz. Four identical clusters (`rda_cluster`) are hardened once and placed four times in a
linear chain inside the top level (`rda`). Each cluster has four 16-bit ALUs, four pipelined 16x16 MAC
units with 32-bit accumulators, two 8x16 register files and eight 16-bit tracks with switches at both
boundaries. The top holds the sequencer with three nested loops and two 256x32 control SRAMs, four RAM
units with one 512x32 SRAM each (in-place accumulation), the capture logic of the dual 12-bit ADC macro,
two asynchronous stream FIFOs, an AHB-Lite configuration port and the two register stages of the fabric's
136-bit crossing bus.

![Routed top of run tq-10b: the ADC and the control SRAMs 700 um apart in the south band, the four clusters, the RAM-unit band, the four 512x32 SRAMs and the crossing-bus and fabric bands, rows filled](runs/pictures/top_routed_tq10b.png)

The picture shows the routed top of run tq-10b (3,996.4 x 1,998.2 um, drawn with `make picture-top`
from its final database; filler and decap cells cover the rows): the ADC and the two control SRAMs,
700 um apart with the sequencer and the register bank between them, in the south band, the four
clusters with their 30 um channels, the RAM-unit band, the four 512x32 SRAMs, and the crossing-bus
and fabric bands along the north edge. tq-10b is the global route of tq-10 (flow of commit de98d69,
41 overflow) with the ten detailed-route passes of commit 4e0acf7, which left 2,401 violations,
most of them in one 200 x 100 um square over ram_unit0, where the placement hook piles the unit's
cells against its SRAM.

![Routed cluster of run cluster-r20: 921.6 x 617.4 um, met1 to met4, tracks entering west and leaving east](runs/pictures/cluster_routed_r20.png)

The second picture shows the routed cluster of run cluster-r20 (921.6 x 617.4 um, flow of commit
4cde840, drawn with `make picture-cluster`). Its detailed route stops after fourteen passes and
still holds 1,893 violations in the middle of the block.

The design is **not signed off**, and no level has yet passed a whole `signoff` run. Both levels have a
routed GDS and have been through whole runs in both modes at every corner: the cluster as
cluster-r20, repeated on the current RTL as cluster-r20b, and the top as tq-10b (flow of commit
4e0acf7, current RTL). Both end with every miss on the pending list: the cluster's run SIGNOFF
OPEN, and the top's first run SIGNOFF FAIL only on the record row, which the run itself cleared
by writing runs/signoff.csv; it was repeated with the list updated as tq-10b-2, which ends SIGNOFF OPEN
(22 passed; routing, antenna, drc, lvs, slack, clocks, electrical and levels open). RTL
freeze is declared at commit 3a0459d: coverage runs in CI, and every later RTL change names the
report, review finding or failing test that calls for it (commits 3ab9310 and de98d69 name flat placed
timing of the sequencer's stream reservation, -2.303 ns on tq-7 and -2.049 ns on tq-9).

## Targets and results

Figures at ss, 1.60 V, 100 C. Placed slack is with ideal clocks and estimated wires; slack after the
clock tree is with the built tree and estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Filter throughput | 16 MACs per cycle or more | 16.0 (`FIGURE macs_per_cycle`) | signoff bench, commit 3a0459d |
| Testbench | every run passes | 12 of 12 runs pass | signoff bench, commit 3a0459d |
| Coverage | 90% of lines and branches | top 99.0% lines, 97.5% branches (RAM reads answered at the bridge); cluster 100% and 100% (commit 57c775f) | signoff coverage, top on the commit that answers RAM reads at the bridge |
| Mutants | 85% of 30, 70% of 20 in control logic | top 27 of 30, control 19 of 20; cluster 28 of 30, control 19 of 20 (commit 57c775f) | signoff mutants, top on the commit that answers RAM reads at the bridge; survivors under *Known weaknesses* |
| Core clock, cluster | 80 MHz (12.5 ns) | after the tree: WNS -0.05 ns, hold -0.02 ns (cluster-r18); routed, in sign-off: setup -1.571 ns at ss (272 endpoints, cw_in[62] to u_decode), output budget -0.837 ns; hold -0.026 ns at ff without the routing ECO, which stopped again with DRT-1231 | cluster-r18; cluster-r20, flow of commit 4cde840, sign-off repeated as cluster-r20b on commit 6117604 |
| Cluster routing | met1 to met4 at a 50% start | global route without overflow; detailed routing stopped after fourteen passes at 1,893 violations (54,357 after the first, 8,855 after the eighth); 1,809 router markers and 401 net shorts in sign-off | cluster-r20, flow of commit 4cde840 |
| Core and fabric clocks, top | 12.5 ns and 20 ns | after the tree, flat with cluster-r20 after its tree (estimated wires, ss, func): core_clk +0.009 ns, fab_clk +3.807 ns, hold +0.057 ns (tq-10); placed before any timing repair: -2.904 ns (tq-10, sequencer, smallest cells). Routed, in sign-off: core_clk setup -0.785 ns at ss in func (39 endpoints, TNS -13.93 ns, in ram_unit0's address generator, whose wires detour through the unconverged square), hold +0.003 ns; flat timing of both levels: core_clk WNS -1.390 ns, TNS -592.4 ns over 990 endpoints (inside u_cluster1, the cluster's own miss), hold met at ss and ff in func and shift (+0.024 ns at ff), fab_clk +2.964 ns | tq-10 (commit de98d69) after the tree; tq-10b with cluster-r20b routed |
| Top routing | met1 to met5 | tq-10: global route 41 overflow; ten detailed-route passes left 2,401 violations (tq-10b, 1 h 30 min on 7 threads), a longer attempt 953 after fourteen passes (stopped); 2,212 router markers and 587 net shorts in sign-off, mostly over ram_unit0. tq-7 (80 um channel): 8,455 overflow | tq-10 and tq-10b, flow of commit 4e0acf7 |
| Top clock tree | equal arrival at the four cluster pins | flat timing at ss: cluster pins within 38 ps (2.683 to 2.721 ns); top core flops mean 6.147 ns against the cluster flops' 6.137 to 6.176 ns, skew 1.227 ns over all 16,882 core flops, fab_clk 0.487 ns; own clock report passes (-0.081 ns at ss, +0.055 ns at ff) | flat timing and own checks of tq-10b and cluster-r20b |
| Control-word latency | four cycles to the farthest cluster; no stage over 1.3 mm | four cycles at every cluster; stages: SRAM read 733.9 um, distribution 2,216.0 um to u_cluster3's copy (over 1.3 mm, DR-25, +7.5 ns of setup slack), entry 759.8 um | own checks, commit 34c6810 (cycles); own check cw_stages on tq-10b (the same placement as tq-10) |
| Crossing bus | exactly two fabric cycles | two cycles in every bench run; two flops per bit in the netlist; 2 of 136 bits have a stage more than 100 um from its edge (103.8 um) | bench; own checks on tq-10b |
| Bus hop | one cycle across each channel | flat timing at ss: -0.137, -0.260 and -0.133 ns across the three channels (g_alu[2] result into the next cluster's g_mac[0] accumulator); hold +0.704 ns or more at ff | flat timing of tq-10b and cluster-r20b |
| Cluster size | about 16,000 cells, 1:1.5, 50% start | 27,649 cells; 921.6 x 617.4 um at 50.3% with the scan flops; 316,730 um2 of cells after routing, 58.9% | cluster-r20, flow of commit 4cde840 |
| Top size | about 17,000 cells, 2:1 | 22,576 cells at synthesis; 3,996.4 x 1,998.2 um (2.00:1), die 7,985,450 um2, core 7,851,961 um2, 354,494 um2 of cells in sign-off, 55.9% of the core with the macros, channels 29.7 um | tq-10b |
| Static IR drop | 2.5% per rail (cluster 1.0%, top 1.5%) | cluster 0.010% (0.18 mV on VDD, fed at its met4 pins); top 0.59% (10.6 mV, fed at the east and west met5 pins); top power 205.6 mW | signoff ir and power, cluster-r20 and tq-10b |
| DRC, LVS, antennas | clean | cluster: 620 deck DRC violations, 72 LVS shorts, 83 antenna nets; top: 1,160 deck DRC violations, 68 LVS shorts, 2,351 antenna nets (repair off); all from the unconverged routes | signoff, cluster-r20 and tq-10b |

## Known weaknesses

- Mutants that survive: in the top's draw (27 of 30, control 19 of 20) a lost reset of the register
  bank's stop flag, a lost reset of a cluster register file's entry load, a stuck address bit in a
  RAM unit's compare for its own word 0, and (control logic) an inverted armed flag in the AHB-Lite
  bridge; in the cluster's draw (28 of 30, control 19 of 20) lost resets of the write context's load
  and of the decoder's valid flag, and a stuck write enable in the east switch's lookahead. No test
  kills them, and none is expected to. Each was applied by hand to a scratch copy of the RTL and
  run against the original in its worst legal case (a reset in the cycle after the flop was set, a
  fabric reset with a request pending, a switch write while stopped): the port traces and the RAM
  contents were the same. The clusters' reset comes two core edges after `core_rst_n`, by which
  time the asynchronously cleared control words have cleared those flops, unit word 2 never
  reaches a RAM unit, and configuration writes are refused while a word is in flight. Only a
  reset shorter than one core cycle or scan mode would show them, which the interface rules out.
- The bus-run reset check depends on the ratio of the two clocks.
- The cluster views are extracted at each corner's rules, but the top's core registers still
  spread from 5.70 to 6.78 ns at ss in flat timing (tq-10b), and all core registers by 1.227 ns.
- The top's placement hook moves ram_unit0 west as one group and piles its cells against the
  SRAM's south edge (up to 99% in 50 x 25 um squares); most of the top's routing, DRC and LVS
  misses lie there. Spreading them within the same box (tq-11) made global routing overflow there.
- The routing ECO stops with DRT-1231 on one flop's RESET_B pin, and is off in the cluster's flow,
  so the cluster's hold misses at ff (0.026 ns) are not repaired.
- The top's antenna repair is off: its incremental reroute after the diodes does not finish, even
  with 144 overflow (tq-9).
- Hold buffers and scan connections put in before routing can drive long nets, which then break
  the slew limit (4.81 ns at u_cluster3/scan_in[0] at ss, tq-10b).
- `fab_rst_n` must be released in step with `fab_clk` (DR-33); the constraints bound it only by its
  12.5 ns maximum delay.
- The sequencer's stream reservation still misses setup at ss in sign-off (tq-10b): out_reserved
  by 0.686 ns, out_free_q by 0.659 ns and in_reserved by 0.636 ns; the stream FIFO's read side
  (rd_bin, rd_gray, u_io in_q) misses by up to 0.509 ns.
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

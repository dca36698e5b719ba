# Reconfigurable DSP array

This repository implements the reconfigurable DSP datapath array of an industrial sensor-interface SoC in
sky130hd at 80 MHz. Four identical clusters (`rda_cluster`) are hardened once and placed four times in a
linear chain inside the top level (`rda`). Each cluster has four 16-bit ALUs, four pipelined 16x16 MAC
units with 32-bit accumulators, two 8x16 register files and eight 16-bit tracks with switches at both
boundaries. The top holds the sequencer with three nested loops and two 256x32 control SRAMs, four RAM
units with one 512x32 SRAM each (in-place accumulation), the capture logic of the dual 12-bit ADC macro,
two asynchronous stream FIFOs, an AHB-Lite configuration port and the two register stages of the fabric's
136-bit crossing bus.

![Routed top of run tq-25n: the ADC and the control SRAMs in the south band, the four clusters, the RAM-unit band, the four 512x32 SRAMs and the crossing-bus and fabric bands](runs/pictures/top_routed_tq25n.png)

The picture is the routed top of run tq-25n (3,996.4 x 1,998.2 um, `make picture-top`). Placement
pictures with the units told apart are in `runs/pictures/cluster_units_r20.png` and
`runs/pictures/top_ram_band_tq10b.png`.

## Status

The design is **not signed off**, and release 1.0 has not been made. Every miss is on
`signoff/pending`. The build folders of earlier machines are gone, so both levels were built again
from the committed files on this machine (records *Input stream at a core reset, and fab_rst_n in
the flow (tq-23)* and *Antenna gate areas and the top's antenna repair (tq-25n)*).

- `rda`: tq-25n (RTL and flow constraints of commit 6e92dd1, flow of commit 782b5df, on the views
  of a cluster clock-tree database built from the files of commit f96633d) is routed and judged by
  run tq-25n-pre (routing, antenna, slack, clocks, electrical). Every input of the top's views now
  has an antenna gate area, and the antenna repair on the saved global route puts in diodes and
  then jumpers; it left 7 nets over the limit there, and the detailed route (1,439 violations after
  ten passes) took 642 over it again. In func the top misses setup at ss by 1.263 ns (74
  endpoints), on the core clear into the FIFO load, and hold at ff by 0.036 ns at the ADC's `en`
  input; shift, recovery and removal are met. tq-25n has no GDS with the cluster's layout on this
  machine, so drc, lvs, power, ir and the rest of sign-off were not run on it; their figures are
  those of tq-23 (flow of commit d79a3ee, diodes only), merged with cluster-r26's GDS and judged by
  every check in runs tq-23-pre, tq-23-slack, tq-23-rest, tq-23-cross and tq-23-gds: deck DRC
  (1,230) and LVS (41 shorts) open where the route did not converge, power, IR drop and macros
  pass.
- `rda_cluster`: cluster-r26 (the files of commit 779bde5) repeats the detailed route of cluster-r21
  and cluster-r25 pass for pass and ended at 2,841 violations after fourteen passes. Its GDS was
  finished without the routing ECO, whose run was stopped during fill, and its whole sign-off (run
  cluster-r26) ended SIGNOFF FAIL: 21 checks pass, routing, antenna, drc, lvs, slack, clocks and
  electrical are open, and the record check fails because its figures differ from those recorded
  for cluster-r20e (earlier machine, with the ECO).

What is closed: throughput, outlines and goals, layers, channels, the ADC keep-out and supply, IR
drop on every rail (tq-23-gds, cluster-r26), the constraints (sdc, constrained, exceptions),
function, coverage, mutants, equivalence, crossings, gate simulation, power, the crossing bus's
timing and placement, the control-word latency and stage lengths, the top's recovery and removal,
and the top's shift timing. What is open: routing convergence at both levels (and the DRC, LVS
and antenna misses that follow from it), setup inside the cluster and on the bus hop, the top's
setup on the FIFO load path, hold at the ADC input and, without the routing ECO, in the cluster,
slew at both levels, clock spread in the cluster and clock slew at both levels, and the hand-off
release run, which needs a `make signoff` from a clean checkout and takes longer than one session
(cluster detailed route about 5 h, top global and detailed route about 2 h).

## Targets and results

Figures at ss, 1.60 V, 100 C unless named. "Flat" is `make flat-timing-routed` on the sign-off runs
named in the row (cluster-r26 with tq-23-pre, or cluster-r20e with tq-10b-2 under the constraints of
commit f04213a).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | `core_clk` 12.5 ns in func, 50 ns in shift | constrained so; sdc, constrained and exceptions pass | cluster-r20e, top-sdc2 | met |
| Fabric clock | `fab_clk` 20 ns in func, 50 ns in shift | constrained so | cluster-r20e, top-sdc2 | met |
| Uncertainty | setup 0.4 ns (core), 0.6 ns (fabric), hold 0.05 ns | in both modes' constraints | top-sdc2 | met |
| Modes and corners | func and shift at ss, tt and ff, 5% OCV | every run times all six | cluster-r20e, tq-10b-2 | met |
| Port delays | AHB-Lite and streams 10 ns, crossing bus 8 ns, scan 10 ns (50 ns shift), `buf_4` drive, 20 fF | constrained so (sign-off sdc) | top-sdc2 | met |
| Setup and hold, cluster | 0 at every corner | cluster-r26 (without the routing ECO): setup -2.833 ns (cfg_addr into an ALU context's read word, 349 endpoints), trk_out budget -1.863 ns, hold -0.488 ns at ss and -0.199 ns at ff (scan_in[0]); cluster-r20e (with the ECO): setup -1.390 ns (register file into a MAC accumulator, 328 endpoints), trk_out budget -0.462 ns, hold +0.023 ns at ff | cluster-r26, cluster-r20e | open |
| Setup and hold, top | 0 at every corner | tq-25n: setup -1.263 ns in func at ss (core clear through the FIFO valid and the register bank's load into u_ramunit0/load_valid_q, 74 endpoints, TNS -27.6 ns), hold -0.036 ns at ff (u_adc_capture/en_q into the ADC's en), recovery and removal met (removal +0.149 ns at ff), shift met (setup +1.952 ns, hold +0.038 ns); tq-23: setup -1.391 ns, hold -0.050 ns | tq-25n-pre; tq-23-pre, tq-23-slack | open |
| Flat timing | both clocks close flat | cluster-r26 with tq-23: core_clk setup -2.445 ns over 1,114 endpoints (inside the clusters), memory reads of u_cluster2 and u_cluster3 -0.503 and -0.626 ns, core_clk hold -0.161 ns in func and -0.665 ns in shift at ss (cluster without its ECO); fab_clk and the crossing bus met; cluster-r20e with tq-10b-2: core_clk -1.390 ns | flat (cluster-r26, tq-23-pre); flat (cluster-r20e, tq-10b-2) | open |
| Bus hop | one core cycle across each channel | cluster-r26 with tq-23: -1.725, -1.840 and -1.732 ns (capture required about 3.9 ns against 6.8 planned); cluster-r20e with tq-10b-2: -0.135, -0.259 and -0.131 ns | flat | open |
| Control word | four cycles to the farthest cluster; stage limits of the specification (read 1.1 mm, distribution 3.3 mm, entry 0.6 mm) | four cycles at every cluster; read 499.0 um, distribution 2,187.5 um, entry 19.3 um (tq-10b: entry 759.8 um); entry setup +1.546 ns flat on tq-10b | own checks on tq-16 (routed) and tq-10b | met on tq-16 |
| Crossing bus | exactly two fabric cycles, 8 ns port budgets | two cycles in every bench run; flat in +6.200 ns, between the stages +14.001 ns, out +3.507 ns; stages at most 79.6 and 80.8 um from their edges (limit 100 um; tq-10b 103.8 um) | bench, flat on tq-10b, own checks on tq-16 (routed) | met on tq-16 |
| Throughput | 16 MACs per cycle or more | 16.0 | sign-off bench | met |
| Cluster outline | at most 580,000 um2, width to height 1.45 to 1.55, 50% start, met1 to met4 | 921.6 x 617.4 um, 568,957 um2, 1.493; met1 to met4 | cluster-r20e (goals pass) | met |
| Top outline | at most 8,140,000 um2, 1.98 to 2.02, met1 to met5, channels at most 30 um | 3,996.4 x 1,998.2 um, 7,985,447 um2, 2.000; channels 29.7 um | tq-10b-2 (goals pass in tq-13, the same outline), own checks | met |
| ADC | 40 um keep-out, no top routing over it below met5, VDDA on its own met5 straps | own checks pass; views match the specification (`make adc-views-check`) | own checks on tq-10b | met |
| IR drop | 2.5% per rail (cluster 1.0%, top 1.5%) | top tq-23 VDD 0.52%, VSS 0.54%, VDDA 0.03%; cluster-r26 VDD and VSS 0.01% | tq-23-gds, cluster-r26 | met |
| Power | at the workload | top 126.1 mW (tq-23), cluster 18.8 mW (cluster-r26); tq-10b-2 205.6 mW | tq-23-gds, cluster-r26, tq-10b-2 | measured |
| Cell counts | about 16,000 a cluster, 17,000 at the top (estimates) | cluster 27,649, top 22,576 at synthesis (limits 32,000 and 34,000) | sign-off size | met |
| Routing | converged, zero violations | tq-25n: 1,461 router markers, 310 net shorts (1,439 violations after ten passes, global route 103 overflow before the repairs); tq-23 1,645 and 321; cluster 1,771 markers after the ECO (cluster-r20e) | tq-25n-pre, tq-23-pre, cluster-r20e | open |
| DRC, LVS, antennas | clean | tq-25n: 642 antenna nets (7 left by the repair on the global route), drc and lvs not run; tq-23: 1,230 deck DRC, 41 LVS shorts and 14 faults at the cluster edges, 713 antenna nets; cluster-r26 891, 72, 102; cluster-r20e 591, 74, 83 | tq-25n-pre, tq-23-gds, tq-23-pre, cluster-r26, cluster-r20e | open |
| Clocks | port registers within 0.3 ns (top fabric 0.6 ns), clock slew 150 ps | tq-25n: 14 pins at up to 545.6 ps at tt (u_seq/in_reserved[4]), fabric port spread 0.527 ns; tq-23 14 pins at 522 ps; cluster spread 0.563 ns, 106 pins at up to 298 ps at tt | tq-25n-pre, tq-23-pre, cluster-r20e | open |
| Slew and capacitance | Liberty limits | tq-25n: 864 slew pins at ss and 170 at tt (worst 2.503 ns at an antenna diode's net), no capacitance pin; tq-23 374 and 0; cluster 421 and 41 | tq-25n-pre, tq-23-pre, cluster-r20e | open |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | top 99.2% and 97.8%, 27 of 30, 19 of 20 (`make bench` on commit 045d940); cluster 100%, 28 of 30, 19 of 20 | sign-off coverage and mutants | met |
| Per-cluster budgets | each budget held at every instance | 18 broken (`make budget-check`): setup where flat timing misses (hop, configuration, u_cluster0's memory ports) and the memory write's hold budget by up to 0.291 ns | flat | open |

## Known weaknesses

- Cluster routing does not converge. The hub in its middle is a cut: 1,205 nets cross the cluster's
  middle line, 533 of them from the timing-driven placer's buffers on the operand sources, each read
  by up to 24 sinks over the whole width, against about 915 met3 tracks. Three placements designed
  from the data flow (cluster placement probes record) and a bit-sliced order of the track pins
  (cluster-bs1: 2,237 overflow against 2,214 in the same derated global route) did not relieve it.
- Repairing slew after the cluster's global route, as the top does, stopped the antenna repair's
  reroute with GRT-0232 (cluster-r22), so the cluster's slew misses have no repair after the hold
  buffers.
- The top's placement hook piles ram_unit0 against its SRAM; a wider box (tq-12) removed the pile but
  moved the congestion into the gap beside it, and fences in the global placer diverge.
- The routing ECO's hold cells on `mem_rdata1` cost `u_cluster0`'s memory read 0.2 ns flat, where
  the memory budget is already broken.
- The core clear synchronizer sits among its loads in the RAM-unit band, so its path into the
  FIFO's valid flag in the south band, from there to the register bank and on to the RAM units'
  `load_valid_q` crosses the cluster row three times, about 7 ns of wire buffers (tq-23: -1.391 ns
  in func). Boxing the synchronizer beside the FIFO's read side (tq-24) made the flow's repair meet
  -5.48 ns at global route, and was taken out. Registering the valid flag from the synchronizer's
  first stage would remove the path, but needs a change to the shared synchronizer while a cluster
  run is pending, and was not made.
- The top's antenna repair judges the saved global route: five rounds of diodes and two of jumpers
  left 7 nets over the limit there (tq-25n), but the detailed route's wires took 642 over it again,
  528 of their 673 failing layers on met3 with no diffusion joined below it. The fill stage's
  antenna ECO on the routed wires took them to 408, but its router passes on the unconverged route
  raised the markers from 1,461 to 10,500 (tq-25), so it is off. The 19,614 diodes load long nets
  after the last slew repair: 864 slew pins at ss, against 374 with tq-23's 17,117. In the same
  session, jumpers before the diodes stop the diodes' reroute with GRT-0183, and jumpers saved from
  the global-route stage's session leave guides that the next session cannot load (GRT-0045).
- The hook that delays the reset pins `fab_rst_n` clears directly (`flow/scripts/top_reset_removal.tcl`)
  stays in the flow after the tree. Under the flow constraints of commit 6e92dd1 it sizes to
  sign-off's removal target, and it put no cell into tq-23.
- `sin_ready` falls with `core_rst_n` and not on a clock edge (interface, Resets). An edge less than
  4 ns after the fall can still take a word, which the clear at G3 discards with the rest of the
  input FIFO, and the words that the FIFO holds when the core domain enters reset are discarded as
  well (two or three a reset in `+test=core_reset_stream`). Zero-delay simulation cannot show the
  4 ns window.
- The slew repair puts wire repeaters on the straight line between a driver and its loads. In tq-22
  legalization moved those over a cluster to the row's edges (540 of 709 global-route overflow). The
  repair after global routing now moves such repeaters into the channels; in tq-23 it found none to
  move, and the global route ended at 103 overflow before the repairs.
- The clock groups are balanced at global route in a session of their own, because the same
  incremental routes in the flow's session left its repair stopping with EST-0104, for a cause not
  found.
- The `scan_out` ports' buffers are put in by the scan stitch after the placement hook moves the
  port buffers, so they stay up to 4 mm from their pins (tq-21). In tq-19 the fabric clock's leaves
  at the input FIFO's storage reached 499 ps of slew at tt; in tq-21 the worst clock pin is 266 ps.
  The tree builder reports leaves of at most 20 sinks within 50 um, yet tq-20's fabric leaves at
  the storage spanned 250 um of a row; the cause was not read.
- tq-21's route left more violations than tq-19's (606 against 202 after ten passes), most in the
  register bank's box in the south band, over ram_unit0 and at the north edge; the cause was not
  read.
- The routing ECO is off at the top. On copies of tq-23 it met the ADC's hold with one cell
  (+0.041 ns) or 33 cells, but the router's passes on the unconverged route raised its violations
  from 1,639 to 2,178 and 2,333 (tq-23e, tq-23f). On tq-21 its slew repair stopped with RSZ-0074.
- The global placer of this OpenROAD ignores `set_placement_padding -instances` (the placed
  database did not change). Widening the cluster's hub cells for global placement instead lowered
  the derated overflow after the tree by 18% but stopped the antenna repair's reroute
  (cluster-r24), and was taken out.
- tq-14 to tq-25n were placed and routed on the cluster views of a clock-tree database (cluster-r21,
  then cluster-r23, cluster-r25, cluster-r26 and, for tq-25n, one built from the files of commit
  f96633d), not on the routed cluster's, as `make signoff` would; their sign-off timing is judged on
  the same views.
- cluster-r21 did not repeat cluster-r20's detailed route on this machine: it ran 30 to 70% behind it
  from the eighth pass on, and the differing input was not found. Routed again from the same global
  route on 8 threads, it repeated its own counts pass for pass (58,803, 43,243, 39,754, ... 5,924
  after eleven passes, then stopped), so the route is repeatable at a fixed thread count. On a third
  machine cluster-r23 repeated the same counts for the six passes it was given.
- Antenna repair is off after detailed routing in the cluster, and its ECO repairs hold only. At the
  top it runs at the start of the detailed-route stage on the saved global route. In the flow's
  global-route stage its incremental reroute churned for over 15 minutes (GRT-0273) for a cause not
  found, while a fresh session on the saved global route finishes it in about two minutes. In the
  fill stage's session, on the routed database, the reroute after the diodes churned for over 20
  minutes in the router's default congestion iterations (tq-25), so the antenna ECO there limits
  them to five.
- The hand-off Liberty of the top gives `core_clk` a minimum clock tree path above its maximum at ss.
- Mutants that survive: in the top's draw a lost reset of the register bank's stop flag, a lost
  reset of a cluster register file's entry load, a stuck address bit in a RAM unit's compare for its
  own word 0, and an inverted armed flag in the AHB-Lite bridge; in the cluster's draw lost resets of
  the write context's load and of the decoder's valid flag, and a stuck write enable in the east
  switch's lookahead. Each was run by hand against the original in its worst legal case with the
  same port traces; only a reset shorter than one core cycle or scan mode would show them. Read again
  on the RTL of commit 5abbd0c with scratch probes: the RAM unit's compare never sees word 2, because
  the register bank selects no unit for it (that word, RAMr_LOAD_COUNT, lives in the bank), and the
  bridge's armed flag is only ever combined with a synchronized request that its own reset holds low,
  so neither can show at a port for any input; the stop flag differs only when a reset meets a stop
  write, and then only for a pulse below the four fabric cycles of the specification (three of 120
  trials at 9 ns).
- The bridge's armed flag blocks nothing: with core reset pulses below the specification's minimum,
  a write in flight is still performed after the core side leaves reset (30 of 40 trials at 3 ns, 24
  of 40 at 9 ns, 1 of 40 at 30 ns, none at 85 ns, scratch probes), although its comment says that the
  core side waits for the request to fall.
- The bench cases of DR-27 and DR-31 (`+test=load_rewrite`, `+test=stop_rewrite`) cannot tell a word
  counted against a new count that is not zero from the free choice of the first word after the write,
  and rewrite one MAC's context while it waits at a loop head only.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the model's self-checks, checks that the committed test cases match their generator, lints the
RTL, proves the input FIFO with the array input, the register bank and the sequencer equal at their
ports to the revisions before their last changes (`make rtl-equiv`), runs `signoff` on the function checks of both levels (lock, design, bench, coverage, mutants), the four-state
reset simulation, the check of the ADC views, the cluster's flow through placement with the floorplan check,
and `signoff --early` on both levels. `.ci/run` calls it after installing what is missing.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the test cases in `tests/cases` from the reference model |
| `make cluster-place` | the cluster's flow through detailed placement |
| `make top-place` | the top's flow through placement, with the placed cluster's abstract |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks (not yet run to the end) |
| `make handoff` | `make signoff`, then `handoff-views` (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode and a manifest for both levels and the ADC, in `build/handoff`) and `handoff-check`, which reads every view back |
| `make flat-timing-routed` | flat timing of both levels from their sign-off runs, by group, at ss, tt and ff |
| `make budget-check` | the cluster's port budgets against the flat figures at every instance |
| `make adc-views-check` | the ADC views against the specification |
| `make lint`, `make fourstate`, `make own-checks-rtl` | lint, the four-state reset simulation, the control-word latency check |
| `make rtl-equiv` | k-induction proofs (SymbiYosys) that the input FIFO with the array input equals the RTL of commit 52cb0e5, the register bank that of commit dca9d63 and the sequencer that of commit 882ca15, at every port; `EQUIV_MUTANT=addr_hold`, `word_next`, `clear_kept`, `bin_lag`, `valid_hold`, `load_running`, `load_word_1c`, `slack_sign`, `reset_kept` or `start_count` shows them failing |
| `make pictures`, `make picture-cluster-units`, `make picture-top-band` | draws both levels, and the placements with their units told apart, into `build/pictures` |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang
frontend, SymbiYosys (`sby`) with the Yices solver, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen, Python 3 (standard library only) and the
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

# Reconfigurable DSP array

This repository implements the reconfigurable DSP datapath array of an industrial sensor-interface SoC in
sky130hd at 80 MHz. Four identical clusters (`rda_cluster`) are hardened once and placed four times in a
linear chain inside the top level (`rda`). Each cluster has four 16-bit ALUs, four pipelined 16x16 MAC
units with 32-bit accumulators, two 8x16 register files and eight 16-bit tracks with switches at both
boundaries. The top holds the sequencer with three nested loops and two 256x32 control SRAMs, four RAM
units with one 512x32 SRAM each (in-place accumulation), the capture logic of the dual 12-bit ADC macro,
two asynchronous stream FIFOs, an AHB-Lite configuration port and the two register stages of the fabric's
136-bit crossing bus.

![Placed cluster](runs/pictures/cluster_placed.png)

The design is **not signed off**. The open items are listed in `signoff/pending` and in the table below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Filter throughput | 16 MACs per cycle or more | 16.0 (`FIGURE macs_per_cycle`) | signoff bench, see runs/runs.rst |
| Core clock | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C | placed cluster not met yet | see runs/runs.rst |
| Fabric clock | 50 MHz (20 ns) | top not placed and timed yet | |
| Cluster size | about 16,000 cells | see runs/runs.rst | cluster synthesis |
| Top size | about 17,000 cells | see runs/runs.rst | top synthesis |
| Static IR drop | 2.5% per rail (cluster 1.0%, top 1.5%) | not run yet | |
| Crossing bus | exactly two fabric cycles | two cycles in every bench run (`+test=bus` and all others) | bench |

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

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

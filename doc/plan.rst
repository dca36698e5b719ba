==================================
Reconfigurable DSP array: the plan
==================================

The array is a datapath of the sensor-interface SoC, built in sky130hd at 80 MHz. A linear chain
of four identical clusters (``rda_cluster``, instances ``u_cluster0`` to ``u_cluster3`` from west
to east) is hardened once and placed four times inside the top level ``rda``. The top holds the
sequencer with its two control SRAMs, four RAM units with one 512x32 SRAM each, the capture logic
of the dual ADC macro, two stream FIFOs, the AHB-Lite configuration port and two register stages
of the fabric's crossing bus. All figures are at ss, 1.60 V, 100 C unless a corner is named.

The encodings, the cycle timing seen at the ports and the outcome of colliding requests are
given in *Ports and registers*. The structure, sizes and budgets behind them follow here.

Data flow
=========

Clusters, tracks and switches
-----------------------------

Each cluster contains four 16-bit ALUs, ``MULTS_PER_CLUSTER`` MAC units, two register files of
eight 16-bit entries with two read ports each, and eight 16-bit tracks. A MAC unit is a two-stage
pipelined 16x16 signed multiplier with a 32-bit accumulator, which can also add a 32-bit value
taken from a track pair. The ALU adder is a parallel-prefix adder.

Every track has a west switch, a track register and an east switch, so a cluster boundary carries
128 bits. A west switch that passes connects ``trk_in`` to the cluster's segment of the track. One
that breaks lets an ALU, a MAC half or a register-file port drive the segment. Units tap operands
from any segment, from the register files and from the two memory read words. The track register
sits just ahead of the east switch, so a passed track is registered once per cluster. Between the
track register and the east switch, a drive multiplexer of four inputs can put a unit result or a
register-file read on the track. Tap and drive selects are decoded one-hot and registered a cycle
ahead, so that only data run through a bus hop.

The switches are static configuration. The drive selects, the operations and the taps change each
cycle with the control word.

Control word and contexts
-------------------------

The control word is 64 bits wide and holds sixteen 4-bit fields. A unit that the word steers
has a field register, which names the field it listens to, and eight context registers. A field
value with its issue bit clear lets the unit idle for that step. With the issue bit set, the unit
performs the context that the low three bits select. Cluster units are the ALUs, the MAC units, the
two register files, the drive multiplexers (one unit for all eight tracks) and the memory write
port. Each RAM unit and the I/O unit are steered the same way. Several units can share a field,
and a program can run a whole array from one field if each unit keeps one context per phase.

Field registers, contexts and switches are written over AHB-Lite while the sequencer is stopped.

In a cluster, every unit keeps its context registers, its context select and its decode registers
in a block of its own beside the unit. The cluster's entry register takes each unit's four-bit
field of the control word, chosen by the field maps, so a block receives four bits and the valid
bit. Only these and the configuration bus are broadcast over the cluster. Each block also registers its own read word,
and ``cfg_rdata`` is the OR of those words and the static registers' word, so a read still
returns its data one cycle after the address.

Sequencer
---------

The sequencer holds an 8-bit program counter and three nested loop counters. Loop 0 is the
innermost. Each loop has a start address, an end address and an iteration count, and a count of
0 disables it. After issuing the word at the end address of an enabled loop, the sequencer either
jumps back to the loop's start and counts an iteration, or clears that counter and checks the next
outer loop. The word at ``PROG_END`` ends the program when no loop jumps back. This is the nested
loop control of the thesis *Evaluation of High Efficiency Multi-Chip System by Combining Systolic
Array and High-Speed Links* (section 4.3), whose loop-head flags INIT0 and INIT1 appear here as
loop events that travel with the word to the address generators.

The two 256x32 control SRAMs are read at the same address and together give the 64-bit word. A
valid bit travels with each word through the four pipeline stages. It is clear after reset and
while the sequencer is stopped, armed, waiting or draining. An invalid word is a bubble, and its
contents are driven as zero so that no unknown value reaches the array.

A program fed from the input stream can wait at the head of loop 0. Before issuing the word at
``LOOP0_START`` it checks that the input FIFO holds the words of one iteration and that the output
FIFO has room for one iteration's results, after subtracting what earlier iterations have already
reserved. If both hold, the word is issued and the iteration's words are reserved. Otherwise the
sequencer issues bubbles and holds the program counter, the loop counters and the address
generators. The reservations close the gap of the pipeline, in which results of earlier iterations
are still on their way to the output FIFO. A program fed from the ADC does not wait. It starts on
the ADC's sample-ready pulse, so that its phase is fixed against the sample strobe, and a result
that finds the output FIFO full is dropped and sets a sticky flag that can raise ``irq``.

After its last word or a stop, the sequencer drains for 12 cycles (``DRAIN_CYCLES``) before it
reports itself stopped. This covers the memory write and the FIFO push of each word already
issued.

RAM units
---------

Each RAM unit owns one 512x32 SRAM and sits between the SRAM's port 0 and its cluster. It has two
address generators, one for each SRAM port. Each generator forms its address from a base and three
offsets, one for each loop level. A step adds the level-0 stride, and a loop event of the
sequencer clears the inner offsets and adds the stride of the next level. A modulo length wraps the
sum, so that a delay line can be a circular buffer.

Port 0 reads and writes, and port 1 only reads. Operand reads use either port. An in-place update
reads the old value on port 1, adds the partial sum from the cluster, and writes the result on port
0 two cycles after the read. This is the read-modify-write accumulation of the same thesis
(section 4.3), which keeps partial sums in the local memory instead of storing them out between
loop passes. A RAM unit accepts one update a cycle.

Two hazards follow from the two-cycle distance. First, a read can be issued before an earlier
write to its address has reached the SRAM, and second, a port 1 read of the address that port 0
writes in the same cycle returns an undefined value from the macro. Forwarding covers both. A read
whose address matches a write captured at the same edge, or one edge later, returns that write's
data, the newer write if two match. Plain writes and the write half of an update take the same
two-cycle path, so writes reach the SRAM in issue order. A port 0 read that falls on the edge of a
port 0 write loses the port, returns the written word and sets the sticky ``CONFLICT`` flag.
Programs must leave that slot free.

Loading
-------

Each RAM unit has a load port with separate address and count registers. A load word, written over
AHB-Lite or popped from the input FIFO, is written into each selected RAM unit whose count is not
yet zero, and the address of each advances. The load bus fans out from the bridge and the input
FIFO to the four RAM units on dedicated registered branches, with one register stage beside each
RAM unit, and never passes through the clusters. This follows the parallel memory buses of the
same thesis (section 4.2), where the memory bus is split so that each memory is reached
without waiting for the chain. Loads run only while the sequencer is stopped.

ADC capture
-----------

The ADC macro ``dual_adc12`` (instance ``u_adc``) converts two channels at 20 MS/s on
``core_clk``. The capture logic drives its eight control inputs from registers and registers its
two 12-bit outputs. The sample strobe is high on one core cycle in four while the ADC is enabled,
which is how the ADC sees the 20 MS/s phase. Each sample pair is converted from offset binary to
signed 16-bit values and loaded into the array input register, or can be written to a RAM unit.

The control registers use the synchronous core reset, so a reset moves an ADC input only just
after a clock edge, where timing covers it. While ``scan_mode`` is high the eight inputs are held
at their idle value of 0.

I/O unit
--------

The array input register feeds tracks 0 and 1 of cluster 0 from the ADC capture or from the input
FIFO, and the other six tracks are tied to zero. Logic east of cluster 3 forms the output word
from ``trk_out`` of cluster 3. It either takes one track pair or, for the filter, adds the two
channels' chain pairs and selects 16 bits of each sum with a shift.

Stream FIFOs and the AHB-Lite bridge
------------------------------------

The input and output streams are 32-bit valid/ready ports on ``fab_clk``. Each passes through an
asynchronous FIFO of 16 entries with Gray-coded pointers and two-flop synchronizers. A full FIFO
refuses writes and an empty one refuses reads. A refused access from the array side sets a sticky
flag. Behind the output FIFO, a two-entry stage on ``fab_clk`` drives ``sout_valid`` and
``sout_data``. The port then comes from ``fab_clk`` flops instead of the FIFO storage, which is
written on ``core_clk`` and would leave only 2.5 ns of the crossing bound before the 10 ns output
delay.

The AHB-Lite slave runs on ``fab_clk`` and accepts word accesses. Each access crosses to a
core-domain register bus through a four-phase request and acknowledge handshake. Address, write
flag and data stay stable while the request is up, and ``ahb_hreadyout`` stays low until the core
side has answered. Configuration, loop and I/O registers, contexts, address generators and both
kinds of memory are open only while the sequencer is stopped. The control, status, flag and
interrupt-enable registers are always open.

Crossing bus
------------

The fabric's 136-bit bus crosses the block from west to east through two register stages on
``fab_clk``. The west stage is placed beside the west pins and the east stage beside the east
pins, so ``xbus_out`` is ``xbus_in`` delayed by two fabric cycles. The stages have no reset.

Pipeline and the advance rule
=============================

A word passes five registers between the program counter and the unit controls.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Place
   * - 0
     - Program counter
     - south band, centre
   * - 1
     - Address inside both control SRAMs
     - south band, centre
   * - 2
     - Control word and valid bit, after the falling-edge read data
     - beside the control SRAMs
   * - 3
     - Distribution register, one set below each cluster, and the field copies of each RAM unit and
       the I/O unit
     - south band, below each cluster
   * - 4
     - Entry register behind ``cw_in``, RAM-unit request register
     - inside each cluster, RAM-unit band
   * - 5
     - Decoded controls of step X, SRAM read addresses
     - inside each cluster, SRAMs

Step X is the cycle between edges 5 and 6. Results, register-file writes, track registers, MAC
operands and the memory write request are captured at edge 6. A MAC unit registers the full
32-bit product at the end of step X+1 and updates the accumulator at the end of step X+2, so the
track pair T, which is taken in step X+2, passes through one prefix adder only. A memory write reaches the SRAM at edge 7, two cycles after the read of the same word.

The control pipeline always flows, but the array advances only on valid words. Every array data
register (tracks, ALU results, register-file entries, the MAC pipeline and accumulators, the memory
read entry registers and the memory write data) captures only when the word in step X is valid. A
bubble therefore freezes the array for one cycle, and a sequence of valid words leaves the same
array state whatever bubbles lie between them. A "step" in this document is one valid word. The
RAM units and the FIFO push are not frozen. Their timing is counted in cycles, so a word's memory
write and push complete during the drain even when bubbles follow.

Note that the drain does not complete a MAC operation. An accumulate needs two more valid words,
so a program ends with two words after its last MAC issue, and a stopped program resumes with its
MAC pipeline where it stopped.

The filter workload
===================

The sustained workload is a 32-tap direct-form filter on each of the two ADC channels, taps
``hA[0..31]`` and ``hB[0..31]`` in Q15. Cluster c holds taps 8c to 8c+7 of both channels. Its RF0
holds the eight-sample window of channel A and RF1 that of channel B. Its RAM unit reads two
coefficient words a cycle, one on each port, which gives four coefficients. Its four MAC units each
make one product a cycle.

A period is four words (phases 0 to 3), and loop 0 repeats it. In phase k, MAC0 and MAC1 multiply
taps 8c+2k and 8c+2k+1 of channel A with window entries 2k and 2k+1 of RF0, and MAC2 and MAC3 do
the same for channel B with RF1. The coefficients of phase k are read one word ahead, in phase k-1.
The first product of a period adds the partial sum of the cluster to the west, which arrives on
track pair k for MACk. Each MAC therefore carries one chain of partial sums east, one product per
phase and one tap group per cluster. Cluster 0 has no chain to its west and starts each chain with
a plain product.

Samples move east with the chain. In phase 3, entry 7 of each window is read and driven onto
tracks 0 and 1. The next cluster passes them through ALU0 and ALU1 and shifts the ALU result of the
previous period into its windows, so a sample waits one period in the ALU register. Cluster 0 takes
its samples from the array input register in the same way. The output logic east of cluster 3 adds
chain 0 to chain 1 and chain 2 to chain 3, and pushes one word with both channels' results per
period.

Each cluster needs eight operands a cycle. Four come from the two memory words and four from the
two read ports of the two register files, so the supply matches four MAC units. The array
makes 4 clusters x 4 MACs x 4 phases = 64 products per 4-cycle period, which is 16 a cycle. Two
channels of 32 taps at 20 MS/s need 1,280 million products a second, which at 80 MHz is also 16 a
cycle.

Filter schedule
---------------

This is the schedule that the reference model builds and runs for the cases ``fir_adc`` and
``fir_fifo``, and that the testbench loads. All four clusters get the same configuration, except
that the phase-0 MAC context of ``u_cluster0`` is MUL instead of MULT, because pair 0 of its
``trk_in`` carries the array input and pairs 1 to 3 are zero.

The word of phase k in period P is issued in cycle i = 4P + k, which is its edge 0 in the
pipeline table above. Each cluster has one distribution register, so all four clusters see the
word at the same edges. The edges that the filter relies on are these.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event for the word of cycle i
   * - i+4
     - Cluster entry register. The RAM units register the generator addresses, and the
       generators step.
   * - i+5
     - Decoded controls. Both SRAM ports are read. In ``fir_fifo`` the popping word of phase 3
       loads the array input register.
   * - i+5 to i+6
     - Step X
   * - i+6
     - ALU results, register-file shift, track registers, MAC operands and the memory read words
       are captured. The output word of phase 2 is formed and pushed.
   * - i+7
     - MAC product
   * - i+8
     - MAC accumulator, with T taken in the cycle before

In cluster c (taps 8c to 8c+7) the units run as follows in phase k. MACm stands for MAC0 to MAC3,
and operand codes are those of *Ports and registers*.

.. list-table::
   :header-rows: 1
   :widths: 14 9 33 28 16

   * - Unit
     - Phase
     - Operation
     - Operands
     - Result
   * - RAM unit c
     - every
     - port 0 reads word k (generator 0: base 0, S0 1, modulo 4), port 1 reads word 4+k
       (generator 1: base 4, S0 1, modulo 4)
     -
     - ``mem_rdata0`` and ``mem_rdata1`` at i+6
   * - MAC0
     - 0, then 1 to 3
     - MULT with T from pair 0 (MUL in cluster 0), then MAC
     - A code 12, hA[8c+2k]. B code 8, RF0 entry 2k.
     - accumulator at i+8
   * - MAC1
     - 0, then 1 to 3
     - MULT with T from pair 1 (MUL in cluster 0), then MAC
     - A code 13, hA[8c+2k+1]. B code 9, RF0 entry 2k+1.
     - accumulator at i+8
   * - MAC2
     - 0, then 1 to 3
     - MULT with T from pair 2 (MUL in cluster 0), then MAC
     - A code 14, hB[8c+2k]. B code 10, RF1 entry 2k.
     - accumulator at i+8
   * - MAC3
     - 0, then 1 to 3
     - MULT with T from pair 3 (MUL in cluster 0), then MAC
     - A code 15, hB[8c+2k+1]. B code 11, RF1 entry 2k+1.
     - accumulator at i+8
   * - RF0, RF1
     - every
     - port 0 reads entry 2k and port 1 entry 2k+1
     -
     - during step X
   * - RF0, RF1
     - 3
     - shift, entry 0 takes the result register of ALU0 (RF0) or ALU1 (RF1) as it was before
       this step
     -
     - i+6
   * - DRV
     - 2
     - select 1 on every track, so pair m carries the accumulator of MACm
     -
     - during step X
   * - DRV
     - 3
     - select 3 on tracks 0 and 1, which puts port 1 of RF0 (entry 7) on track 0 and port 1 of
       RF1 (entry 7) on track 1
     -
     - during step X
   * - ALU0
     - 3
     - PASS
     - A code 0, track 0 (RF0 entry 7 of the cluster to the west, or the low half of the array
       input register)
     - i+6
   * - ALU1
     - 3
     - PASS
     - A code 1, track 1 (RF1 entry 7 of the cluster to the west, or the high half of the array
       input register)
     - i+6
   * - I/O unit
     - 2
     - push with ``out_mode`` 1 and ``out_shift`` 15
     - ``trk_out`` of ``u_cluster3``
     - i+6
   * - I/O unit
     - 3
     - pop, in ``fir_fifo`` only
     -
     - array input register at i+5

The units share six fields of the control word, one context for each phase in which they issue.
ALU2, ALU3 and the memory write port listen to field 15, which every word leaves at 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 18 18 18 18

   * - Field
     - Units
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - 0
     - MAC0 to MAC3
     - context 0 (MULT or MUL)
     - context 1 (MAC)
     - context 1
     - context 1
   * - 1
     - RF0, RF1
     - context 0
     - context 1
     - context 2
     - context 3 (shift)
   * - 2
     - ALU0, ALU1
     - idle
     - idle
     - idle
     - context 0 (PASS)
   * - 3
     - DRV
     - idle
     - idle
     - context 0 (chains)
     - context 1 (samples)
   * - 4
     - RAM units 0 to 3
     - context 0 (both reads, both steps)
     - context 0
     - context 0
     - context 0
   * - 5
     - I/O unit
     - idle
     - idle
     - context 0 (push)
     - idle, or context 1 (pop) in ``fir_fifo``

Loops 0, 1 and 2 all span words 0 to 3. ``fir_adc`` counts 25, 6 and 4 for 600 periods, and
``fir_fifo`` 25, 6 and 1 for 150. Each loop event clears the generators' level-0 offset, so every
period reads the same four words.

The coefficients of phase k are operands from ``mem_rdata0`` and ``mem_rdata1``, which hold the
data read by the previous word, so they are read in phase k-1. The generators start at offset 0
with the first word of the program, so RAM unit c holds the pair of phase (j+1) mod 4 at word j.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - RAM word
     - Content, with m = (j+1) mod 4 for j = 0 to 3
   * - j
     - {hA[8c+2m+1], hA[8c+2m]}
   * - 4+j
     - {hB[8c+2m+1], hB[8c+2m]}

The first phase 0 after a reset multiplies the cleared memory read registers with an empty
window, which adds zero.

Chains and window timing
------------------------

The edges below count an unbroken run. Bubbles delay them, but the same relations hold in valid
words.

The chain of MACm in period P starts with the MULT whose accumulator update is at edge 4P+8, and
ends with the MAC of phase 3 at edge 4P+11. The finished sum stays in the accumulator for one step
only, from edge 4P+11 to 4P+12, because the next MULT overwrites it. That step is step X of the
phase-2 word of period P+1, in which the cluster drives the sum onto pair m. It is also step X+2
of the east cluster's phase-0 word of period P+1, whose MULT takes the pair as T. The chain has no
slack, and it works only because T is taken in step X+2 and not in step X.

A sample leaves a cluster from window entry 7 in phase 3 of period P, enters the east cluster's
ALU register at edge i+6 of the same word, and is shifted into the east window in phase 3 of
period P+1. The east window therefore lags the west one by nine samples, eight entries and one
period in the ALU register. During period P, entry e of RF0 in cluster c holds xA[P - 2 - 9c - e],
and RF1 holds channel B in the same way. The partial sum of cluster c reaches ``u_cluster3`` after
3 - c periods and is pushed one period later. The lags add up to the direct form, and the word
pushed in period P holds y[P - 6] of the input stream, so ``fir_fifo`` begins with six words of
pipeline fill, which are zero after a reset.

In ADC mode the array input register changes at every sample-ready pulse, once in four cycles,
and the phase-3 step reads it once a period. The pulse that takes the sequencer from ARMED to
RUNNING loads sample 0 at the edge at which the first word is issued, and the first phase-3 step
reads sample 2. The word pushed in period P therefore holds y[P - 4] of the ADC's samples.

Sizing parameter
================

``MULTS_PER_CLUSTER`` in the package ``rda_pkg`` sets the MAC units of all clusters. It may lie
between 3 and 5, and it is never overridden at an instance, so all four clusters stay identical.
The peak rate is 4 x ``MULTS_PER_CLUSTER`` products a cycle, so 3 gives 12 and misses the goal of
16. The filter schedule feeds four MAC units from two memory words and the four register-file read
ports, which leaves no operand for a fifth unit, so 5 only adds area. The value therefore stays at
4 after trial synthesis, and the floorplan is sized for it.

Clocks, resets and scan
=======================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Serves
   * - ``core_clk``
     - 12.5 ns
     - 50 ns
     - clusters, sequencer, RAM units, ADC capture and ADC, array side of FIFOs and bridge
   * - ``fab_clk``
     - 20 ns
     - 50 ns
     - AHB-Lite slave, stream side of FIFOs and bridge, crossing bus

The clocks are asynchronous. The only crossings are the two FIFOs, the bridge handshake, the
interrupt level and the reset synchronizers. Each crossing path is bounded by a maximum delay of
12.5 ns, one core period, so that a Gray-coded pointer or a held bridge word settles within one
capture cycle. These paths are not otherwise timed.

The core tree enters at the north edge, runs a trunk down the gap between ``u_ram1`` and ``u_ram2``
to a spine in the RAM-unit band, and taps each cluster's clock pin. A branch runs south through
the channel between ``u_cluster1`` and ``u_cluster2`` to the south band, where it serves the
sequencer, the control SRAMs, the distribution registers, the ADC capture and the ADC. The four
cluster pins must see the same arrival. The top-level flops must see the arrival of the cluster
flops, which is the pin arrival plus the cluster's insertion taken from its Liberty. The ADC's
clock pin is clocked 1.2 ns early to cancel its internal insertion. The fabric tree serves the
north band and both crossing-bus stages, which lie about 3.8 mm apart.

Resets
------

Both resets are active low and asserted asynchronously. Four synchronizers bring each reset into
each domain. In its home domain a reset is asserted at once and released through two flops. The
other domain captures it with a flop cleared by the raw reset, passes both assertion and release
through two more flops, and uses the result as a synchronous clear. Logic that the running domain
samples therefore changes only on that domain's clock edge. All four synchronizers are bypassed by
``scan_mode``.

The AHB-Lite response logic is released sooner. AHB-Lite deasserts its reset synchronously to the
bus clock, so the slave's state machine leaves reset through a single flop at the first
``fab_clk`` edge with ``fab_rst_n`` high. The two flops that drive ``ahb_hreadyout`` and
``ahb_hresp`` are cleared by the raw pin alone and are already running at that edge. A transfer
that the port samples while the fabric domain's own two-flop reset is still active gets the
two-cycle ERROR response and makes no access, so no transfer is ignored with OKAY.

``core_srst`` is the core reset with both assertion and release registered on ``core_clk``. It
clears the RAM units, the control-SRAM interface, the load branches and the ADC capture, which
feed the SRAMs and the ADC, and it is also the reset of the four clusters. A cluster's memory-write
registers reach port 0 of its SRAM through the update adder in the same cycle, so an asynchronous
clear inside the cluster would move an SRAM input off the clock edge. The paths from the reset
register to the SRAM and ADC pins are timed like data.

A reset of one domain alone leaves the other running. What each reset clears and when the ports
open again is given in *Ports and registers*, section Resets.

Scan and clock gating
---------------------

The design has full scan. Chains stay within one clock domain and hold at most about 1,000 flops.
Each cluster has four chains to its scan ports, and in the placed cluster its 2,952 flops form
four chains of 738. The top's own 3,336 core flops need four chains on ``core_clk``, and its fabric flops take two on
``fab_clk``. The top connects all 22 chains to the top-level scan ports, in the order given in
*Integration notes*, section Scan. The crossing-bus stages are scanned like other flops.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper, with the test enable on
``scan_en``. The context registers, which are most of a cluster's flops, are gated by register
group.

Floorplan
=========

Cluster
-------

The cluster was first sized from the architects' estimate of 16,000 cells. At about 12 um2 a cell
this is 192,000 um2 of cells, and at 50% utilization a core of 384,000 um2. A 1.5:1 rectangle of
that area is 759 x 506 um, or about 765 x 515 um with a margin for the pins.

The flow now sizes the core from the synthesized area, at 50% utilization and an aspect ratio of
0.667, with a margin of 4 um. The netlists so far are these.

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 30

   * - Netlist
     - Cells
     - Area (um2)
     - Run
   * - commit 1532a67, without the kit's adder map
     - 26,454
     - 257,561
     - cluster-r3, placed in cluster-r3 to cluster-r5
   * - commit 71c3f86, bus-hop paths restructured
     - 26,303
     - 252,500
     - cluster-r6
   * - commit 81f13f2, prefix networks built from kit cells
     - 28,185
     - 263,395
     - trial synthesis of commit 81f13f2, not placed

With the cluster-r3 netlist the core is 878.8 x 586.2 um and the cluster 886.8 x 594.2 um
(1.49:1), at a starting utilization of 50.4%. The cell count is 1.65 times the estimate, but the
cells average 9.7 um2 instead of 12, so the area is 1.34 times the estimate. The netlist of commit
81f13f2 is 1.76 times the estimated count. Both lie within the specification's limit of
1.5 x 32,000 = 48,000 cells for the partition. At the same utilization, the area of commit 81f13f2
makes the cluster about 1% larger in each direction.

The scan flops were at first swapped in after the core had been sized, which added 22,000 um2 and
started placement at 57.8%. Detailed routing of that cluster did not converge (cluster-r12 and r13
in *Runs*). The flow now swaps them in ahead of the sizing, so that the 50% counts them. With the
netlist of commit 34c6810 the core is then 913.1 x 606.6 um and the cluster 921.6 x 617.4 um
(1.49:1), at an effective utilization of 50.3%, 54% after placement and 55% after the clock tree
(cluster-r16).

The cluster is laid out along its data flow. West switches, taps and ALUs are placed near the west
edge, the MAC units and register files in the middle, and drive multiplexers, track registers and
east switches near the east edge. Track pins are on met3, and the pin of bit i has the same y on
both edges, so that the channel wires are straight. The control word, configuration bus and scan
pins are on the south edge. The clock, reset and memory pins are on the north edge. Note that the
placer has not followed this order yet. In cluster-r3 it put the MAC units in the north-west and
the configuration registers in the south half, and no placement guidance has been tried.

Top
---

The die width comes from the cluster row. Four clusters of 886.9 um, three channels of 30 um, a
strip of 100 um at each end and a margin of 10 um on each side gave 3,857.6 um in the runs below,
and the cluster of 921.6 um gives 3,996.4 um. The strips hold the
array input logic (west) and output logic (east), and they are wider than that logic needs because,
with the three channels, they are the only north-south paths past the cluster row. The height is
the sum of the bands below and the two margins, and the RAM-unit band takes whatever height keeps
the die at 2:1. The flow reads the cluster's size from its abstract, so the bands follow the
cluster's synthesized area.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Band
     - Height (um)
     - Contents
   * - South
     - 440
     - ``u_adc`` (420 x 360) against the south edge at x of about 200, with its keep-out. The two
       control SRAMs (480 x 398) at the centre, 700 um apart and 40 um above the core's south edge,
       because their write port has 38 pins on its south side. The sequencer between them, the
       register bank, the first control-word registers, and the distribution registers of
       ``u_cluster0`` and ``u_cluster3``.
   * - Channel
     - 120
     - Control-word and configuration wires into the cluster row, which can pass the control SRAMs
       only here, and the distribution registers of ``u_cluster1`` and ``u_cluster2``.
   * - Clusters
     - 617.4
     - ``u_cluster0`` to ``u_cluster3`` with 30 um channels, input strip west, output strip east.
   * - RAM units
     - 213.8
     - Address generators, update adders, forwarding and load branches beside port 0 of each SRAM,
       and the core clock spine. Each RAM unit also takes the gap west of its SRAM.
   * - SRAMs
     - 417
     - ``u_ram0`` to ``u_ram3`` (683 x 417) in R0, each centred over its cluster, port 0 facing
       south. The gap east of each SRAM carries port 1 address and read data.
   * - Crossing bus
     - 120
     - 136 wires on met3 with repeaters, west stage at the west end, east stage at the east end.
   * - Fabric
     - 50
     - AHB-Lite slave, bridge, FIFOs and interrupt, with their pins on the north edge.
   * - Margins
     - 2 x 10
     -
   * - Total
     - 1,998.2
     -

The top's synthesis gave 22,415 cells (top-r5), 1.32 times the estimate of 17,000. The die is
larger than the architects' 3,350 x 1,675 um because the cluster is larger than planned. Its width
counts four times in the die width, and the RAM-unit band grows until the die is 2:1 again. The
wider end strips, the channel below the cluster row and the parted control SRAMs come from
global-route probes of the placed top (run tf-4). The channel was 80 um until run tq-7, whose
global route left 8,455 overflow over and beside the control SRAMs, and it is 120 um since.

Port 1 of each SRAM has its read data, clock and two address bits on met4 pins at its north edge,
35 wires that must run east to the gap beside the SRAM. The plan gave them a channel of 33 um
between the SRAMs and the crossing-bus band, which the floorplan of top-r5 does not have, because
its SRAM band meets the crossing-bus band. Whether these wires stay out of the crossing-bus band is
open until the top is routed.

Every net between the south band and the bands north of the cluster row must pass one of the
three channels or the two end strips, 290 um of width in all, because the clusters block met1
to met4 and met5 runs east to west. The RTL keeps these nets few. The RAM units take the register
bus straight from the bridge in the north band, merge their read answers among themselves and
answer the bridge directly, and take load words straight from the input FIFO in the fabric band.
The register bank only sends them the select, so no RAM read crosses the row. The bridge's held
address, write flag and data are ``core_clk`` registers, which a fabric reset does not clear, so a
register-bus access that has started ends unchanged. In all 191 nets cross the cluster row, of
which the register bus between bridge and register bank is the largest group with 86. Each
opening of the row has a budget of 75% of its vertical tracks for these nets. In tq-1 every
opening stayed under it (centre channel 64 nets against 73), and the global route of tq-10 ends
with 41 overflow, none of it in the openings of the row. Before
commit a977000 there were 618, and global routing of the top did not converge. Answering RAM reads
at the bridge took 33 nets off the 224 that crossed before (design review, DR-23).

The crossing-bus band is sized from the met3 pitch of 0.68 um. At 80% use, 136 wires need 170
tracks, which is 116 um, so the band is 120 um. It keeps to itself, so the bus meets neither the
ADC keep-out nor the SRAMs, whose obstructions cover met1 to met4. The 136 pins on each side edge
are kept 2 um inside the band, and the remaining 116 um hold 170 met3 tracks, so the pins take 80%
of them.

The ADC keeps a 40 um cell keep-out on its three inner sides, and no top-level routing passes over
it below met5. Its region, about 500 x 400 um with the keep-out, takes the west end of the south
band.

Macros are placed by scripts that find them by master and instance name. Each sits on the
manufacturing grid and aligned with the rows, in R0, because their pins are on met3 and met4. The
control SRAMs are read on port 1, whose data pins face north toward the distribution registers, and
written on port 0.

Power
=====

The cluster has met1 rails and met4 straps, with its ``VDD`` and ``VSS`` pins on met4. The top has
vertical met4 straps and horizontal met5 straps and joins the clusters and SRAMs from met5 through
macro grids. The met4 straps stop at the ADC keep-out, so that only met5 crosses the ADC. ``VDDA``
enters at a south-edge pin and runs on separate met5 straps to the ADC's met5 pin. ``VSS`` is
shared with the ADC and joined in metal. The grids are fed at their pins on the block edges, and
the analysis takes those pins as its only sources.

Static IR drop is limited to 2.5% per rail, and the drops of the two levels add. The budget is
split as 1.0% inside the cluster and 1.5% at the top, which is 16 mV and 24 mV at 1.60 V. The top
analysis takes 8 mW for each 512x32 SRAM, 5 mW for each 256x32 SRAM and 12 mW for the ADC on
``VDDA``, which is 42 mW on ``VDD`` and 6.7 mA on ``VDDA``.

Note that the top's analysis must also carry each cluster's power at the cluster's supply pins,
because the top sees a cluster only as a macro. The sign-off command takes each hardened block's
power, by default, from that block's own sign-off run, in which the top's workload is simulated
with the cluster in place. The top's IR analysis therefore depends on the cluster's sign-off run.
Neither has been run yet.

The top's check holds each rail to 1.5%, so ``VDDA`` gets 27 mV of 1.8 V although it has no
cluster share. With 6.7 mA at the far end, a strap path of up to 4.0 ohm meets it. One 10 um met5
strap of 360 um is about 1.0 ohm at 0.029 ohm per square, so two such straps leave a wide margin.

Timing budgets
==============

Bus hop
-------

A bus hop must complete in one core cycle. It runs from a unit's result register in cluster c,
through its drive multiplexer and east switch, across the channel, through the west switch and
tap of cluster c+1, into an ALU and its result register.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Part of the hop
     - Budget (ns)
   * - Cluster c, register through drive multiplexer, east switch and one cluster width of wire to
       ``trk_out``
     - 4.2
   * - Channel wire and skew between cluster clock pins
     - 0.3
   * - Cluster c+1, ``trk_in`` through west switch, tap and ALU to register setup
     - 6.8
   * - Setup uncertainty
     - 0.4
   * - OCV of 5% on data and on the two clusters' unshared clock trees
     - 0.8
   * - Total
     - 12.5

Cluster port budgets
--------------------

The cluster's port budgets were first taken from the hop split and the top's register placement.
Once both levels were routed, each budget was derived again from flat timing of cluster-r20b with
tq-10b at ss, from the worst of the four instances: the top keeps its flat use plus 0.5 ns, or
half of the flat slack where that is less, and where the flat path misses, the miss is split
evenly between the cluster and the top. All port delays are taken from the cluster's mean clock
arrival, and the cluster's share is what remains of the period after the delay and the 0.4 ns of
uncertainty. The integration notes give each budget beside the flat figures of every instance, and
``make budget-check`` compares them.

.. list-table::
   :header-rows: 1
   :widths: 38 20 14 28

   * - Ports
     - Delay (ns)
     - Cluster's share (ns)
     - Top's share
   * - ``trk_in``
     - input 4.1
     - 8.0
     - launch half and channel
   * - ``trk_out``
     - output 8.2
     - 3.9
     - channel and capture half
   * - ``cw_in``, ``cw_valid``
     - input 3.9
     - 8.2
     - distribution register
   * - ``core_rst_n``
     - input 5.0
     - 7.1
     - reset synchronizer and its wires
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - input 3.5
     - 8.6
     - register-bank wires to all four clusters
   * - ``cfg_rdata``
     - output 5.5
     - 6.6
     - read multiplexer of the register bank
   * - ``mem_rdata0``, ``mem_rdata1``
     - input 10.6
     - 1.5
     - SRAM read and forwarding
   * - ``mem_wdata``, ``mem_wvalid``, ``mem_wacc``
     - output 10.6
     - 1.5
     - update adder, SRAM setup and forwarding
   * - ``scan_in``, ``scan_out`` (``shift``, 50 ns)
     - input 12.1, output 17.7
     - 37.5, 31.9
     - chain wiring at the top

In functional mode the chain ports keep 10.0 ns, because the scan inputs of the flops keep their
setup arcs there. The hop now takes 3.9 ns of launch, 0.2 ns of channel and 8.0 ns of capture with
0.4 ns of uncertainty. Flat, it takes 4.26 ns, 0.03 ns and 8.34 ns, so both halves are over their
share and the hop misses (flat timing in the integration notes). The memory words and the
configuration read also miss flat, and their budgets share that miss.

After the clock tree of cluster-r10 (commit 7a5b2ac, placement estimates), the cluster misses its
budgets by 0.06 ns in the capture half and 0.04 ns in the launch half, and its worst setup slack
is -0.08 ns at ss in a one-corner session. The capture half's worst path runs through an ALU's
shifter. Flat timing across the channels with extracted parasitics has not been run.

The memory read path is expected to be the tightest path of the top. SRAM read data follow the
falling edge at 6.25 ns plus about 0.6 ns of macro delay, which leaves about 3.1 ns for the
forwarding multiplexer and up to 1 mm of wire to ``mem_rdata`` within its 10.0 ns. In the same
cycle a just-computed update sum may have to be forwarded from ``mem_wdata`` through the adder back
to ``mem_rdata``, which has 5.0 ns between the two budgets. The kit's SRAM Liberty is typical
only, so timing through an SRAM takes a 10% derate and every figure that rests on it is an
estimate.

Port 1 read data run further than that 1 mm. They leave the SRAM's north edge, run up to 683 um
east to the gap, 417 um down it and about 990 um to the farthest ``mem_rdata1`` pin, about 2.1 mm
in all. With repeaters they still fit the budget, so the floorplan keeps this route. In flat
timing of tq-10b with cluster-r20b at ss, these paths have the following setup slack into the
cluster's read-word registers (estimates, through the typical SRAM Liberty).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - ``u_cluster0``
     - ``u_cluster1`` to ``u_cluster3``
   * - SRAM port 1 to ``mem_rdata1``
     - +0.046 ns
     - +0.888 ns or more
   * - SRAM port 0 to ``mem_rdata0``
     - +2.232 ns
     - +1.918 ns or more
   * - Update sum forwarded from ``mem_wdata`` to ``mem_rdata0`` and ``mem_rdata1``
     - +0.220 ns and -0.322 ns
     - +0.738 ns or more

The paths of ``u_cluster0`` pass the square over ``ram_unit0`` where its cells pile against the
SRAM and detailed routing has not converged (design review, DR-35), and the forwarding miss there
is one of the flat run's failing endpoints.

Control word
------------

The control word must reach the farthest cluster within four cycles of the program-counter update,
SRAM read included. The pipeline above reaches the cluster entry register at edge 4, and the
control-word latency check measures exactly four cycles at every cluster in RTL simulation. Each
distribution register set is kept as its own copy below its cluster, because synthesis would
otherwise merge the four equal sets into one.

The plan first allowed 1.3 mm for every stage, because in the planned die of 3.35 mm the centre
of ``u_cluster0`` lay about 1.19 mm from the die centre. In the die of 3,996.4 um the centres of
``u_cluster0`` and ``u_cluster3`` lie 1.43 mm from it. The word registers feed all four
distribution registers, so wherever they stand beside the control SRAMs, the distribution register
below one of the end clusters is at least 1.43 mm away. The stages do not share one budget, so
each now has a length limit of its own, taken from its timing at ss with 5% OCV.

A repeated wire is timed from the crossing bus of tq-10b, whose middle span has a ``buf_16``
repeater about every millimetre on met3. After the launching flop it takes 3.50 ns for 3,836 um,
0.91 ns/mm, and its slowest segment takes 1.45 ns for 1,024 um, which is the rate used here.
The distribution stage's longest path in the same run (2,216 um, from ``u_seq/cw_s2[16]`` to
``u_cluster3``'s copy) takes 3.40 ns from the launching clock edge to the D pin, 1.75 ns of it in
the clock-to-Q delay of the word register, which drives six loads.

A stage's wire time is its budget less the fixed delays. The read stage starts at the falling
edge, and the entry stage has the top's share of the cluster's ``cw_in`` budget, 3.9 ns from the
cluster's mean clock arrival (per-cluster budgets in the integration notes). Skew is the 0.3 ns to which the top's tree is balanced against the
cluster registers. Half of the length that the wire time allows is kept in reserve, because the
check measures the straight distance between the ends of a stage, while routed nets detour and
the repair places their repeaters where it finds room. In tq-10b the net from
``u_cluster3``'s copy of bit 2 to its ``cw_in[2]`` pin runs through buffers 1.2 mm west and 420 um
south of its ends, about 3.0 mm of wire for ends 411 um apart.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 10 10 10

   * - Stage
     - Budget (ns)
     - Fixed delays (ns)
     - Wire time (ns)
     - Length at 1.45 ns/mm
     - Limit
   * - SRAM read into the word register
     - 6.25
     - SRAM read 0.51, valid gating 0.90, setup 0.93, uncertainty 0.4, skew 0.3
     - 3.21
     - 2.2 mm
     - 1.1 mm
   * - Word register into the distribution register
     - 12.5
     - clock to Q 1.75, setup 0.41, uncertainty 0.4, skew 0.3
     - 9.64
     - 6.6 mm
     - 3.3 mm
   * - Distribution register to the ``cw_in`` pins
     - 3.9
     - clock to Q 1.75, skew 0.3
     - 1.85
     - 1.3 mm
     - 0.6 mm

The fixed delays come from flat timing of tq-10b with cluster-r20b at ss. The clock-to-Q delay
is the word register's 1.75 ns, the largest in these paths, and the others are those of each
stage's worst path. The SRAM read figure rests on the kit's typical SRAM Liberty with the 10% derate, so the read
stage's limit is an estimate. The read and entry stages get less than the first plan's 1.3 mm,
and the distribution stage, which has a whole cycle, gets 3.3 mm. The timing of every stage is
also measured directly, in the control-word groups of flat timing. In tq-10b they have setup
slack of +2.994 ns (read), +6.614 ns (distribution) and +1.546 ns (entry, ``u_cluster3``, most of
whose delay lies inside the cluster) or more, and hold slack of +0.726 ns or more at ss and
+0.145 ns or more at ff.

Moving the word registers into the gap between the control SRAMs, with the distribution registers
of ``u_cluster0`` and ``u_cluster3`` moved towards the centre (design review, DR-25), would
shorten the distribution stage to about 1.05 mm. It is not needed for timing and has not been
made.

ADC
---

The ADC's views give its arcs at the pin, where the clock arrives 1.2 ns before the internal
edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Arc at the ADC pin
     - Value (ns)
     - Budget at the capture flops
   * - ``clk`` to ``dout0``, ``dout1``, ``drdy``
     - 5.7
     - 7.6 ns of wire to the capture flops, with the pin clocked 1.2 ns early
   * - Control input setup to ``clk``
     - 1.8
     - 9.1 ns from the launching flop
   * - Control input hold after ``clk``
     - 1.7
     - at least 0.55 ns from the launching flop, with hold uncertainty
   * - ``clk`` tree path
     - 1.2
     - lets the tree builder clock the ADC early

Crossing bus
------------

With 8 ns of input and output delay on the 20 ns fabric clock, the bus has 12 ns from ``xbus_in``
to the west stage, 20 ns between the stages and 12 ns from the east stage to ``xbus_out``, each
less the 0.6 ns of uncertainty. This is 11.4, 19.4 and 11.4 ns, and the middle span covers about
3.8 mm of repeated met3. In tq-10b the middle span has +14.0 ns of setup slack or more.

Each stage must stand within 100 um of its own edge after legalization, which is what "beside
the pins" means here. The figure does not follow from the die width, so the wider die leaves it
unchanged. It keeps the two edge spans to short wires and puts the crossing into the middle span.
The placement hook keeps the stages inside boxes 80 um wide, and the 20 um between the two figures
is left for legalization.

Verification
============

The specification and the reference model come before the RTL. The model runs the pipeline rules
above and writes each test case (configuration, control-memory image, stimulus and expected
results) to ``tests/cases/``. The self-checking top-level testbench loads a case, runs it and
compares the output stream and the memories read back over AHB-Lite. It is written from this
specification, not from the RTL, and also tests the clusters where they stand.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``+test=fir_adc``
     - Sustained filter from the ADC model. Prints ``FIGURE macs_per_cycle`` over the steady-state
       window (goal at least 16) and gives the activity for power.
   * - ``+test=fir_fifo``
     - The same filter fed from the input stream with the loop-head wait, with gaps in
       ``sin_valid``.
   * - ``+test=update``
     - Updates A A, A B A, a read of the address being written, one update a cycle, a plain write
       then an update, and a port 0 read in a write slot.
   * - ``+test=load+load_rewrite``
     - Loads RAM unit 2 from the input stream and reads it back. Then 22 trials of 32 stream
       words each load RAM units 1 and 2, while ``RAM1_LOAD_ADDR``, ``RAM1_LOAD_COUNT`` or both are
       written at offsets of 0 to 6 fabric cycles into the load: every word must land once, at an
       address and with a count that one choice of the first word after the write explains
       (Ports and registers, section Loads).
   * - ``+test=stall``
     - ``sout_ready`` held low and gaps in ``sin_valid``, with no word lost or repeated.
   * - ``+test=overflow``
     - ADC-fed run with a stalled sink. Sets ``OVERFLOW`` and raises ``irq``.
   * - ``+test=core_reset+core_reset_stream``
     - Core reset alone in mid-traffic, and an access in the first cycle after it ends. Then eight
       core resets at different points between fabric edges while a FIFO load takes the input
       stream into RAM unit 0: no word is taken while ``core_rst_n`` is low, the words in RAM unit 0
       are the stream's in order, and a read sampled at G1 or G2 gets ERROR.
   * - ``+test=fab_reset``
     - Fabric reset alone in mid-traffic, and an access in the first cycle after it ends.
   * - ``+test=stop_restart+stop_rewrite``
     - Stop and restart in mid-program, and a start while running. Then three stops with two MAC
       operations pending, with the pending MAC's contexts and the segments of its track pair
       rewritten before the restarts: the pending operations keep their step's operation, operands
       and track pair, and take T from the segments as they are two steps later (Ports and
       registers, section Start and stop).
   * - ``+test=bus``
     - AHB-Lite rules, including ERROR on the locked regions while running.
   * - ``+test=random``
     - A random program over every unit, at full rate and then again with input gaps and sink
       stalls, then the sweep case: every ALU shifts by every amount in each direction, every
       track takes each west mode, and every bit of each generator's strides is set and clear
       under all three loop events. All are checked against the model's output words and memories.
   * - ``+test=regs``
     - Every register of the top and of the four clusters written and read back, and again after
       a core reset.

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through all 22 chains, which also shows the ADC inputs constant
* a short four-state simulation in Icarus, in which no control output is unknown after reset
* flat timing across both levels with each level's extracted parasitics, at ss and ff, for the
  bus hop and the channel hold
* the control-word latency, the crossing-bus latency, the channel widths, the ADC keep-out and the
  routing over the ADC, utilization, pin sides, macro orientation, chain lengths, skew and
  insertion delay

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` with one configuration
for ``rda_cluster`` and one for ``rda``. The cluster is run first, then the top, which uses the
cluster's views and power. ``make signoff`` rebuilds both levels from a clean checkout and runs
the command and the scripts above. CI runs the lock, design and bench checks, the early check of
each level, and the flow of the cluster through global placement. Open items stand in
``signoff/pending`` with their figures.

Results
-------

The results so far are these. Run names are those of the run table in *Runs*. The design has
been placed at both levels but not routed, so every timing figure below uses estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Check
     - Result
     - Run
   * - Testbench, all twelve runs on the RTL
     - pass
     - bench check of ``signoff`` on ``rda``
   * - Filter throughput
     - 16.0 MACs per cycle (goal 16)
     - ``+test=fir_adc``
   * - Four-state simulation
     - pass, no control output unknown in 632 samples
     - four-state script
   * - Control-word latency
     - four cycles at every cluster
     - control-word latency check
   * - Scan shift
     - pass, four chains of 738 in the placed cluster, 22 chains in the placed top
     - scan shift simulation
   * - Cluster setup at placement
     - WNS -1.91 ns, TNS -180 ns
     - cluster-r6
   * - Top setup at placement
     - WNS -5.75 ns, TNS -1,359 ns
     - top-r5
   * - Flat timing with extracted parasitics
     - not run yet
     -
   * - Static IR drop
     - not run yet
     -
   * - Routing, DRC and LVS
     - not run yet
     -

References
==========

*Evaluation of High Efficiency Multi-Chip System by Combining Systolic Array and High-Speed
Links*. Section 4.2
(in-chip bus parallelization) is the basis of the separate load paths. Section 4.3 (batch execution
of nested loops) is the basis of the nested loop control and the in-place accumulation.

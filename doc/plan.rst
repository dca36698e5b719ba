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
flag.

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

.. note::

   This table is completed from the reference model, which derives the exact cycle of every
   operation from the pipeline rules above and writes the configuration and the control-memory
   image. Until then, the phase column gives the word of the period in which the unit issues, and
   operand codes are those of *Ports and registers*.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Cluster
     - Unit
     - Phase
     - Operand source
   * - all
     - RAM unit c
     - k-1
     - port 0 reads {hA[8c+2k+1], hA[8c+2k]}, port 1 reads {hB[8c+2k+1], hB[8c+2k]}
   * - all
     - MAC0
     - k
     - A from ``mem_rdata0`` low half (code 12), B from RF0 port 0, entry 2k
   * - all
     - MAC1
     - k
     - A from ``mem_rdata0`` high half (code 13), B from RF0 port 1, entry 2k+1
   * - all
     - MAC2
     - k
     - A from ``mem_rdata1`` low half (code 14), B from RF1 port 0, entry 2k
   * - all
     - MAC3
     - k
     - A from ``mem_rdata1`` high half (code 15), B from RF1 port 1, entry 2k+1
   * - 1 to 3
     - MACk
     - 0
     - MULT, T from track pair k (the west cluster's MACk chain), taken two steps after issue
   * - 0
     - MACk
     - 0
     - MUL, no chain input
   * - all
     - MACk
     - 1 to 3
     - MAC
   * - all
     - DRV
     - 2
     - tracks 2k and 2k+1 from MACk's accumulator (select 1), the finished chain
   * - all
     - DRV
     - 3
     - track 0 from RF0 port 1 and track 1 from RF1 port 1 (select 3), entry 7
   * - 1 to 3
     - ALU0, ALU1
     - 3
     - PASS of track 0 and track 1 (samples from the west)
   * - 0
     - ALU0, ALU1
     - 3
     - PASS of track 0 and track 1 (array input register)
   * - all
     - RF0, RF1
     - 3
     - shift in the ALU0 and ALU1 result registers
   * - I/O unit
     - output
     - 2
     - push {chain 2 + chain 3, chain 0 + chain 1} from cluster 3's track pairs, shifted

Sizing parameter
================

``MULTS_PER_CLUSTER`` in the package ``rda_pkg`` sets the MAC units of all clusters. It is planned
at 4 and may be set from 3 to 5 once trial synthesis gives the area. It is never overridden at an
instance, so all four clusters stay identical. The peak rate is 4 x ``MULTS_PER_CLUSTER`` products a
cycle, so 3 gives 12 and misses the goal of 16. A fifth MAC unit finds no free operand in the
filter schedule, so 5 keeps the filter at 16 a cycle and only adds area. The multiplier count
moves the cluster's size more than any other choice, so the floorplan follows the first synthesis
at the chosen value.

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
north band and both crossing-bus stages, which lie about 3 mm apart.

Resets
------

Both resets are active low and asserted asynchronously. Four synchronizers bring each reset into
each domain. In its home domain a reset is asserted at once and released through two flops. The
other domain captures it with a flop cleared by the raw reset, passes both assertion and release
through two more flops, and uses the result as a synchronous clear. Logic that the running domain
samples therefore changes only on that domain's clock edge. All four synchronizers are bypassed by
``scan_mode``.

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
Each cluster has four chains to its scan ports. The top adds three chains on ``core_clk`` and
two on ``fab_clk``, and connects all 21 to the top-level scan ports. The crossing-bus stages are
scanned like other flops.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper, with the test enable on
``scan_en``. The context registers, which are most of a cluster's flops, are gated by register
group.

Floorplan
=========

Cluster
-------

The cluster is sized from the architects' estimate of 16,000 cells. At about 12 um2 a cell this is
192,000 um2 of cells, and at 50% utilization a core of 384,000 um2. A 1.5:1 rectangle of that area
is 759 x 506 um. With a core margin for the pins and rounding to whole rows, the cluster is about
765 x 515 um. Both sizes follow the cell count of the first synthesis, which has not been run yet.

The cluster is laid out along its data flow. West switches, taps and ALUs are placed near the west
edge, the MAC units and register files in the middle, and drive multiplexers, track registers and
east switches near the east edge. Track pins are on met3, and the pin of bit i has the same y on
both edges, so that the channel wires are straight. The control word, configuration bus and scan
pins are on the south edge. The clock, reset and memory pins are on the north edge.

Top
---

The die width comes from the cluster row. Four clusters of 765 um and three channels of 30 um take
3,150 um, and a strip of 100 um at each end holds the array input logic in the west and the output
logic in the east. The die is therefore 3,350 um wide, and the 2:1 shape makes it 1,675 um high.

From south to north the bands add up to the die height.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Band
     - Height (um)
     - Contents
   * - South
     - 420
     - ``u_adc`` (420 x 360) against the south edge at x of about 200, with its keep-out. The two
       control SRAMs (480 x 398) side by side at the centre, 22 um off the south edge because
       their write port has 38 pins on its south side. The sequencer, the first control-word
       registers, and the distribution registers of ``u_cluster0`` and ``u_cluster3``.
   * - Channel
     - 30
     - Control-word and configuration wires into the cluster row, and the distribution registers
       of ``u_cluster1`` and ``u_cluster2``, which stand above the control SRAMs.
   * - Clusters
     - 515
     - ``u_cluster0`` to ``u_cluster3`` with 30 um channels, input strip west, output strip east.
   * - RAM units
     - 90
     - Address generators, update adders, forwarding and load branches beside port 0 of each SRAM,
       and the core clock spine.
   * - SRAMs
     - 417
     - ``u_ram0`` to ``u_ram3`` (683 x 417) in R0, each centred over its cluster, port 0 facing
       south. The 112 um gap east of each SRAM carries port 1 address and read data.
   * - Port 1 channel
     - 33
     - Port 1 read data, clock and two address bits leave each SRAM on its north edge (met4 pins)
       and run east on met3 to the gap. 33 um holds 48 met3 tracks for these 35 wires.
   * - Crossing bus
     - 120
     - 136 wires on met3 with repeaters, west stage at the west end, east stage at the east end.
   * - Fabric
     - 50
     - AHB-Lite slave, bridge, FIFOs and interrupt, with their pins on the north edge.
   * - Total
     - 1,675
     -

The crossing-bus band is sized from the met3 pitch of 0.68 um. At 80% use, 136 wires need 170
tracks, which is 116 um, so the band is 120 um. It keeps to itself, so the bus meets neither the
ADC keep-out nor the SRAMs, whose obstructions cover met1 to met4. The same band holds the 136 pins
on each side edge at 77% of its tracks.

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

Note that the top's analysis must also carry each cluster's power at the cluster's supply pins.
The top sees a cluster only as a macro, so without a power entry for ``rda_cluster`` the four
clusters would draw nothing. That entry is the cluster's power from the cluster-level run of
the workload, which has not been made yet.

The top's check holds each rail to 1.5%, so ``VDDA`` gets 27 mV of 1.8 V although it has no
cluster share. With 6.7 mA at the far end, a
strap path of up to 4.0 ohm meets it. One 10 um met5 strap of 360 um is about 1.0 ohm at
0.029 ohm per square, so two such straps leave a wide margin.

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

The hop split gives the cluster's track budgets. All port delays are taken from the cluster's mean
clock arrival, and the cluster's port registers must arrive within 0.1 ns of that mean. The other
ports are registered on both sides and share the cycle with the top. The configuration inputs
leave the cluster the larger share, for its address decode and the read multiplexer behind
``cfg_rdata``.

.. list-table::
   :header-rows: 1
   :widths: 38 20 14 28

   * - Ports
     - Delay (ns)
     - Cluster's share (ns)
     - Top's share
   * - ``trk_in``
     - input 4.5
     - 7.6
     - launch half and channel
   * - ``trk_out``
     - output 8.3
     - 3.8
     - channel and capture half
   * - ``cw_in``, ``cw_valid``, ``core_rst_n``
     - input 6.0
     - 6.1
     - distribution register and reset wires
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - input 5.0
     - 7.1
     - register-bank wires to all four clusters
   * - ``cfg_rdata``
     - output 6.0
     - 6.1
     - read multiplexer of the register bank
   * - ``mem_rdata0``, ``mem_rdata1``
     - input 10.0
     - 2.1
     - SRAM read and forwarding
   * - ``mem_wdata``, ``mem_wvalid``, ``mem_wacc``
     - output 7.5
     - 4.6
     - update adder, SRAM setup and forwarding
   * - ``scan_in``, ``scan_out`` (``shift``, 50 ns)
     - input and output 10.0
     - 39.6
     - chain wiring at the top

The cluster-level run sees 3.8 ns for the launch half and 7.6 ns for the capture half, each with
uncertainty and OCV applied. Flat, the hop then uses 3.8 + 0.3 + 7.6 = 11.7 ns of the 12.1 ns left
after uncertainty, which keeps a margin of 0.4 ns for the difference between the cluster's and the
top's view of the clock. The budgets are handed over once flat timing has confirmed them. Hold at
the ff corner is checked flat across the channel, because a cluster-level run cannot see the skew
between clusters.

The memory read path is expected to be the tightest path of the top. SRAM read data follow the
falling edge at 6.25 ns plus about 0.6 ns of macro delay, which leaves about 3.1 ns for the
forwarding multiplexer and up to 1 mm of wire to ``mem_rdata`` within its 10.0 ns. In the same
cycle a just-computed update sum may have to be forwarded from ``mem_wdata`` through the adder back
to ``mem_rdata``, which has 5.0 ns between the two budgets. The kit's SRAM Liberty is typical
only, so timing through an SRAM takes a 10% derate and every figure that rests on it is an
estimate.

Control word
------------

The control word must reach the farthest cluster within four cycles of the program-counter update,
SRAM read included. The pipeline above reaches the cluster entry register at edge 4. No stage
travels more than 1.3 mm, and the longest, from the control SRAMs to the distribution register
below ``u_cluster0``, is about 1.2 mm.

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
3.2 mm of repeated met3.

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
   * - ``+test=load``
     - Loads RAM unit 2 from the input stream and reads it back.
   * - ``+test=stall``
     - ``sout_ready`` held low and gaps in ``sin_valid``, with no word lost or repeated.
   * - ``+test=overflow``
     - ADC-fed run with a stalled sink. Sets ``OVERFLOW`` and raises ``irq``.
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic, and an access in the first cycle after it ends.
   * - ``+test=fab_reset``
     - Fabric reset alone in mid-traffic, and an access in the first cycle after it ends.
   * - ``+test=stop_restart``
     - Stop and restart in mid-program, and a start while running.
   * - ``+test=bus``
     - AHB-Lite rules, including ERROR on the locked regions while running.

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through all 21 chains, which also shows the ADC inputs constant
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

No run has been made yet, so this document gives no measured figure.

References
==========

*Evaluation of High Efficiency Multi-Chip System by Combining Systolic Array and High-Speed
Links*. Section 4.2
(in-chip bus parallelization) is the basis of the separate load paths. Section 4.3 (batch execution
of nested loops) is the basis of the nested loop control and the in-place accumulation.

===================
Ports and registers
===================

From outside, the array is an AHB-Lite slave and two 32-bit streams on ``fab_clk``, the fabric's
crossing bus, the two analog inputs of its ADC and the scan ports. Inside, the four clusters are
configured over a core-domain register bus and steered by a 64-bit control word. This document
gives what you see at those ports and registers, cycle by cycle where a test needs it, and the
outcome wherever two requests can meet on one address or resource.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 80 MHz
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - 1
     -
     - north
     - resets, active low, asserted asynchronously; ``fab_rst_n`` released in step with ``fab_clk``
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hmastlock``, ``ahb_hready``
     - in
     - 1
     - fab
     - north
     - AHB-Lite slave inputs
   * - ``ahb_haddr``
     - in
     - 32
     - fab
     - north
     -
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - north
     -
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
     - fab
     - north
     -
   * - ``ahb_hprot``
     - in
     - 4
     - fab
     - north
     -
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - north
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - fab
     - north
     - AHB-Lite slave outputs
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - north
     -
   * - ``irq``
     - out
     - 1
     - fab
     - north
     - interrupt, level, active high
   * - ``sin_valid``, ``sin_data``
     - in
     - 1, 32
     - fab
     - north
     - input stream
   * - ``sin_ready``
     - out
     - 1
     - fab
     - north
     -
   * - ``sout_valid``, ``sout_data``
     - out
     - 1, 32
     - fab
     - north
     - output stream
   * - ``sout_ready``
     - in
     - 1
     - fab
     - north
     -
   * - ``xbus_in``
     - in
     - 136
     - fab
     - west
     - crossing bus in
   * - ``xbus_out``
     - out
     - 136
     - fab
     - east
     - crossing bus out
   * - ``adc_ain0``, ``adc_ain1``
     - in
     - 1
     -
     - south
     - analog inputs, straight to the ADC
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - north
     - scan shift enable, scan mode
   * - ``scan_in``
     - in
     - 22
     -
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 22
     -
     - north
     - scan chain outputs

The scan bit map is given in *Integration notes*, section Scan.

Port timing
-----------

AHB-Lite accepts single word accesses (``ahb_hsize`` = 2) to word-aligned addresses. Bursts are
taken as sequences of single accesses, and ``ahb_hprot``, ``ahb_hburst`` and ``ahb_hmastlock``
are ignored. IDLE and BUSY transfers get OKAY with no access. Each access holds
``ahb_hreadyout`` low until it has crossed to the core side and back, so the number of wait
states depends on the clock phase, and one access completes before the next is taken. An error is
the standard two-cycle ERROR response.

A stream word moves at a rising edge of ``fab_clk`` at which valid and ready are both high.
``sout_data`` is stable while ``sout_valid`` is high and ``sout_ready`` low, and it keeps the last word offered while ``sout_valid`` is low (0 after a fabric reset). Every output on
``fab_clk`` comes straight from a ``fab_clk`` flop.

``xbus_out`` repeats ``xbus_in`` two ``fab_clk`` edges later in ``func`` and during either reset.
In ``shift`` the two stages shift as part of scan chains 20 and 21. The stages have no reset, so
``xbus_out`` is unknown for the first two cycles after power-up.

``irq`` is high while any bit of ``FLAGS & IRQ_EN`` is set. It follows the flags through a
synchronizer and lags them by up to three ``fab_clk`` edges.

Cluster ports
=============

The cluster ``rda_cluster`` has no parameters. Its track bus carries track t on bits
[16t+15:16t].

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     - north
     -
   * - ``core_rst_n``
     - in
     - 1
     - north
     - reset from the top, asserted and released just after a ``core_clk`` edge
   * - ``trk_in``
     - in
     - 128
     - west
     - eight tracks from the west
   * - ``trk_out``
     - out
     - 128
     - east
     - eight tracks to the east, same y as ``trk_in`` bit for bit
   * - ``cw_in``
     - in
     - 64
     - south
     - control word, registered on entry
   * - ``cw_valid``
     - in
     - 1
     - south
     - valid bit of ``cw_in``, registered on entry
   * - ``cfg_we``
     - in
     - 1
     - south
     - one-cycle write strobe for this cluster
   * - ``cfg_addr``
     - in
     - 8
     - south
     - word address in the configuration map
   * - ``cfg_wdata``
     - in
     - 32
     - south
     -
   * - ``cfg_rdata``
     - out
     - 32
     - south
     - register at the previous cycle's ``cfg_addr``
   * - ``mem_rdata0``, ``mem_rdata1``
     - in
     - 32 each
     - north
     - SRAM port 0 and port 1 read words, registered on entry
   * - ``mem_wdata``
     - out
     - 32
     - north
     - write data or partial sum, registered
   * - ``mem_wvalid``, ``mem_wacc``
     - out
     - 1
     - north
     - write request and update flag, one-cycle pulses, registered
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - south
     -
   * - ``scan_in``
     - in
     - 4
     - south
     -
   * - ``scan_out``
     - out
     - 4
     - south
     -

``trk_out`` depends on registers only. No other output depends on an input in the same cycle.

Register map
============

The AHB-Lite port decodes ``ahb_haddr[19:0]``. Any other address bit set gives ERROR, and so does
every address not listed below. All registers reset to 0. Registers marked "locked" can be read or
written only while the sequencer is stopped (see Requests that meet).

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 8 40

   * - Address
     - Name
     - Access
     - Locked
     - Fields
   * - 0x00000
     - ``CTRL``
     - W
     - no
     - [0] start, [1] stop, write 1 to act. Reads 0.
   * - 0x00004
     - ``STATUS``
     - R
     - no
     - [2:0] state, [3] busy, [15:8] program counter
   * - 0x00008
     - ``FLAGS``
     - R/W1C
     - no
     - see the flag table
   * - 0x0000C
     - ``IRQ_EN``
     - R/W
     - no
     - [6:0] one enable for each flag
   * - 0x00010
     - ``PROG_START``
     - R/W
     - yes
     - [7:0]
   * - 0x00014
     - ``PROG_END``
     - R/W
     - yes
     - [7:0]
   * - 0x00020 + 0x10 x k
     - ``LOOPk_START``
     - R/W
     - yes
     - [7:0], k = 0 (innermost), 1, 2
   * - 0x00024 + 0x10 x k
     - ``LOOPk_END``
     - R/W
     - yes
     - [7:0]
   * - 0x00028 + 0x10 x k
     - ``LOOPk_COUNT``
     - R/W
     - yes
     - [15:0] iterations, 0 disables the loop
   * - 0x00050
     - ``IO_CFG``
     - R/W
     - yes
     - [0] src (0 FIFO, 1 ADC), [1] wait_en, [2] out_mode, [4:3] out_pair, [12:8] out_shift,
       [20:16] in_words, [28:24] out_words
   * - 0x00054
     - ``FIELD_TOP``
     - R/W
     - yes
     - field of RAM unit r at [4r+3:4r], field of the I/O unit at [19:16]
   * - 0x00058
     - ``IO_CTX``
     - R/W
     - yes
     - I/O context i at [2i+1:2i]
   * - 0x00060
     - ``ADC_CFG``
     - R/W
     - yes
     - [0] en, [1] cal, [3:2] gain, [6:4] trim
   * - 0x00070
     - ``LOAD_CTRL``
     - R/W
     - yes
     - [3:0] one select for each RAM unit, [4] src (0 AHB-Lite, 1 input FIFO)
   * - 0x00074
     - ``LOAD_DATA``
     - W
     - yes
     - one load word. Reads 0.
   * - 0x00100 + 0x40 x r
     - ``RAMr_CTX``
     - R/W
     - yes
     - RAM-unit context i at [4i+3:4i]
   * - 0x00104 + 0x40 x r
     - ``RAMr_LOAD_ADDR``
     - R/W
     - yes
     - [8:0], advances with each load word
   * - 0x00108 + 0x40 x r
     - ``RAMr_LOAD_COUNT``
     - R/W
     - yes
     - [9:0], counts down with each load word
   * - 0x00110 + 0x40 x r + 0x10 x g
     - ``RAMr_AGg_BASE``
     - R/W
     - yes
     - [8:0], g = 0 for port 0, 1 for port 1
   * - 0x00114 + 0x40 x r + 0x10 x g
     - ``RAMr_AGg_S0S1``
     - R/W
     - yes
     - [8:0] S0, [24:16] S1
   * - 0x00118 + 0x40 x r + 0x10 x g
     - ``RAMr_AGg_S2``
     - R/W
     - yes
     - [8:0]
   * - 0x0011C + 0x40 x r + 0x10 x g
     - ``RAMr_AGg_MOD``
     - R/W
     - yes
     - [9:0], 0 means 512
   * - 0x10000 + 0x1000 x c + 4a
     - cluster c, word a
     - R/W
     - yes
     - cluster configuration map, a = 0x00 to 0xFF
   * - 0x20000 + 8i
     - control word i, bits 31:0
     - R/W
     - yes
     - ``u_cwmem0``, i = 0 to 255
   * - 0x20004 + 8i
     - control word i, bits 63:32
     - R/W
     - yes
     - ``u_cwmem1``
   * - 0x30000 + 0x1000 x r + 4j
     - RAM unit r, word j
     - R/W
     - yes
     - ``u_ram0`` to ``u_ram3``, j = 0 to 511, written on port 0, read on port 1

Unused bits read 0. A write to ``STATUS`` gives ERROR, and a write to a cluster's ``ID`` word is
ignored. ``STATUS.state`` is 0 STOPPED, 1 ARMED, 2 RUNNING, 3 WAITING or 4 DRAINING, and
``STATUS.busy`` is set in all states except STOPPED.

.. list-table:: FLAGS
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Set by
   * - 0
     - ``OVERFLOW``
     - a push refused by a full output FIFO
   * - 1
     - ``UNDERFLOW``
     - a pop refused by an empty input FIFO
   * - 2
     - ``CONFLICT``
     - a port 0 read that falls on the edge of a port 0 write
   * - 3
     - ``ERR_ACCESS``
     - an access refused by the run-state rule, or a start while not stopped
   * - 4
     - ``ERR_CONFIG``
     - a start with ``in_words`` or ``out_words`` above 16
   * - 5
     - ``IN_REFUSED``
     - always set together with ``UNDERFLOW``
   * - 6
     - ``OUT_REFUSED``
     - always set together with ``OVERFLOW``

Flags are sticky until written 1. If a flag is set and cleared in the same cycle, it stays set.

Cluster configuration map
-------------------------

Each cluster has a copy of this map at ``cfg_addr``. A register reads back its fields, and its
other bits read 0, also ``FIELD_A`` [31:28] without MAC3 and ``FIELD_B`` [3:0] without MAC4.
Addresses not listed read 0 and ignore writes. All registers reset to 0 except
``SW_EAST``, which resets to 0xFF.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - ``cfg_addr``
     - Register
     - Fields
   * - 0x00
     - ``SW_WEST``
     - [2t+1:2t] west switch of track t
   * - 0x01
     - ``SW_EAST``
     - [t] east switch of track t, 1 passes
   * - 0x02
     - ``FIELD_A``
     - ALU0 [3:0], ALU1 [7:4], ALU2 [11:8], ALU3 [15:12], MAC0 [19:16], MAC1 [23:20],
       MAC2 [27:24], MAC3 [31:28]
   * - 0x03
     - ``FIELD_B``
     - MAC4 [3:0] (five MAC units only), RF0 [7:4], RF1 [11:8], DRV [15:12], MW [19:16]
   * - 0x04
     - ``ID``
     - read only, [7:0] MAC units, [15:8] contexts, [31:16] 0x0C17. With four MAC units it reads
       0x0C170804.
   * - 0x10 + 8a + i
     - ALU a, context i
     - a = 0 to 3, i = 0 to 7
   * - 0x40 + 8k + i
     - MAC k, context i
     - k = 0 to ``MULTS_PER_CLUSTER`` - 1
   * - 0x70 + i
     - RF0, context i
     -
   * - 0x78 + i
     - RF1, context i
     -
   * - 0x80 + i
     - DRV, context i
     -
   * - 0x88 + i
     - MW, context i
     -

.. list-table:: West switch of track t
   :header-rows: 1
   :widths: 10 90

   * - Value
     - Segment t
   * - 0
     - ``trk_in`` track t (pass)
   * - 1
     - result register of ALU (t mod 4)
   * - 2
     - MAC (t/2) accumulator, low half for even t, high half for odd t, 0 if there is no such MAC
   * - 3
     - register-file read, as drive select 3

Control word and contexts
=========================

The control word holds sixteen 4-bit fields, field f at bits [4f+3:4f]. A unit reads the field
that its field register names. If bit 3 of the field is 0 the unit idles. If it is 1 the unit
performs the context in bits [2:0].

.. list-table:: Operand sources (ALU and MAC operands A and B)
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Source, 16 bits
   * - 0 to 7
     - track segment 0 to 7
   * - 8, 9
     - RF0 read port 0, read port 1
   * - 10, 11
     - RF1 read port 0, read port 1
   * - 12, 13
     - ``mem_rdata0`` entry register [15:0], [31:16]
   * - 14, 15
     - ``mem_rdata1`` entry register [15:0], [31:16]

.. list-table:: ALU context: [3:0] op, [7:4] A, [11:8] B. Idle is NOP.
   :header-rows: 1
   :widths: 10 12 78

   * - Op
     - Name
     - Result, 16 bits
   * - 0
     - NOP
     - result register holds
   * - 1
     - PASS
     - A
   * - 2
     - ADD
     - A + B, modulo 2^16
   * - 3
     - SUB
     - A - B, modulo 2^16
   * - 4, 5, 6
     - AND, OR, XOR
     - bitwise
   * - 7
     - SHL
     - A shifted left by B[3:0]
   * - 8
     - SHR
     - A shifted right by B[3:0], logical
   * - 9
     - SRA
     - A shifted right by B[3:0], arithmetic
   * - 10, 11
     - MIN, MAX
     - signed minimum, signed maximum
   * - 12 to 15
     - reserved
     - as NOP

.. list-table:: MAC context: [2:0] op, [7:4] A, [11:8] B, [13:12] track pair p. Idle is NOP.
   :header-rows: 1
   :widths: 10 12 78

   * - Op
     - Name
     - Accumulator at the end of step X+2
   * - 0
     - NOP
     - holds, nothing enters the pipeline
   * - 1
     - MUL
     - P
   * - 2
     - MAC
     - acc + P
   * - 3
     - MULT
     - P + T
   * - 4
     - ADDT
     - acc + T
   * - 5
     - LDT
     - T
   * - 6
     - CLR
     - 0
   * - 7
     - reserved
     - as NOP

P is the 32-bit signed product of A and B, taken in step X. T is {segment 2p+1, segment 2p}, taken
in step X+2, with p from the context of the word in step X. All MAC arithmetic is modulo 2^32.

.. list-table:: Register-file context (RF0 and RF1). Idle reads entry 0 and writes nothing.
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [2:0]
     - read port 0 entry
   * - [6:4]
     - read port 1 entry
   * - [9:8]
     - write: 0 none, 1 write entry ``waddr``, 2 shift (entry i takes entry i-1, entry 0 takes the
       data), 3 none
   * - [14:12]
     - ``waddr``
   * - [19:16]
     - write data: 0 to 3 ALU0 to ALU3 result, 4 to 11 segment 0 to 7, 12 to 15 memory halves as
       operand codes 12 to 15

Reads are combinational from the entries during step X, and the write takes place at the end of
step X, so a read in the same step sees the old entry.

.. list-table:: Drive context: [2t+1:2t] is the drive select of track t. Idle selects 0.
   :header-rows: 1
   :widths: 10 90

   * - Select
     - ``trk_out`` track t before the east switch
   * - 0
     - track register t
   * - 1
     - MAC (t/2) accumulator, low half for even t, high half for odd t, 0 if there is no such MAC
   * - 2
     - result register of ALU (t mod 4)
   * - 3
     - t mod 4 = 0 RF0 port 1, 1 RF1 port 1, 2 RF0 port 0, 3 RF1 port 0

``trk_out`` track t is the drive output if ``SW_EAST[t]`` is 1 and 0 otherwise. Track register t
captures segment t at the end of each step.

.. list-table:: Memory-write context: [1:0] op, [6:4] source. Idle is none.
   :header-rows: 1
   :widths: 16 84

   * - Field
     - Values
   * - op
     - 0 none, 1 write, 2 update, 3 none
   * - source
     - 0 to 3 MAC0 to MAC3 accumulator (0 if there is no such MAC), 4 {ALU1, ALU0},
       5 {ALU3, ALU2}, 6 {segment 1, segment 0}, 7 {segment 7, segment 6}

.. list-table:: Top-level contexts
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Context bits
   * - RAM unit
     - [0] read port 0, [1] read port 1, [2] step address generator 0, [3] step address
       generator 1
   * - I/O unit
     - [0] pop the input FIFO into the array input register, [1] push an output word

Address generators
------------------

Each address generator has a base B, strides S0, S1 and S2, a modulo length M (0 means 512) and
offsets o0, o1 and o2 that are cleared at start. Its address is (B + (o0 + o1 + o2) mod M) mod 512.
M must lie between 1 and 512 and every stride must be below M, because the generator wraps each
sum with one conditional subtraction. Other settings give addresses that no program may rely on.
A word uses the address before its own update. After a valid word, the generator changes as
follows, and a loop event takes priority over a step. A word steps a generator only if its RAM-unit
context says so, but its loop event acts on both generators of every RAM unit, whatever the
context.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Word
     - Offsets after the word
   * - steps the generator
     - o0 = (o0 + S0) mod M
   * - ends a pass of loop 0 and jumps back
     - o0 = 0, o1 = (o1 + S1) mod M
   * - ends a pass of loop 1 and jumps back
     - o0 = o1 = 0, o2 = (o2 + S2) mod M
   * - ends a pass of loop 2 and jumps back
     - o0 = o1 = o2 = 0

Array input and output
----------------------

The array input register drives tracks 0 and 1 of cluster 0 (low half on track 0), and tracks 2 to
7 are 0. With ``IO_CFG.src`` = FIFO, a word whose I/O context pops loads it at the start of its
step X, so that the word's step X sees the new value. With ``IO_CFG.src`` = ADC it is loaded
with {sample B, sample A} at each sample-ready pulse, once in four cycles, independently of the
words, and a popping word takes no FIFO word and sets no flag. Sample A is channel 0 (``adc_ain0``,
the ADC's ``dout0``) and sample B channel 1. A sample is the ADC code minus 2048, as a signed
16-bit value.

A word whose I/O context pushes forms the output word from cluster 3's ``trk_out`` during its
step X. With ``out_mode`` = 0 the word is {track 2p+1, track 2p} for p = ``out_pair``. With
``out_mode`` = 1 it is the low 16 bits of sB and sA, each shifted right arithmetically by
``out_shift``, with sB in the high half. Here sA = {track 1, track 0} + {track 3, track 2} and
sB = {track 5, track 4} + {track 7, track 6}, both modulo 2^32.

Sequencer
=========

Writing ``CTRL.start`` while stopped sets the program counter to ``PROG_START`` and clears the loop
counters, the address-generator offsets and the FIFO reservations. The sequencer then runs, or
with ``IO_CFG.src`` = ADC waits in ARMED for the next sample-ready pulse, which needs
``ADC_CFG.en`` set. It issues one word a cycle and moves on as follows.

* At ``LOOPk_END`` of an enabled loop, checked from loop 0 outwards, it jumps to ``LOOPk_START`` if
  fewer than ``LOOPk_COUNT`` passes have been made, and otherwise clears that loop's counter and
  checks the next loop.
* Without a jump, the word at ``PROG_END`` is the last one, and any other word is followed by the
  next address (0 after 255).

With ``IO_CFG.src`` = FIFO and ``wait_en`` = 1, the word at ``LOOP0_START`` is issued only when
the input FIFO holds ``in_words`` more words than are reserved, and the output FIFO has
``out_words`` more free entries than are reserved. It then reserves both amounts. While a
reservation is held, each pop or push of the program releases one of its kind, refused or not.
Until both conditions hold, the sequencer is WAITING, issues invalid words and holds its counters
and the address generators. The word at ``LOOP0_START`` waits whether or not loop 0 is enabled
(also with ``LOOP0_COUNT`` = 0).
``in_words`` and ``out_words`` must equal the pops and pushes of one pass of loop 0.

After the last word, or after a stop, the sequencer drains for 12 cycles and then reports
STOPPED.

Test-visible timing
===================

Cycle numbers count ``core_clk`` rising edges from the edge at which the program counter selects
a word (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event for the word
   * - 4
     - The word enters each cluster. The RAM units register its addresses and read enables.
   * - 5
     - The cluster's controls for step X are registered. The SRAMs capture the read addresses.
       A popping word loads the array input register.
   * - 5 to 6
     - Step X. Taps, drive selects and register-file reads act. A pushing word forms its output
       word.
   * - 6
     - End of step X. ALU results, register-file writes, track registers, MAC operands, the memory
       write request and the memory read words of this word's reads are captured. A pushed word is
       written to the output FIFO at this edge or the next one.
   * - 7
     - The SRAM captures this word's memory write.
   * - end of step X+1
     - MAC product
   * - end of step X+2
     - MAC accumulator. T is taken during step X+2.

The array advances only on valid words. Every array data register (tracks, ALU results,
register-file entries, the MAC pipeline and accumulators, the memory read entry registers and
``mem_wdata``) captures only at the end of a valid word's step X. An invalid word freezes the
array for one cycle, so steps X+1 and X+2 are counted in valid words, and a sequence of valid
words gives the same array state whatever invalid words lie between them. ``mem_wvalid`` and
``mem_wacc`` are 0 after an invalid step. Memory writes and FIFO pushes are not frozen. A program
must end with two words after its last MAC operation, because the drain issues invalid words and
does not complete it.

Memory read latency is one word. Read data requested by a word are operands (codes 12 to 15) of
the next valid word. A port that a word does not read returns 0.

A memory write of a word reaches the SRAM at edge 7, two cycles after the word's reads. A plain
write (``mem_wacc`` = 0) writes ``mem_wdata`` at the port 0 generator's address. An update
(``mem_wacc`` = 1) writes the port 1 read of the same word plus ``mem_wdata`` at the port 1
generator's address. An update whose word does not read port 1 takes the old value as 0.

Requests that meet
==================

Memory addresses
----------------

A read whose address matches a write captured at the same edge, or one edge later, returns that
write's data, the newer one if two match. A read that follows a write by more than that sees the
SRAM. The outcomes below are the same whatever invalid words lie between the requests, except for
the port 0 slot (see the note).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in consecutive words
     - Outcome
   * - update A, update A
     - A = old + d1 + d2. The second read takes the first sum.
   * - update A, update B, update A
     - A = old A + d1 + d3, B = old B + d2
   * - plain write A, update A
     - A = written value + d
   * - update A, plain write A
     - A = the plain write's value. Writes reach the SRAM in issue order.
   * - plain write A, plain write A
     - A = the second value
   * - port 1 read of A on the edge at which port 0 writes A
     - the read returns the written value
   * - port 0 read on the edge at which port 0 writes (the word two cycles after a writing word)
     - the write is made. The read is not, and sets ``CONFLICT``. It returns the written value
       whatever its address, or the newer write of the word just before it where that write
       matches its address.
   * - port 0 and port 1 reads of one address on one edge
     - both return the same word
   * - one update a cycle to different addresses
     - all are made, one a cycle

Note that the port 0 slot is counted in cycles, not in valid words. A wait at the loop head can
move a read after the head onto the slot of a write before it. A program that waits must
therefore not read port 0 in the first two words of loop 0 when either of the two words before
the head writes port 0.

Loads
-----

A load word is written at ``RAMr_LOAD_ADDR`` of each unit selected in ``LOAD_CTRL`` whose
``RAMr_LOAD_COUNT`` is not 0, and each such unit then advances its address (modulo 512) and
decrements its count. A load word that finds no such unit is dropped. With ``LOAD_CTRL.src`` = 1,
words are popped from the input FIFO while it is not empty and some selected unit has a count
left, so a load is never refused. A ``LOAD_DATA`` write is loaded with either setting of ``src``,
and in the cycle in which it is loaded the FIFO word waits.

A write to ``RAMr_LOAD_ADDR`` or ``RAMr_LOAD_COUNT`` while a FIFO load runs takes effect between
two load words. Each word is written at exactly one address and counted once. A word that is
written in the cycle in which the address changes goes to the old address, and a word that is
loaded in the cycle in which the count changes is not counted against the new count. Every later
word uses the new values. Which word is the first after the write depends on when the input FIFO
delivers, so it is free. A read of either register returns its value in one cycle of the access,
before the advance of a word loaded in that cycle, so while a load runs the value read can be
behind by the words still in flight.

Loads run only while the sequencer is stopped. A ``LOAD_DATA`` write while it is not stopped gets
ERROR. A FIFO load pauses while the sequencer runs and resumes when it stops, with its address and
count where it paused. An AHB-Lite access to a RAM unit's memory waits while a load word is being
written to that unit, so a load write and an AHB-Lite access never meet, and a read sees every load
word written before it.

AHB-Lite accesses
-----------------

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Access
     - Response
   * - ``CTRL``, ``STATUS``, ``FLAGS``, ``IRQ_EN``, in any sequencer state
     - OKAY
   * - any other register, cluster configuration, control memory or RAM-unit memory while the
       sequencer is not STOPPED, read or write
     - ERROR, no access, ``ERR_ACCESS`` set
   * - ``ahb_hsize`` other than 2, an unaligned address, ``ahb_haddr[31:20]`` not 0, or an
       unlisted address
     - ERROR, no access. ``ERR_ACCESS`` is not set, in any sequencer state.
   * - write to ``STATUS``
     - ERROR, no access
   * - any access while the fabric side sees the core domain in reset
     - ERROR, no access
   * - an access in flight when either reset is asserted
     - see Resets

Stream FIFOs
------------

A full FIFO refuses a write and an empty one refuses a read. On the stream side this is
``sin_ready`` or ``sout_valid`` low. On the array side it is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Array-side request
     - Outcome
   * - pop from an empty input FIFO
     - the array input register loads 0, ``UNDERFLOW`` set
   * - push to a full output FIFO
     - the word is dropped, ``OVERFLOW`` set, ``irq`` rises if enabled
   * - pop or push while either domain is in reset as seen by the core domain
     - refused as above, because the core side then sees the input FIFO empty and the output FIFO
       full
   * - program in FIFO mode with ``wait_en`` = 1 and matching word counts
     - no pop or push of loop 0 is refused. A pop or push outside loop 0 is not reserved and can be
       refused.

The output path holds up to 18 words, 16 in the FIFO and 2 in the output stage on the fabric
side. While the sink stalls, these are the words kept, in order, and every later push finds the
FIFO full until a word leaves. After an overflow the sink therefore receives at most 18 words
before the gap.

Resets
------

Both resets may be asserted at any time, alone or together. Each pin must be held low for at least
four ``fab_clk`` cycles (80 ns), so that the other domain has cleared its side of the FIFOs and the
bridge before the reset domain leaves reset. With a shorter pulse a stream FIFO can repeat words.
Both clocks must run while a reset is asserted, because part of the clearing is synchronous. The
SRAM contents are kept across either reset. A write that the core reset meets in its last cycle is
either made or not, and no other word changes.

Each domain sees the other's reset through a two-flop synchronizer, so that no port changes off
its own clock edge (DR-13 in *Design review*). The one exception is ``sin_ready``, which
``core_rst_n`` clears directly, so that the input stream takes no word into a core domain in reset.
The labels E, F and G count rising ``fab_clk`` edges as follows, and E2, F2 and G2 are the next
edges:

* E1 is the first edge with ``fab_rst_n`` high.
* F1 is the first edge with ``core_rst_n`` high.
* G1 is the first edge after ``core_rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``core_rst_n`` alone
     - ``fab_rst_n`` alone
   * - Cleared
     - Every core register, at once or within two ``core_clk`` edges. The sequencer is STOPPED,
       ``FLAGS`` are 0, the ADC inputs go idle. The fabric sides of both FIFOs and of the bridge
       are cleared at G3.
     - Every fabric register at once. The core sides of both FIFOs and of the bridge are cleared
       at the third ``core_clk`` edge after ``fab_rst_n`` falls.
   * - Keeps running
     - The crossing bus. The AHB-Lite port answers.
     - The sequencer, the clusters, the RAM units, the ADC capture and all core registers. The
       crossing bus.
   * - Array side during reset
     -
     - Pops and pushes are refused as for an empty input FIFO and a full output FIFO. A waiting
       program keeps waiting.
   * - After release
     - The core domain runs from the second or third ``core_clk`` edge after ``core_rst_n`` rises.
       The registers are at their reset values and must be written again before a start, while
       the control memory and the RAM units keep their contents.
     - ``irq`` follows the flags again by E5. The core sides of both FIFOs and of the bridge see
       the release from the fabric's own reset synchronizer, and leave their clear at the third
       ``core_clk`` edge after E2. An access that is performed from E3 on can have extra wait states
       until then.

``irq`` goes low during either reset. The ports show the following in the first cycles after each
reset edge. A transfer is sampled at the edge that ends its address phase.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Event
     - AHB-Lite
     - ``sin_ready``
     - ``sout_valid``
   * - ``fab_rst_n`` low
     - ``ahb_hreadyout`` 1, OKAY, ``ahb_hrdata`` 0. An access in flight is dropped, and a write in
       it may or may not have been made, at its own address and with its own data. A transfer
       sampled while ``fab_rst_n`` is low is never performed.
     - 0
     - 0, and ``sout_data`` 0
   * - ``fab_rst_n`` rises
     - A transfer sampled at E1 or E2 gets the two-cycle ERROR response, makes no register access
       and does not set ``ERR_ACCESS``. From E3 transfers are performed.
     - high after E3, so the first word is taken at E4
     - with the core pushing continuously, the first word after E8 at the earliest
   * - ``core_rst_n`` falls
     - Transfers sampled from G1 on get ERROR. An access in flight ends with ERROR, unless the core
       side had already answered it, in which case it can still complete with OKAY.
     - low with ``core_rst_n``, so no word is taken from G1 on
     - low after G3
   * - ``core_rst_n`` rises
     - Transfers sampled at F1 to F3 get ERROR. From F4 transfers are performed.
     - high after F4, so the first word is taken at F5
     - depends on when the core pushes again, and is first seen after F6 or F7

``sin_ready`` falls with ``core_rst_n`` and not on a ``fab_clk`` edge. The pin reaches its flop
within 4 ns, so an edge that comes 4 ns or more after the fall takes no word. If ``core_rst_n``
falls less than 4 ns before G1, G1 can still take a word, which is then cleared with the rest of
the input FIFO at G3.

The AHB-Lite protocol keeps ``ahb_hreadyout`` high in reset, so the port cannot hold off a transfer
that arrives while its reset is still being released. It answers such a transfer with ERROR
instead of ignoring it.

Start and stop
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Write to ``CTRL``
     - Sequencer state
     - Outcome
   * - start
     - STOPPED
     - starts, as in Sequencer
   * - start, ``in_words`` or ``out_words`` above 16
     - STOPPED
     - no start, ``ERR_CONFIG`` set
   * - start
     - any other
     - ignored, ``ERR_ACCESS`` set, OKAY
   * - stop
     - ARMED, RUNNING or WAITING
     - no further word is issued, DRAINING for 12 cycles, then STOPPED
   * - stop
     - DRAINING or STOPPED
     - no effect
   * - start and stop together
     - any
     - each bit acts as if written alone, so the start is taken while STOPPED and the stop in
       any other state, where the start also sets ``ERR_ACCESS``

A stop leaves the array state as the last valid word left it, with any MAC operation still in its
pipeline. Such an operation keeps the operation, operands and track pair that its word selected
in step X, and completes in the first two valid words after the restart. Contexts, field registers
and switches that are rewritten while stopped act only on words issued after the restart. Note
that T is taken in step X+2 from the segments as they are then, so a rewritten switch or drive
context does change the value that a pending MULT, ADDT or LDT adds. Each issued word completes its memory write and its push during the drain. A new start
begins at ``PROG_START``. A program whose loop 0 starts at ``PROG_START`` and that was stopped at
the head of loop 0 continues its data stream without a lost or repeated word if no address of a
pass depends on offsets reached in earlier passes, because the start clears the offsets and the
loop counters.

Invalid and reserved words
--------------------------

An invalid word makes all array units hold, as the advance rule says, and no RAM unit reads,
steps or writes for it. A field with its issue bit clear idles the unit that reads it. Reserved
operation codes act as the idle operation. There is no encoding by which two units drive one
segment or one track.

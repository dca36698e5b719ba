=============
Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it. A
first review found DR-1 to DR-10. The plan was then changed, and a second review of the changed
pipeline, resets, FIFO wait and power plan found DR-11 to DR-16. DR-17 to DR-22 are faults found
later by the testbench, the flow runs and the project's own checks, each with the check that found
it. The changes of the cluster's context blocks, the top's floorplan bands and the RAM units'
register bus were reviewed in the same way and gave DR-23 to DR-31. Every fault below is fixed in
the plan or the RTL unless its row says that it is open.

Run names are those of the run table in *Runs*. Bench runs are named by their ``+test`` argument,
and every bench run named here passes.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The dual 32-tap filter needs 16 coefficients and 16 window samples per cluster and sample
       pair. With one memory word a cycle the cluster gets at most 30 operands in four cycles, so
       the array makes 12 to 15 products a cycle instead of 16.
     - serious
     - Two memory read words into each cluster, one address generator for each SRAM port with
       modulo addressing, and register-file reads onto tracks. The filter schedule is a table of
       the plan.
     - ``+test=fir_adc``, 16.0 MACs per cycle. The model runs the same schedule.
   * - DR-2
     - Updates of A and B in consecutive cycles need port 0 to read B and write A in one cycle, so
       every second update is lost. In A, B, A the second read of A comes before the first sum is
       written. A port 1 read of the address port 0 writes is undefined.
     - serious
     - Old value read on port 1, sum written on port 0 two cycles later. Forwarding covers every
       update between its read and its write, and the same-cycle port 1 read. Plain writes added,
       loads only while stopped.
     - ``+test=update``: A A, A B A, read of the address being written, one update a cycle.
       ``+test=random``.
   * - DR-3
     - With ``sout_ready`` low for 1 us the array makes 40 results and the FIFO holds 16. Gaps in
       ``sin_valid`` let the loop body read an empty FIFO. A start over AHB-Lite lands on any phase
       of the ADC strobe.
     - serious
     - Loop-head wait with invalid words until the FIFOs allow an iteration. ADC programs start on
       the strobe, and a lost result sets a sticky flag with ``irq``. Full and empty FIFOs refuse.
     - ``+test=stall`` and ``+test=fir_fifo`` (with input gaps and sink stalls) lose and repeat no
       word. ``+test=overflow`` sets the flag and keeps the oldest 18 words.
   * - DR-4
     - ``core_rst_n`` alone in mid-stream clears the core read pointer. Its Gray code jumps by
       several bits, the fabric side keeps ``sin_ready`` high and takes words into reset, and ten
       words are read twice after release. A waiting AHB-Lite write stalls the bus for the whole
       reset.
     - serious
     - Each reset synchronized into both domains. Both sides of each FIFO and of the bridge clear
       on either reset, an access in flight ends with ERROR, and the ports refuse until both
       domains are out of reset. Each reset pin must stay low for at least four ``fab_clk`` cycles.
     - ``+test=core_reset`` and ``+test=fab_reset``, in mid-traffic and with an access in the
       first cycle after release. The crossing check of ``signoff`` has not been run yet.
   * - DR-5
     - A stopped sequencer repeats the word at its program counter, so a word that pushes or
       updates repeats every cycle. A deselected control SRAM drives unknown data, which reach the
       control outputs in four-state simulation.
     - serious
     - A valid bit in each control-word stage, clear after reset and while stopped or waiting.
       Invalid words make every unit hold. The sequencer reports stopped after draining.
     - Four-state simulation (passes, 632 samples) and ``+test=stop_restart``.
   * - DR-6
     - The launch half of a bus hop takes 3.1 to 3.9 ns in cells alone against 2.0 ns planned, and
       OCV on the two unshared cluster trees is 0.77 ns, not 0.6 ns.
     - serious
     - Hop split as launch 4.2, channel 0.3, capture 6.8, uncertainty 0.4 and OCV 0.8 ns. Drive
       multiplexers of four inputs, one-hot registered selects, a parallel-prefix ALU adder, port
       registers within 0.1 ns of the mean arrival.
     - Placed cluster timing in cluster-r6, which still misses (DR-20). Routed cluster timing and
       flat hop timing with extracted parasitics at ss and ff: not run yet.
   * - DR-7
     - A 70 um crossing-bus band holds 102 met3 tracks, fewer after power vias, so about 34 bits
       spill into the RAM-unit band. A 3.35 mm met1 wire is 3.0 kohm and 0.58 pF.
     - serious
     - Band of 120 um (136 tracks at 80% use) and a fabric band of 50 um.
     - Floorplan check of top-r5, which found two ``xbus`` pins below the band. The pins now sit
       2 um inside it, which has not been through placement yet. Top global route: not run yet.
   * - DR-8
     - With the RAM units north of the SRAMs, 100 signals of each SRAM detour about 760 um through
       the gaps between SRAMs.
     - minor
     - SRAMs in R0 with port 0 facing the cluster, the RAM-unit band between the SRAM and cluster
       rows, port 1 through the gap east of each SRAM. Read words registered on entry to the
       cluster.
     - SRAM read path in top-r5 placement timing (``mem_rdata1`` into ``u_cluster0``, -0.92 ns).
       Top global route: not run yet.
   * - DR-9
     - 512 words streamed into one RAM unit have no address, because the address generators step
       only with the loop counters.
     - minor
     - Each load port has address and count registers, and the address advances with each
       accepted word.
     - ``+test=load`` loads RAM unit 2 from the input stream and reads it back.
   * - DR-10
     - A reset asserted 1 ns after the strobe edge drops the strobe inside the ADC's 1.7 ns hold
       window, unchecked by timing. In shift the ADC sees random control inputs.
     - minor
     - ADC control flops reset synchronously, inputs held idle while ``scan_mode`` is high.
     - Hold assertion of the ADC model in every bench run, and the scan shift simulation of the
       placed top.
   * - DR-11
     - During invalid words the track, multiplier and memory-read registers go on capturing, so
       data in flight between clusters are lost or read twice.
     - serious
     - The advance rule. Every array data register captures only on a valid word, so invalid
       words leave the array state unchanged.
     - ``+test=fir_fifo`` with input gaps and sink stalls, ``+test=stall``, ``+test=stop_restart``
       and ``+test=random`` with stalls.
   * - DR-12
     - An update's delayed port 0 write collides with a later port 0 operand read or plain write,
       and a later plain write to the same address is overwritten by the older update.
     - serious
     - Plain writes take the same two-cycle path as updates, so writes reach the SRAM in issue
       order, and forwarding covers them. A port 0 read in a write slot loses the port and sets
       ``CONFLICT``.
     - ``+test=update``: plain write then update, update then plain write, port 0 read in a write
       slot.
   * - DR-13
     - A reset of one domain clears logic that the other, running domain samples at any time, so
       ``sin_ready`` and ``sout_valid`` change off the clock edge and the AHB-Lite state machine
       can be corrupted.
     - serious
     - The other domain's reset is captured asynchronously, then synchronized for assertion and
       release, and used as a synchronous clear in the running domain. This leaves a window of up
       to three ``fab_clk`` cycles after ``core_rst_n`` falls, in which ``sin_ready`` stays high
       and the words taken are lost. *Ports and registers* states the window.
     - ``+test=core_reset`` and ``+test=fab_reset``. The crossing check of ``signoff`` has not been
       run yet.
   * - DR-14
     - The loop-head FIFO check counts the same input words for two iterations and ignores the
       results of the next iteration still in flight.
     - serious
     - Reservations taken at the loop head and released by each pop and push. ``in_words`` and
       ``out_words`` are at most 16, otherwise start fails with ``ERR_CONFIG``.
     - ``+test=stall`` and ``+test=fir_fifo``.
   * - DR-15
     - The top's IR-drop analysis draws no current for the four clusters, so it passes with the
       largest loads of the die missing.
     - serious
     - The top's analysis carries each cluster's power at its supply pins. The sign-off command
       takes it by default from the cluster's own sign-off run, which simulates the top's
       workload with the cluster in place.
     - Top IR-drop check of ``signoff``, which depends on the cluster's sign-off run. Neither has
       been run yet.
   * - DR-16
     - A core reset during an SRAM write can corrupt an unrelated word, and the ADC control flops
       can go metastable, because the reset is asserted off the clock edge.
     - serious
     - The RAM units, the control-SRAM interface, the load branches and the ADC capture use the
       core reset with assertion and release registered. The reset-to-macro paths are timed.
     - ``+test=core_reset`` with the ADC model's hold assertion. Top timing of the reset paths to
       the SRAM and ADC pins with extracted parasitics: not run yet.
   * - DR-17
     - Synthesis merged the four equal control-word distribution register sets into one set
       feeding all four clusters across the die. Found by netlist inspection in the project's own
       checks.
     - serious
     - Each copy is kept, one set below each cluster.
     - Control-word latency check (four cycles at every cluster) and netlist inspection.
   * - DR-18
     - The first AHB-Lite transfer after ``fab_rst_n`` rises was answered OKAY and dropped,
       because the slave was still in reset at that edge. Found by ``+test=fab_reset``.
     - serious
     - The ``ahb_hreadyout`` and ``ahb_hresp`` flops are reset by the raw pin, the state machine
       is released by one flop, and a transfer sampled while the fabric domain's reset is still
       active gets the two-cycle ERROR response.
     - ``+test=fab_reset``.
   * - DR-19
     - ``sout_data`` was driven from FIFO storage written on ``core_clk``, which left 2.5 ns under
       the 12.5 ns crossing bound after the 10 ns output delay. Found by constraint analysis.
     - serious
     - A two-entry output stage on ``fab_clk`` drives ``sout_valid`` and ``sout_data``.
     - ``+test=stall`` and ``+test=overflow``, and placement timing of top-r5 (``fab_clk`` slack
       +3.42 ns).
   * - DR-20
     - The capture half of the bus hop took 12.2 ns after the pin against 7.6 ns in cluster-r5,
       because of logic depth. The synthesis flow also rebuilt the hand-written prefix adders as
       carry chains, whatever its delay target.
     - serious
     - The hop paths were restructured (commit 71c3f86, 8.78 ns in cluster-r6), and the prefix
       networks are built from kit cells, which the flow keeps (commit 81f13f2, 5.40 ns in its
       trial synthesis without wires).
     - cluster-r5 and cluster-r6. Open until flat timing with extracted parasitics, which has not
       been run yet.
   * - DR-21
     - Address-generator strides at or above the modulo length, and a modulo length above 512,
       give addresses that differ from the model. Found by the random-program case.
     - minor
     - Settled as a programming limit in *Ports and registers*, section Address generators.
     - ``+test=random``, whose programs keep to the limit.
   * - DR-22
     - Each cluster's memory-write outputs drive the write enable of its SRAM through the RAM
       unit, so an asynchronous clear of the cluster moves an SRAM input off the clock edge, as in
       DR-16.
     - serious
     - The cluster's reset comes from the core reset with assertion and release registered on
       ``core_clk``.
     - ``+test=core_reset``. Top timing of the cluster reset with extracted parasitics: not run
       yet.
   * - DR-23
     - The register bus (86 nets) and the RAM units' merged answer (34 nets) end at the register
       bank beside the centre channel of the cluster row, which holds at most 97 vertical tracks.
       The next opening is 900 um away. Global routing of the placed top overflows there (tf-4).
     - serious
     - Open. Each opening of the cluster row is to get a net budget of at most 75% of its tracks.
       The register bank cannot move to an end, since it has 197 nets to the sequencer (runs th-1
       and th-2 overflowed round the control SRAMs). The RAM units now answer the bridge directly
       and the bank only sends their select, which takes the 33 nets of their read answer off the
       row (224 to 191 crossing nets). The bank still ends 102 nets from the north at the centre
       channel, against a budget of 73. Candidates for the next change are the load handshake
       (7 nets, of which two come straight back north) and a local address decode in each RAM
       unit in place of the eight select lines.
     - Global-route probes of the placed top (g2, th-1 to th-4), before the bridge answered RAM
       reads, and tq-1 and tq-2 after it with the larger cluster. Not yet routable: in tq-1 every
       opening is under its budget, and the overflow lies at the approaches, round the stray cells
       of RAM units 0 and 3 and the control SRAMs. Every bench run is cycle-identical at the top's
       ports before and after the change.
   * - DR-24
     - A fabric reset while a direct write waits in the register bank could, if the bridge's held
       fields were fabric registers, write 0 or D to another word.
     - serious
     - No fault in the RTL. The held address, write flag and data are ``core_clk`` registers that
       only a core reset clears, and the core side keeps the access until the bank acknowledges
       it. The plan now says so.
     - ``+test=bus`` (a fabric reset while a read waits). The same case for a waiting write is
       being added.
   * - DR-25
     - With the control SRAMs 200 um apart, a word register beside the east SRAM is 1.72 mm from the
       centre of ``u_cluster0``'s band, over the 1.3 mm stage limit. They were 300 um apart from
       run tq-4 and are 700 um apart since tq-7, which moves each SRAM 250 um further out.
     - moderate
     - Open. The word registers are to sit in the gap between the control SRAMs and the
       distribution register of ``u_cluster0`` at x of about 960 um (mirrored for
       ``u_cluster3``), which gives stages of about 1.05 and 0.93 mm.
     - Control-word latency check (cycles), and the own check ``cw_stages``, which measures each
       stage: on tq-10 after the tree the distribution stage runs 2,216 um to ``u_cluster3``'s
       copy and fails, with +7.5 ns of setup slack in flat timing.
   * - DR-26
     - Port 1 read data run up to 683 um east to the gap, 417 um down it and about 990 um to the
       farthest ``mem_rdata1`` pin, about 2.1 mm against the 1 mm that the memory read budget
       assumes.
     - moderate
     - Open until the top is routed and timed with extracted parasitics.
     - Not run yet.
   * - DR-27
     - The interface did not say what happens when a load register of a RAM unit is written or
       read in a cycle in which a FIFO load word is written.
     - moderate
     - Open in the interface.
     - Not tested.
   * - DR-28
     - The top's bands seemed to assume a fixed cluster outline, while the cluster flow sizes its
       core from the synthesized area.
     - moderate
     - No fault. The top's flow reads the cluster's size from its abstract and computes the
       RAM-unit band from it. The plan now says so.
     - The top's floorplan script.
   * - DR-29
     - Figures of the plan lagged the floorplan (the openings of the cluster row are 290 um, not
       190 um, and the crossing-bus stages stand about 3.8 mm apart).
     - minor
     - Corrected in the plan.
     -
   * - DR-30
     - The plan still said that each context block selects its own field from the whole control
       word.
     - minor
     - Corrected in the plan.
     -
   * - DR-31
     - After a stop, a rewrite of a MAC context and a restart, the interface did not say whether
       an operation still in its pipeline uses the old context or the new one.
     - minor
     - Open in the interface. In the RTL a pending operation keeps what its decode registers
       took in its step X.
     - Not tested.
   * - DR-32
     - A fabric reset that falls after the core side has seen a write request, but before the
       core edge that starts it, let the bridge take the address of a transfer sampled during
       the reset, so the waiting write's data went to that transfer's word (2 of 52 reset
       positions). Found by ``+test=bus``.
     - serious
     - The bridge takes no address or write flag while the fabric domain is in reset. The
       interface now says that a transfer sampled during the reset is never performed and that a
       dropped write lands at its own address or not at all.
     - ``+test=bus``, a fabric reset in every gap between clock edges around a waiting write.
   * - DR-33
     - The AHB-Lite response flops and the one-flop release of the slave's state machine take
       ``fab_rst_n`` directly (DR-18), while the integration notes said that either reset may
       come from any domain. An asynchronous release could let ``ahb_hreadyout`` and
       ``ahb_hresp`` leave reset on different edges. Found by the crossings check of sign-off.
     - moderate
     - The integration notes now require ``fab_rst_n`` to be released in step with ``fab_clk``,
       as AHB-Lite's HRESETn is, and the sign-off configuration lists the three crossings with
       that reason. The constraints bound the release only by the reset's 12.5 ns maximum delay,
       not by recovery against ``fab_clk``.
     - Crossings check (listed, not verified by the tool) and ``+test=fab_reset``.

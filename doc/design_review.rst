=============
Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it. A
first review found DR-1 to DR-10. The plan was then changed, and a second review of the changed
pipeline, resets, FIFO wait and power plan found DR-11 to DR-16. DR-17 to DR-22 are faults found
later by the testbench, the flow runs and the project's own checks, each with the check that found
it. The changes of the cluster's context blocks, the top's floorplan bands and the RAM units'
register bus were reviewed in the same way and gave DR-23 to DR-31. A review of the repository
after the first routed runs of both levels (cluster-r20 and tq-10b) gave DR-34 to DR-43. Every
fault below is fixed in the plan or the RTL unless its row says that it is open or in work.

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
     - Placed cluster timing in cluster-r6, which still misses (DR-20). Flat hop timing of tq-10b
       with cluster-r20b, extracted parasitics: misses at ss (DR-38), hold met at ss and ff.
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
       release, and used as a synchronous clear in the running domain. The exception is
       ``sin_ready``, which ``core_rst_n`` clears directly: the fabric side's clear comes only at
       the third ``fab_clk`` edge and discards the words written before it, so a synchronous
       ``sin_ready`` lost the words taken at G1 to G3. The flop releases while that clear holds its
       data input at 0, and the pin's path to it is bounded to 4 ns.
     - ``+test=core_reset``, ``+test=core_reset_stream`` and ``+test=fab_reset``; the crossing
       check of ``signoff``.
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
     - cluster-r5 and cluster-r6. Flat timing of tq-10b with cluster-r20b still misses the hop
       (DR-38).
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
     - Settled in the plan, section Top. Each opening of the cluster row has a net budget of 75%
       of its tracks. The register bank stays beside the sequencer, with which it shares 197 nets
       (runs th-1 and th-2 overflowed round the control SRAMs). The RAM units answer the bridge
       directly and the bank only sends their select, which takes 33 nets off the row (224 to 191
       crossing nets).
     - Global-route probes g2 and th-1 to th-4 before the change. In tq-1 every opening is under
       its budget (centre channel 64 nets against 73), and the global route of tq-10 ends with 41
       overflow, none in the openings. Every bench run is cycle-identical at the top's ports
       before and after the change.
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
     - Settled by restating the stage limits from each stage's budget (DR-43). The 1.3 mm came
       from the planned die and not from timing. Moving the word registers into the gap between
       the control SRAMs would shorten the distribution stage to about 1.05 mm, but timing does
       not need it, so it has not been made.
     - Control-word latency check (four cycles). The own check ``cw_stages`` passes on tq-10b
       (distribution 2,216.0 um against 3.3 mm), and the control-word groups of flat timing of
       tq-10b with cluster-r20b have +1.546 ns of setup slack or more at ss.
   * - DR-26
     - Port 1 read data run up to 683 um east to the gap, 417 um down it and about 990 um to the
       farthest ``mem_rdata1`` pin, about 2.1 mm against the 1 mm that the memory read budget
       assumes.
     - moderate
     - No change. With repeaters the 2.1 mm route fits the read budget, so the floorplan keeps it.
       The plan gives the flat figures in section Cluster port budgets.
     - Flat timing of tq-10b with cluster-r20b at ss, core_clk group: port 1 into ``mem_rdata1``
       +0.046 ns (``u_cluster0``) and +0.888 ns or more (the others), estimates through the typical
       SRAM Liberty. The forwarded update sum into ``u_cluster0``'s ``mem_rdata1`` misses by
       0.322 ns in the square of DR-35. Flat timing has no group of its own for the memory read
       paths.
   * - DR-27
     - The interface did not say what happens when a load register of a RAM unit is written or
       read in a cycle in which a FIFO load word is written.
     - moderate
     - Settled in *Ports and registers*, section Loads. A write of either register during a FIFO load
       takes effect between two load words. Each word is written at one address and counted once,
       and which word is the first after the write is free. A read returns the value before the
       advance of a word loaded in the same cycle.
     - ``+test=load`` reads ``RAMr_LOAD_COUNT`` while the stream loads, and ``+test=load_rewrite``
       (in the run ``+test=load+load_rewrite``) writes ``RAM1_LOAD_ADDR``, ``RAM1_LOAD_COUNT`` or both
       at 0 to 6 fabric cycles into a load in 22 trials; the write met a load word in the same cycle
       in 6 of 13 address writes and 2 of 10 count writes of an instrumented copy of the RTL. It
       fails on a copy whose same-cycle address or count write is lost or whose same-cycle word is
       put or counted twice. A word counted against a new count that is not zero cannot be told
       from a free choice of the first word, so only the trial with a count of 0 shows that fault.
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
     - Settled in *Ports and registers*, section Start and stop. A pending operation keeps the operation,
       operands and track pair of its step X, as the RTL does, and T is taken in step X+2 from the
       segments as they are then.
     - ``+test=stop_restart`` stops and restarts in mid-program, and ``+test=stop_rewrite`` (in the run
       ``+test=stop_restart+stop_rewrite``) stops three times with a MAC and a MULT pending in MAC 0
       of cluster 0, rewrites their contexts and the segments of the pending track pair before the
       restarts, and checks the accumulator trace against the rule; the reference model gives the
       same three traces for that program. It fails on a copy whose MAC does not hold on invalid
       words and on an expectation that takes the new contexts or takes T in step X. It covers one
       MAC, stopped while waiting at a loop head.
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
   * - DR-34
     - Detailed routing of the cluster does not converge. Fourteen passes leave 1,893 violations
       after 3 h 21 min on 8 threads, in a hub of about 340 x 180 um in the middle of the cluster
       where the operand taps, the track segments and the drive multiplexers meet. The cluster is
       short of horizontal tracks there, and the cluster's routing, DRC and LVS misses follow.
     - serious
     - Open. Three placements designed from the data flow (units in strips, operand multiplexers in
       columns, placement without its timing-driven buffers) were judged by a derated global route
       and none was better after the tree (record of the cluster placement probes). A bit-sliced
       order of the track pins (cluster-bs1), which makes every operand multiplexer local to a
       sixteenth of the height, shortened the wire by 2 to 3% and left the hub as it was (2,237
       against 2,214 overflow in the same derated global route), so the pin order was kept. The hub
       is a cut, not a crossbar: 1,205 nets cross the cluster's middle line, 533 of them from the
       timing-driven placer's buffers on the operand sources (each read by up to 24 sinks over the
       whole width) and 341 from the MAC units, against about 915 met3 tracks and a share of met1.
       A repair of slew after the global route's hold buffers (cluster-r22) stopped the antenna
       repair's reroute with GRT-0232 and was taken out again. The global placer ignores padding
       on instances, so the hub's operand multiplexers took wider masters of their own family for
       global placement only (commit 6da92b8): after the tree the derated global route fell from
       2,286 to 1,884 overflow and the hub's from 827 to 623, where as many cells widened
       elsewhere gave 2,114 and 838 (probes hubA and hubB). The flow with it (cluster-r24) then
       stopped in the antenna repair's second reroute (GRT-0232), so it was taken out again
       (commit f14c708).
     - cluster-r20 (detailed route), the probes, cluster-bs1 and cluster-r22 (record *Bit-sliced
       track pins, the FIFO's read data and the control-word entry stage*), hubA, hubB and
       cluster-r24 (record *Load select, FIFO valid, port buffers and hub inflation*), and the
       routing, drc and lvs items of the sign-off of cluster-r20e (1,771 router markers, 591 deck
       violations, 74 shorts).
   * - DR-35
     - The top's placement hook moves the half of ``ram_unit0`` that global placement left in the
       gap east of its SRAM west as one rigid group. The unit's cells then pile against the SRAM's
       south edge at up to 99% of the row area. Most of the top's routing, DRC and LVS misses lie
       there, and so does its worst setup path (-0.785 ns, ``u_ramunit0/u_ag1``).
     - serious
     - Open. Spreading the moved cells (tq-11) lowered the peak but made global routing over the
       same square overflow. A box that runs to the cluster's east edge (tq-12) removed the pile but
       moved the congestion into the gap beside the SRAM (171 overflow against 76) and its detailed
       route ran behind tq-10b's, and fences in the global placer diverged (GPL-0305), so the box of
       tq-10 stands.
     - tq-10 (placement and detailed route), tq-11, and the routing, drc, lvs and slack items of the
       sign-off of tq-10b (tq-10b-2).
   * - DR-36
     - Antenna repair is off at the top, because its incremental reroute did not finish after the
       diodes of tq-7 and tq-9, and off after detailed routing in the cluster while its route is
       unconverged. Sign-off finds 2,351 nets at the top and 83 in the cluster over the rule (for
       example 688.5 against 400 on met3).
     - serious
     - In work. Every input of the top's views has an antenna gate area (commit 782b5df gave the
       ADC's analog inputs theirs), and the top repairs at the start of its detailed-route stage, on
       the saved global route: five rounds of diodes and then two of jumpers left 7 nets, but
       tq-25n's detailed route took 642 over the rule again (tq-23, diodes only: 713). The fill
       stage's antenna ECO on the routed wires took them to 408 and the router markers from 1,461
       to 10,500 (tq-25), so it is off. The cluster's repair after detailed routing stays off
       (cluster-r26: 102 nets).
     - Antenna items of the sign-off runs tq-10b-2, cluster-r20b, tq-16-pre, tq-19-pre, tq-25n-pre
       and tq-25-pre.
   * - DR-37
     - Slew and capacitance are not repaired on routed wires. The hold buffers put in after the tree
       get no further slew repair, and the routing ECO that would repair them is off (DR-41). The
       top has 1,113 slew and 217 capacitance misses at ss (worst 4.81 ns at
       ``u_cluster3/scan_in[0]`` and 549 fF on ``xbus_in[65]``), the cluster 421 and 41.
     - serious
     - In work. A repair of slew and capacitance after the hold buffers of the top's global-route
       stage, with 20% margin, ran in tq-13 (70 slew misses fixed with 34 buffers, 352 slew misses
       left at ss in sign-off) together with an RTL change that made setup worse, and both were
       reverted. Repair on routed wires is not yet part of the ECO. The SRAM inputs are listed
       under ``[[timing.macro_pin]]`` at the constraints' 1.5 ns (commit ca66429), and port
       buffers are placed beside their pins (commit 2ab7dc8); tq-19 still has 312 slew pins at ss,
       mostly crossing-bus outputs whose port buffers the timing repair had removed, which commit
       819763e meant to prevent. The cause was that timing-driven placement replaces the port
       buffers with its own before the hook moves them; the hook now moves whichever buffer the
       port's net holds (commit 6da92b8), and in tq-21 the crossing-bus outputs meet the limit.
       tq-21 still has 437 slew pins at ss, led by long control-word and RAM-unit nets (2.38 ns at
       ``u_seq/wire10742``), and its ``scan_out`` buffers, which the scan stitch puts in after the
       hook, lie up to 4 mm from their pins.
     - Electrical items of the sign-off runs tq-10b-2, cluster-r20b, tq-19-pre and tq-21-pre.
   * - DR-38
     - The bus hop misses setup at ss in flat timing with extracted parasitics, by 0.137, 0.260 and
       0.133 ns across the three channels, from ``g_alu[2]``'s result into the next cluster's
       ``g_mac[0]`` accumulator.
     - serious
     - In work.
     - Flat timing of tq-10b with cluster-r20b, bus-hop groups. Hold across the channels is met
       (+0.704 ns or more at ff).
   * - DR-39
     - The cluster's port budgets disagree with flat timing. In the cluster's own run ``cw_in[62]``
       into ``u_decode`` misses by 1.571 ns under the 6.0 ns input delay, while flat the same
       paths have +1.546 ns of setup slack or more (+2.540 ns into ``u_cluster0``).
       ``cfg_rdata[8]`` misses its output budget by 0.837 ns.
     - moderate
     - Fixed in the budgets: each is derived from the routed flat figures (plan, Cluster port
       budgets). In cluster-r20e the cw_in miss is gone, and the cluster's worst setup is the
       -1.390 ns register-file path that also misses flat. Where flat timing misses, the budgets share
       the miss and make budget-check lists 13 of them as broken.
     - Slack item of the sign-off of cluster-r20b, and the control-word groups of flat timing of
       tq-10b with cluster-r20b.
   * - DR-40
     - The cluster's port registers spread 0.564 ns at ss against the sign-off limit of 0.3 ns (79
       of 3,311 over), and up to 0.488 ns from the mean arrival in the own clock check against the
       plan's 0.1 ns. At tt, 106 cluster clock pins exceed 150 ps of slew (up to 298 ps), and 12
       top clock pins reach 468 ps (``u_in_fifo`` ``rd_bin``).
     - serious
     - In work.
     - Clocks items of the sign-off runs cluster-r20b and tq-10b-2, and the own check
       ``clock_cluster`` on cluster-r20.
   * - DR-41
     - The routing ECO stops with DRT-1231 because a flop's RESET_B pin has no access point
       (a ``g_mac[3]`` context flop in cluster-r19 and cluster-r20, ``u_seq/cluster_cw[132]`` in
       the top's trial on tq-7), although the ECO changes neither the flop nor its neighbours. The
       ECO is therefore off at both levels, so the cluster misses hold by 0.026 ns at ff and no
       slew repair follows the route.
     - serious
     - In work (fixed in the ECO script for the cluster). The pin's met1 bar crosses the edge of one of the router's
       first-pass windows by 55 nm with every access point on the other side, and a plain one-pass
       route of the routed database stops on it without any edit. The ECO drops the wires of such
       pins before its route. The ECO is on in the cluster's flow and off at the top. On a copy of
       tq-21 (tq-21e) the ECO's route stopped again with DRT-1231 in its fourth pass, on
       ``u_regbank/rb_rdata[16]``'s RESET_B, which its search for straddling pins had not listed,
       and its slew repair stopped with RSZ-0074, so at the top the item is open.
     - cluster-r20e: 74 hold cells, hold +0.023 ns at ff in sign-off, router violations 1,893 to
       1,849; tq-21e (record *Load select, FIFO valid, port buffers and hub inflation*).
   * - DR-42
     - ``fab_rst_n`` is timed only by the 12.5 ns maximum delay of the raw reset pins, not by
       recovery and removal against ``fab_clk``, although the AHB-Lite response flops leave reset at
       the first ``fab_clk`` edge after its release (DR-33). A release late in the cycle is not
       checked.
     - moderate
     - Constrained and fixed in the RTL. ``fab_rst_n`` takes the AHB-Lite input budget against
       ``fab_clk`` in func, so its release is timed by recovery and removal; the fabric release
       synchronizer is excluded. On tq-10b removal missed by 0.341 ns at ss on the two response
       flops, and the 12.5 ns bound into the core clear synchronizer by 1.062 ns, because the 10 ns
       budget counts in it. The core clear synchronizer now takes the released fabric reset (commit
       5abbd0c), so that path is a fabric to core crossing from a register, listed as a reset
       crossing; the flow repairs removal on the pin.
     - ``+test=fab_reset`` and the whole top bench pass on the new RTL (run rda.function); tq-14
       meets recovery and removal at every corner and crossings passes (runs tq-14-pre and
       tq-14-cross); top-sdc2 on tq-10b shows the misses before.
   * - DR-43
     - The own checks ``cw_stages`` and ``xbus_placement`` fail on tq-10b. ``cw_stages`` held every
       control-word stage to the 1.3 mm that the plan had set for a die of 3.35 mm, and failed the
       distribution stage at 2,216 um, which has +6.614 ns of setup slack flat. ``xbus_placement``
       finds 2 of 136 bits with an east stage more than 100 um from the edge (up to 103.8 um).
     - moderate
     - Each control-word stage now has a length limit taken from its budget at ss, with half of
       its wire time in reserve: read 1.1 mm, distribution 3.3 mm, entry 0.6 mm (the plan, section
       Control word), the entry stage from the top's 3.9 ns share of the derived cw_in budget. The 100 um of the crossing bus does not depend on the die width and stays.
       Legalization moves two east-stage flops out of their 80 um boxes, and keeping them inside
       the boxes was made in commit 4d7cf85: the stage boxes are 60 um deep, and each
       distribution box spans its cluster's width with every register that drives a cluster pin
       right below that pin (the entry stage also missed in tq-15, by 64.0 um on ``cw_in[1]``).
     - ``cw_stages`` on tq-10b fails on the entry stage (759.8 um over 600 um) and passes the read
       and distribution stages (733.9 and 2,216.0 um); it fails on the faulty copy
       of ``make checks-faulty`` made from tq-10b's tree database (distribution 3,469.6 um, entry
       5,163.7 um). ``xbus_placement`` on tq-10b fails and is listed. On the placement of tq-16
       (commit 4d7cf85) both pass: entry 19.3 um, crossing-bus stages at most 80.8 um; not yet
       checked on a routed database.
   * - DR-44
     - The input FIFO's read handshake crosses the die twice in one core cycle. The FIFO sits in the
       fabric band by the stream pins, and the register bank's FIFO-load pop and the sequencer's
       reservation in the south band, about 1.4 mm away each way, so ``rd_bin`` into ``rd_gray``
       misses setup by 1.692 ns at ss in func (tq-14), and by 2.794 ns in shift, where the same wires
       follow ``fab_rst_n`` through the reset synchronizers' scan bypass.
     - serious
     - In work. The placement hook puts the FIFO's read side beside the bank (commit 3fc39e2): the
       handshake is off the failing paths, and the read data now cross twice, from ``rd_bin`` in
       the south to the storage multiplexer in the north and back to the array input below
       ``u_cluster0`` (-1.401 ns in func, -1.272 ns in shift, tq-15; -1.636 and -1.879 ns in
       tq-16, where the valid logic goes north to the gate that zeroes an empty FIFO's word).
       Moving the storage and its multiplexer south as well overflowed the channels of the cluster
       row (tq-18: 2,580 against 109 in the first global route) and was not kept. What remains is
       an RTL change at the read word, proved equal at the ports; not made. Read from the RTL: the
       array input gates the word with the valid flag again (``in_q <= in_valid ? in_data : 0``),
       so the FIFO's own zeroing gate only lengthens that path, and a kept copy of the read
       pointer beside the storage, advanced by the same pop, would leave one crossing for the pop
       and one for the word. That change is commit a527749, proved equal at the FIFO's and array
       input's ports by k-induction (``make rtl-equiv``): in tq-19 the read word is off the failing
       list, and the worst setup path moved to the register bank's load select (DR-45).
     - tq-14-pre, tq-15-pre, tq-16-pre and tq-19-pre (routing, antenna, slack, clocks and
       electrical), and the probes tq-17 and tq-18 (record *Bit-sliced track pins, the FIFO's read
       data and the control-word entry stage*).
   * - DR-45
     - The register bank decodes a request's region in the same cycle as it selects the RAM units'
       load word: ``load_from_bus`` comes from ``req_addr`` through the whole region decode and
       selects 32 multiplexers in each of the four RAM units across the cluster row, so it misses
       setup by 1.403 ns at ss in func (tq-19, 129 endpoints).
     - serious
     - In work. Commit 819763e decodes the load word as the request is taken (``req_load_word``),
       so the select is the bank's decode state, that register and the sequencer's stopped state;
       ``make rtl-equiv`` proves the bank equal at every port to commit dca9d63 and fails on two
       mutants. In tq-21 the load select is off the failing list.
     - tq-19-pre and tq-21-pre (slack).
   * - DR-46
     - The FIFO load path still misses setup by 1.282 ns at ss in func (tq-21, 63 endpoints): from
       the input FIFO's read pointer through its valid compare, the register bank's FIFO load and
       34 loads in ``u_ramunit3`` into ``load_valid_q``. Its launch comes from the south branch of
       the core clock 1.42 ns after the north branch's capture at the RAM unit.
     - serious
     - In work. Commit 666783f took the Gray decode out of the compare and commit 882ca15 the compare
       itself (the registered ``rd_nonempty_q``, proved equal by fifo_io, mutant ``valid_hold``).
       The skew came from the south branch's trunk net, which the global route took round through
       the next channel; commit 13942fd balances the clock groups with global-route wires (DR-49).
       In tq-22 and tq-23 the path misses by 1.227 and 1.391 ns from the core clear
       synchronizer, which lies among its loads in the RAM-unit band, so the path crosses the
       cluster row to the valid flag, back to the register bank and again to the RAM units.
     - tq-21-pre, tq-22-pre and tq-23-pre (slack).
   * - DR-47
     - In shift, ``fab_rst_n`` misses its 12.5 ns bound by 1.277 ns (tq-21, 43 endpoints), because
       the flow's hold repair put about 3.0 ns of buffers and delay cells behind the pin, for the
       flow constraints' zero minimum input delay, and the path then runs through the core clear
       synchronizer's bypass into the FIFO's read pointer.
     - moderate
     - Fixed. The flow constraints hold ``scan_mode`` at 0, so the stem has no delay cells. The
       exception for the fabric reset synchronizer's stages had lost its pins to scan replacement,
       which rebuilds every flop after the constraints are read, and was kept as a false path from
       ``fab_rst_n`` to everything, so the flow saw neither removal nor the bound. The exceptions
       on register pins are now read after scan replacement, the flow gives ``fab_rst_n`` the
       AHB-Lite budget from the mean clock arrival as func does (commit 6e92dd1), and the shift
       constraints bound the pin into reset pins only, because ``scan_en`` selects every flop's
       scan input in shift and the pin stays high while the chains shift. In tq-23 recovery and
       removal are met at ss, tt and ff and shift meets setup and hold.
     - tq-21-pre, tq-22-pre, tq-23-pre and tq-23-slack (slack).
   * - DR-48
     - The sequencer merges the stream-room decision into five gates of next-state logic in front
       of its program counter, loop counters and reservation counters, so paths from the register
       bank's word counts miss setup by 1.056 ns at ss in func (tq-21, 52 endpoints).
     - moderate
     - In work. Commit 1410c51 loads the counters through one enable with reset and start masked
       into the values, and compares the word counts with local differences; the ``seq`` proof
       shows the sequencer equal at every port to commit 882ca15 and fails on three mutants. In
       tq-22 nine reservation-counter endpoints still miss, by up to 0.978 ns.
     - tq-21-pre and tq-22-pre (slack).
   * - DR-49
     - The top's core clock tree is balanced with placement wires, and the south branch's trunk,
       one net across the cluster row, was routed round through the next channel (626 fF, 884
       ohm), so the south registers were clocked about 0.7 ns after the north and cluster registers
       at sign-off (tq-21).
     - moderate
     - Fixed in the flow. Commit 13942fd reads the three groups' mean arrival with global-route
       wires before the flow's global route and delays the early ones. In tq-22's first placement
       it put two cells on the north and cluster roots (5.615, 6.360 and 5.533 ns to 6.314, 6.360
       and 6.242 ns); in tq-22 the groups came within 0.1 ns without cells.
     - tq-21-pre (clock arrivals read from its database), tq-22 (global-route stage log).

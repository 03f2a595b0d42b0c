===========================
Physalis-LL Design Review
===========================

1 Scope
=======

The implementation plan was reviewed before design work against the
requirements alone. Each finding below was shown with a concrete failing case,
and the plan was changed for every one. A second review of the plan added
cases S1 to S6, a review of the receive credit flow after the first full
pass added B1 to B4, and a review of the release 1.3 counter ECO added E1 to
E7. Testbench tests are named by their ``+test=`` plusarg.
Some runs join two tests with a full reset between them (for example
``+test=rx_budget+rx_overload``), and a cover names the test. A cover
marked "planned" names a check that does not exist yet.

2 Findings
==========

The findings of the reviews, their fixes and their covers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - At 12 Gb/s with a down-spread far end, ``rx_clk`` runs about 1,200 ppm
       below ``core_clk``. A reader taking a character every cycle overtakes
       the writer and re-reads stale entries.
     - Serious
     - The reader releases a dword only when all four characters are written
       and holds the character valid low otherwise. Every receive unit honours
       that valid at every rate.
     - ``test=ppm``: 12 Gb/s, two lanes 2,500 ppm fast and two slow, sustained
       frames
   * - R2
     - Below 12 Gb/s characters leave the buffer every 2nd, 4th or 8th cycle,
       so a received primitive took 15, 21 and 33 cycles to the pins.
     - Serious
     - The same dword-at-once read keeps the path at 12 cycles at every rate.
     - ``test=rates``: latency of every received primitive at each rate,
       fails above 14
   * - R3
     - A transmit read issued at any phase waited for the next dword boundary:
       11 to 14 cycles at 12 Gb/s, up to 42 more at 1.5 Gb/s.
     - Serious
     - The partition asks with ``txq_start`` at a fixed cadence phase and the
       top answers in exactly 7 cycles.
     - ``test=rates``: every frame's read-to-pin time at each rate, fails
       above 12
   * - R4
     - With PE writes first, a back-to-back burst of the next frame blocked
       transmit reads for 124 cycles and the 8-entry staging FIFO ran dry
       mid-frame.
     - Serious
     - The line side wins each SRAM port: writes in the receive buffer, reads
       in the transmit buffer.
     - ``test=overlap``: the next maximum frame written while one is sent,
       no transmit underrun
   * - R5
     - With ``pe_rx_ready`` low for about 100 cycles another lane's staging
       FIFO filled and lost a word. A lost RRDY leaks credit for good.
     - Serious
     - Frame words go to the buffer, ordered items to a descriptor FIFO,
       flow-control primitives to their own stores. The top grants credit
       only for free places in those stores, so a lane's later words wait in
       its staging FIFO, and the engine keeps ``pe_rx_ready`` within a stated
       budget (B1 and B4). Words lost past the budget are counted and marked
       (B3).
     - ``test=rx_budget`` during primitive bursts on all lanes, and
       ``test=rx_overload`` past the budget to check the counts
   * - R6
     - A toggle handshake in the ring master: ``ring_rst_n`` alone ran a
       phantom command, ``core_rst_n`` alone repeated the last one.
     - Serious
     - Four-phase level handshake, holding registers without reset, ready low
       until the acknowledge is idle, each reset synchronized into the other
       side, an error response for a command cut off by core reset.
     - ``test=resets``: each reset alone during a command, and a command in
       the first cycle after it
   * - R7
     - ``rx_rst_n`` reset the Gray write pointer from 111 to 000 in one edge,
       and the reader saw a false fill and re-read a stale RRDY.
     - Serious
     - The pointers reset only with ``core_rst_n``. A lane reset stops writes,
       and the reader steps up to the synchronized write pointer, never in
       two consecutive cycles.
     - ``test=resets``: each lane reset alone in mid-traffic, and
       ``slow_rx_reset`` in the same run, which resets each lane with
       ``rx_clkN`` 2,500 ppm slower than ``core_clk`` where two ``core_clk``
       edges fall inside one ``rx_clkN`` cycle, both checked by the elastic
       buffer's assertions ``gray_step_read_pointer`` and
       ``gray_step_write_pointer`` that a synchronized pointer moves at most
       one Gray step
   * - R8
     - The partition could close its lane trees at 70 ps skew, which alone
       breaks the 60 ps receive spread and transmit window.
     - Serious
     - Capture flops and launch flops each form a skew group of 10 ps. The
       partition's 40 ps share is split 10 clock, 20 data, 10 clock-to-Q.
     - Per-lane report of receive spread and transmit skew at SS and FF
       (``make measure-lanes``, the lane table of the runs)
   * - R9
     - With 320 ps capture-clock insertion, hold at SS was -29 to -43 ps on
       every receive bit.
     - Serious
     - Capture flops clocked about 150 ps from the pin, which samples near the
       window's centre.
     - Sign-off port timing at SS and FF, and the per-lane report
   * - R10
     - A transmit clock gate below the partition's core tree gave at least
       650 ps insertion and 100 ps skew to the launch flops.
     - Serious
     - The gate sits at the partition's ``core_clk`` root and the launch
       flops are balanced with the other core flops.
     - Flat skew and insertion of every tree at SS and FF
       (``make measure-clocks``)
   * - R11
     - A staging depth chosen by cell count alone could be 4 where a wait
       overruns it, or 16 where none needs it.
     - Serious
     - The Specification, section 3.2, derives a floor of 4 from the credit
       round trip and the longest read wait. The depth is 16, the accepted
       value nearest the cell estimate after the first synthesis.
     - ``test=overlap`` and ``test=rx_budget`` at the chosen depth
   * - R12
     - Timed from an ideal clock at the pin, the 330 ps protocol-engine
       outputs had -200 to -260 ps slack after 550 ps of insertion.
     - Serious
     - None in the structure. The budgets count from the mean clock arrival at
       the port registers, which stay within 30 ps of each other.
     - Sign-off timing of the port budgets at SS and FF
   * - R13
     - West and east partition pins on M5, which is vertical and cannot cross
       a vertical edge.
     - Minor
     - Pins on M4 there.
     - ``scripts/check_floorplan.tcl`` (``make check``): pin sides and layers
   * - R14
     - Chains stitched by location stepped from a core flop to a late lane
       flop, about -60 ps hold in mode ``shift``.
     - Minor
     - Chains ordered by clock tree, ``scan_en`` left free in the flow SDC so
       shift hold is repaired.
     - Sign-off hold in mode ``shift`` and the scan shift simulation
   * - R15
     - The elastic buffer was sized for 2,400 ppm, without the 100 ppm of
       ``core_clk``.
     - Minor
     - Depth and threshold derived at 2,500 ppm.
     - ``test=ppm`` at 2,500 ppm fast
   * - R16
     - The 64-bit SRAM words had no room for the odd-dword flag, EOF status
       and ordered primitives.
     - Minor
     - A descriptor FIFO in flops beside each buffer, counted in the top's
       estimate.
     - ``test=rates`` (263-dword frames) and ``test=line_errors`` (each
       fault kind in a frame)
   * - R17
     - Through the SRAM, an EOF reached the pins at cycle 14 at best.
     - Minor
     - With the buffer empty and the stream ready, words and ordered
       primitives bypass the SRAM.
     - ``test=rates``, latency of every received primitive, EOF included
   * - S1
     - At 1.5 Gb/s an OPEN_ACCEPT in the ordered path and an RRDY in the
       bypass both wait a dword, and the RRDY goes out first. The peer ignores
       it and the connection stalls until the credit timeout. The same holds
       on receive with ``pe_rx_ready`` low.
     - Serious
     - Flow-control primitives pass frame data only, in both directions. On
       receive every non-data word of a lane keeps its wire order, through a
       flow-control FIFO tagged with the ordered items ahead of each entry.
     - ``test=ordering``: OPEN_ACCEPT then RRDY at 1.5 Gb/s on transmit, and
       on receive with ``pe_rx_ready`` low. ``test=rx_order``: flow-control
       and ordered primitives alternating on all lanes with ``pe_rx_ready``
       low for its longest time, wire order checked in every run
   * - S2
     - Credit of one maximum frame beyond what was passed on forces the second
       RRDY to wait for all of frame 1, which leaves about 50 ns for the link
       round trip, less than a 6 m cable.
     - Serious
     - Outstanding credit is limited by the 256-word buffer, each credit
       counted as a maximum frame of 132 words. The second RRDY may go after
       8 words of frame 1.
     - ``test=workload`` with the engine model keeping the credit rule. A peer
       with 60 ns of link delay is planned
   * - S3
     - After link loss mid-frame the tail of the old frame stayed queued and
       went out first on the new link, ahead of the engine's IDENTIFY frame.
     - Serious
     - A per-lane flush on link loss of buffer, descriptors, staging and
       queued primitives, ``pe_tx_ready[N]`` low meanwhile, the EVENT reported,
       and the next word must start a new frame or be a primitive.
     - ``test=ordering``: link lost in mid-frame on lane 2 with the next frame
       half written
   * - S4
     - The top's IR analysis counted the SRAMs but no current for the four
       hardened partitions, so both levels could pass while the real drop
       over the partitions broke 2%.
     - Serious
     - Each partition's own measured power from its sign-off workload is a
       load on its supply pins in the top analysis, and the bump pitch
       is derived from the total.
     - Top-level sign-off check ``ir``, with the partitions' power from their
       own runs
   * - S5
     - A reset synchronizer's asynchronous clear reached the D logic of running
       handshake flops. At one edge the request flop cleared while the error
       flop did not, so no error response was ever sent.
     - Serious
     - Two plain flops follow each reset synchronizer, so every synchronous
       reset flop sees the assertion on the same edge.
     - ``test=resets`` with a command in flight at each reset, and the
       sign-off clock-domain crossing check
   * - S6
     - The plan both required and forbade a response to a command cut off by
       ``core_rst_n``, and called the handshake both toggle and four-phase.
     - Serious
     - ``core_rst_n`` alone gives exactly one error response to an accepted,
       unanswered command, ``ring_rst_n`` alone gives none. The handshake is
       four-phase level only.
     - ``test=resets``: response count after each reset alone
   * - B1
     - With four flops in the credit loop, a top that grants credit while its
       primitive store shows a free place lands each word four cycles later.
       After one word leaves a full 4-entry store, four credits are granted
       and three words arrive to no room, lost uncounted. With one credit in
       the loop, a frame's last word and its EOF put the EOF at 15 cycles.
     - Serious
     - The top grants a credit only while the descriptor FIFO and the
       flow-control FIFO keep a place for every credit out, from a pool of 8
       that covers the round trip of 5 cycles (Specification, sections 3.2
       and 3.5).
     - ``test=rates``, latency of every received primitive, EOF included;
       ``test=rx_credit_reset``; ``test=rx_budget``, nothing lost with the
       stores filled and drained on all lanes
   * - B2
     - With ``pe_rx_ready`` low, RRDY, DONE and RRDY arrive on one lane, and a
       single RRDY count sends both RRDYs ahead of DONE. An ACK after an EOF
       cannot both pass frame data and never pass an earlier primitive.
     - Serious
     - The tagged flow-control FIFO of S1 keeps each run of RRDYs in an
       entry of its own behind the ordered items before it, so RRDY, DONE
       and RRDY leave in wire order. Flow-control primitives pass frame
       words only, so an ACK after an EOF leaves after that EOF. That order
       lies inside the plan's, which would also let the ACK pass the EOF
       (Specification, sections 3.5 and 6.1). With ``pe_rx_ready`` high and
       the buffer empty the EOF takes the bypass, so the ACK keeps the
       14-cycle budget.
     - ``test=rx_order``: RRDY, DONE, RRDY and ACK after EOF with
       ``pe_rx_ready`` low, wire order checked in every run
   * - B3
     - With the store full and 16 words of a DATA frame in staging, the 17th
       word is dropped after the CRC check, and the engine takes a 1,044-byte
       frame as good. A dropped EOF merges two frames, and a dropped ACK or
       RRDY goes unseen.
     - Serious
     - The staging FIFO keeps its last place for an EOF. A dropped SOF or
       frame word sets the aborted status of the frame's EOF, and a dropped
       SOF, EOF or primitive sets the loss flag of the lane's next word and
       counts in RXQ_DROPS. The top carries the flag to ``pe_rx_type[3]``,
       past the frame buffer too (Interface Specification, section 5.2).
     - ``test=rx_overload``, damaged frame status and loss flag checked past
       the budget
   * - B4
     - A longest low time does not bound the backlog. With 20 places, ready
       held low 76 cycles and high 4, repeated, loses 15 words although no
       low period exceeds 80 cycles. Four lanes of primitives at one per dword
       fill the stream with no room to drain.
     - Serious
     - The engine's obligation is a budget with recovery: ``pe_rx_ready`` low
       for at most 64 cycles in any window of 512, for traffic of at most one
       word per dword on a lane and 261 words in 512 cycles on the four lanes
       (Specification, section 3.4). The primitive-only case on all four
       lanes stays outside those limits.
     - ``test=rx_budget`` at the budget's edge with frames and primitives on
       all four lanes, nothing lost; ``test=rx_overload`` beyond it
   * - E1
     - The ECO routed the changed nets once and then repaired hold, so a hold
       buffer would be neither legalized nor routed and the GDS would hold
       open nets. A second detailed route does not fit the ECO's one-hour
       run time.
     - Serious
     - Hold and setup repair on the new paths run inside the incremental
       global route, before legalization and the first detailed route, as
       in the top's timing ECO stage. Hold is checked again on the routed
       top's extraction, and the hold mend's buffers are legalized and their
       nets routed in a second detailed route (Specification, section 16.2),
       which run 47 shows at 1,657 s against the run time target.
     - The ECO's sign-off on the release 1.3 run (routing, parasitics, LVS)
       and its [frozen] figures
   * - E2
     - A clock leaf holds at most 12 sinks within 25 um. A counter's eight new
       flops on its leaf make 20, the size that read 65 to 94 ps of slew at SS
       in run 28, about 50 to 73 ps at TT against 60 ps. The added delay also
       narrows the margin to the 100 ps skew limit (74.8 ps in run 39).
     - Serious
     - The new flops get clock leaf buffers of their own on the parent net of
       their counter's existing leaf, listed under except in the [frozen]
       table.
     - Sign-off clock slew, the new leaves at most 55 ps at TT, and the flat
       clock report (``make measure-clocks``) on the release 1.3 run
   * - E3
     - Each FLUSH_COUNT increment is a link loss and a new bring-up (COMINIT
       and COMSAS alone take 9.8 us), so 256 counts need about 2.5 ms of
       simulation, against about 40 s for the whole testbench.
     - Serious
     - RX_DROPPED, RESERVED_DROPPED and TX_DROPPED are driven past 255 on
       every lane. FLUSH_COUNT is checked at small exact counts, and its
       high byte shares their code, as the Specification, section 16.5,
       states.
     - The testbench patch's counter test, the mutants of the ECO's sign-off
       configuration, and the unit test of the top registers, which takes
       every counter to FFFFh
   * - E4
     - ``counter`` is ``logic [15:0][7:0]``, flattened by synthesis to one
       128-bit vector. Widened to 16 bits, its flop ``counter[8]`` moves from
       RESERVED_DROPPED_0 bit 0 to RX_DROPPED_0 bit 8, so every start flop
       changes function and the transfer of cones by register name fails.
     - Serious
     - The patch keeps ``counter`` for the low bytes and puts the high bytes
       in an array of their own, ``counter_high``.
     - The ECO configuration's equiv and rtl checks, and its [frozen] table
   * - E5
     - The changed logic was held only to release 1.2's sign-off setup of
       7.0 ps, which the transmit lane outputs' window sets. The new
       ``core_clk`` paths are not bound by that window.
     - Minor
     - Every path of the changed logic keeps at least 10 ps of setup at SS
       (Specification, section 16.4).
     - The changed registers listed by endpoint (``make eco-paths``, on
       sign-off's netlists and parasitics of the release 1.3 run)
   * - E6
     - RESERVED_DROPPED rises by 2 when a receive and a transmit reserved
       word meet. A read in that cycle leaves 2 in the RTL, but the table of
       requests that meet gave 1.
     - Minor
     - The counter is left at the increment, 1 or 2 (Interface
       Specification, sections 6.4 and 7.2).
     - The unit test of the top registers (``make eco-unit``), which reads
       every lane's RESERVED_DROPPED in the cycle of a double increment. The
       testbench cannot drive that case, since the partition passes no
       reserved word to the top.
   * - E7
     - All 128 new flops on one top chain make chains of 3,371 and 3,243
       flops.
     - Minor
     - 64 new flops on each top chain, 3,307 flops each (Specification,
       section 11).
     - The scan shift simulation on the release 1.3 run, against the chain
       table of the Specification, section 11

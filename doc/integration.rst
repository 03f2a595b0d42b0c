==============================
Physalis-LL Integration Notes
==============================

1 Block
=======

Physalis-LL is delivered as the hard macro ``physalis_top``, 285.984 x
170.640 um in ASAP7, with four instances of the hardened partition
``physalis_phy`` and eight ``fakeram_256x64`` frame buffers inside. It serves
four SAS-3 lanes at up to 12 Gb/s, connects to the protocol engine over two
64-bit streams on ``core_clk`` and is configured over a register ring on
``ring_clk``. It has one supply, ``VDD`` and ``VSS``. Signals use M1 to M7
inside the block, and M8 and M9 carry its power mesh. The ports, word
formats and registers are defined in the Physalis-LL Interface
Specification, and the derived figures in the Physalis-LL Specification.

2 Pins
======

Every signal pin is on M5, on the north or the south edge. The lane pins of
lane N sit on the south edge directly below partition N. The protocol-engine
streams, ``core_clk``, the ring and the test ports sit on the north edge,
centred on ``core_clk``. The lane windows of section 3 hold at the block
pins. The route between the block pins and the PHY adds its own skew, which
the PHY's margin must cover, so the eleven transmit nets of a lane, and its
eleven receive nets, should be routed as matched groups.

The pin map below was generated from run 20's hand-off LEF, before the
outline grew to 285.984 um; ``make handoff`` writes it again for the run
that it hands off.

.. include:: integration_pins.rst

The bits of ``ring_cmd_addr[15:0]`` alternate with the low bits of
``ring_cmd_wdata``, so their ranges overlap. The lane pins and the
partitions' scan pins run by a plain wire into a partition pin, and the
buffer that each of them meets stands inside the partition, behind its own
pin. Every other port meets a buffer of the top beside the pin.

3 Clocks
========

The clocks are listed below with the names that the hand-off SDC gives them.

============  =============  =======  ==============================================================
Clock         Source         Period   Requirement
============  =============  =======  ==============================================================
``core_clk``  chip PLL       833 ps   1.2 GHz, at most 100 ppm from nominal, no spread-spectrum,
                                      50% duty cycle (the PHY captures transmit data on the
                                      falling edge of the forwarded clock)
``rx_clkN``   SERDES lane N  831 ps   recovered clock with up to 2,300 ppm spread-spectrum and
                                      100 ppm tolerance, running from the PHY's reference while
                                      the receiver is unlocked
``tx_clkN``   this block     833 ps   generated clock on output port ``tx_clkN``
``ring_clk``  chip           5 ns     200 MHz, asynchronous to ``core_clk``
``scan_clk``  tester         10 ns    100 MHz, scan shift only
============  =============  =======  ==============================================================

Each ``tx_clkN`` is defined in mode ``func`` as
``create_generated_clock -name tx_clkN -source [get_ports core_clk]
-divide_by 1 [get_ports tx_clkN]``, and in mode ``shift`` with
``scan_clk`` as its source. It leaves the lane's transmit clock gate through a
copy of the data output path, so its edge at the pin is the reference for the
lane's outputs. The receive period is shortened by the worst spread-spectrum
and tolerance excursion, so that the recovered clock is never faster than its
constraint. ``rx_clkN``, ``ring_clk`` and ``core_clk`` are asynchronous to
each other, and every crossing between them is inside the block.

The lane windows at the block pins are the following:

* Receive data is valid from 300 ps before to 300 ps after the ``rx_clkN``
  rising edge, and the block captures it with at most 60 ps of spread across
  a lane's eleven capture flops.
* Each transmit output changes within 60 ps either side of the ``tx_clkN``
  rising edge. The PHY captures on the falling edge, which leaves it about
  356 ps of setup and of hold at 833 ps.

Each lane's measured spread and skew at SS and FF are given in Physalis-LL
Lane Windows, which ``make handoff`` writes among the run records.

A chip clock tree must balance its own ``core_clk`` sinks against the
block's insertion, which is measured from the block pin. The limits of the
Physalis-LL Specification, section 8.2, and the flat figures of run 25 at SS
(its routed database before the ECO stage) are listed below.

============  ===============  ==========  ====================================
Tree          Insertion limit  Skew limit  Measured at SS, run 25
============  ===============  ==========  ====================================
``core_clk``  600 ps           100 ps      357.4 to 486.1 ps, skew 75.2 ps
``rx_clkN``   350 ps           80 ps       121.7 ps, skew 7.0 ps
``tx_clkN``   350 ps           80 ps       98.0 ps, skew 1.7 ps
============  ===============  ==========  ====================================

``scan_mode`` is static in every mode and selects ``scan_clk`` on every clock
root when 1. Every clock must run while its reset is asserted, and
``rx_clkN`` must also run while ``core_rst_n`` is asserted.

4 Resets
========

Each domain has its own active-low reset port with asynchronous assertion and
synchronous release inside the block. Each must be held low for at least 8
cycles of its own clock with the clock running, which covers the two
assertion flops behind each synchronizer with margin.

At power-up the resets are asserted together, the clocks are started, and the
resets are released in the order ``core_rst_n``, ``ring_rst_n``, then each
``rx_rst_nN`` once the PHY's ``rx_clkN`` is stable. Any other release order
is also safe. After release, ``ring_cmd_ready`` rises when the ring master's
handshake is idle, and a lane starts out-of-band signalling when its CONTROL
link enable bit is written to 1.

The effect of each reset asserted alone is summarized below. The full
statement is in the Physalis-LL Specification, section 7.

==============  =====================================================================
Reset           Effect when asserted alone
==============  =====================================================================
``core_rst_n``  Both levels' core and transmit domains return to reset. Streams stop
                (``pe_rx_valid`` and ``pe_tx_ready`` low), ``ring_cmd_ready`` is low,
                and each elastic buffer's write pointer is reset through its own
                synchronizer. A ring command accepted and not answered gets one
                response with ``ring_rsp_error`` set.
``ring_rst_n``  The ``ring_clk`` side of the ring master returns to reset. A command
                in flight completes inside and its response is dropped.
``rx_rst_nN``   Lane N stops writing its elastic buffer, the core side flushes it,
                loses dword sync and reports it, and an open receive frame is closed
                as aborted. Transmit and the other lanes go on.
==============  =====================================================================

No port accepts a transfer while the logic behind it is in reset.
``rx_rst_nN`` may be asserted at any time, for example when the PHY's
receiver is reset. ``core_rst_n`` stops all four lanes and is not a way to
recover one lane, which is restarted through its CONTROL restart bit.

5 Protocol engine obligations
=============================

The protocol engine must meet the rules below on every lane.

============================  ===================================================================
Obligation                    Rule
============================  ===================================================================
Receive credit (RRDY)         ``132 x C - P <= 256``, with C the credits granted whose frames
                              have not yet passed ``pe_rx`` up to their EOF word and P the words
                              of those frames already passed on (Physalis-LL Specification,
                              section 3.3)
``pe_rx_ready`` budget        at most 64 low cycles in any window of 512 core cycles, with the
                              lane traffic limits stated there (Physalis-LL Interface
                              Specification, section 5.2)
Transmit readiness            a word moves when ``pe_tx_valid`` and ``pe_tx_ready[pe_tx_lane]``
                              are 1. Each lane has its own ready, so a full lane never blocks
                              the others (Physalis-LL Interface Specification, section 2.3)
Unacknowledged frames         at most 4 on a lane (Physalis-LL Interface Specification,
                              section 5.2)
============================  ===================================================================

Within the budget no received word is lost. Beyond it, a lane's words wait
in the partition's receive staging FIFO, and a word that finds that FIFO
full is dropped there: a lost frame word aborts the EOF of its frame, and a
lost delimiter or primitive sets the loss flag (``pe_rx_type[3]``) on the
lane's next word and counts in RXQ_DROPS (Physalis-LL Interface
Specification, section 5.3).

The protocol engine must also:

* Write no frame longer than 263 payload dwords, and frames and primitives in
  the order and form of the Physalis-LL Interface Specification, section 5.1.
  A primitive's first character must be K28.5, K28.3 or K28.6, and
  ``pe_tx_info`` must be 0.
* After an EVENT "link down" on a lane, treat every frame not yet fully sent
  on that lane as lost, and start its next word on that lane with SOF or a
  primitive. The lane's transmit buffer and queues are flushed when
  ``pe_tx_ready[N]`` rises again.
* Restart a lane through CONTROL when it receives HARD_RESET, which the block
  passes on and does not act on.

The block's fixed latencies hold without contention and may be used in the
engine's credit and ACK timers: a received primitive reaches ``pe_rx`` within
14 core cycles of its first character leaving the elastic buffer, and a
transmit frame-buffer read reaches the lane pins within 12 (Physalis-LL
Specification, section 3.6).

6 Register ring
===============

The ring takes one command at a time on ``ring_clk``. A command moves when
``ring_cmd_valid`` and ``ring_cmd_ready`` are both 1 at a clock edge, and
``ring_cmd_ready`` stays 0 from that edge until the response.
``ring_cmd_addr[15:12]`` selects the instance (0 the top, 1 to 4 lanes 0 to
3) and ``[11:0]`` the 32-bit register. Every command accepted while both
resets are released gets exactly one response, a one-cycle ``ring_rsp_valid``
pulse with no ready, which the user must take. A read returns its data on
``ring_rsp_rdata`` and a write echoes its data. An unmapped address or an
instance select of 5 to 15 sets ``ring_rsp_error``. Inside, the command is
carried on ``core_clk`` through the top node and ``u_phy0`` to ``u_phy3``.
The ring ports have 2.5 ns input and output budgets on ``ring_clk``. The
register map and the rules for requests that meet are in the Physalis-LL
Interface Specification, sections 6 and 7.

7 PHY obligations
=================

The SERDES lane must:

* Deliver character-aligned 10-bit words on ``rx_dataN``, bit a in bit 0. The
  block finds dword alignment from K28.5 but does no comma alignment within a
  character.
* Mark each new character with ``rx_validN``, one character in every 1, 2, 4
  or 8 cycles of ``rx_clkN`` for 12, 6, 3 and 1.5 Gb/s.
* Keep ``rx_clkN`` running from its reference while unlocked or squelched.
* Drive ``rx_squelchN`` high when no signal is present, so that the burst and
  idle lengths of a standard OOB signal reach the block within the windows of
  the Physalis-LL Specification, section 4.2.
* Capture ``tx_dataN``, ``tx_validN``, ``tx_idleN`` and ``tx_rateN`` on the
  falling edge of ``tx_clkN``.
* Send electrical idle while ``tx_idleN`` is 1, and change rate when
  ``tx_rateN`` changes. The block changes rate only at a 32-cycle boundary.
* Send at least two deletable primitives in every 256 dwords, which the
  elastic buffer needs to absorb the clock offset.

8 Power
=======

The supply pins are the M9 straps of the block's mesh, 2 um wide every 8 um
from the block's west edge, ``VSS`` centred at 3 + 8k um and ``VDD`` at 7 + 8k
um. The static drop of 2% per rail (14 mV at 0.7 V) is shared between the
levels, because their drops add: 1.5% (10.5 mV) for the top and 0.5% (3.5 mV)
for the partition. A chip analysis must add its own drop above the block's M9
to the block's figures below.

The block's figures assume a bump array on M9 with 16 um pads on a 40 um
square pitch, ``VDD`` and ``VSS`` offset from each other by 20 um in both
directions. The assumed pad centres are listed below, in um from the block's
lower left corner.

=======  ==================  ==================  ======================
Net      x                   y                   Pads
=======  ==================  ==================  ======================
``VDD``  23 + 40k, k 0 to 6  20 + 40k, k 0 to 3  28
``VSS``  43 + 40k, k 0 to 5  40 + 40k, k 0 to 3  24
=======  ==================  ==================  ======================

Sign-off feeds the mesh at these pads and counts each partition's own power
from its sustained workload as a load on its M5 supply pins, with 3 mW for
each SRAM. The static drops measured are listed below.

==============  ==============  ========================  =========
Level           Share           Measured                  Run
==============  ==============  ========================  =========
physalis_phy    0.5%            VSS 0.171% (1.19 mV)      22
physalis_top    1.5%            VSS 0.972%, VDD 0.670%    25
Both levels     2%              1.143%                    22 and 25
==============  ==============  ========================  =========

Both levels are within their shares. The top's worst points are an SRAM
(VSS) and ``u_phy1``'s supply pins (VDD). With the sustained workload,
sign-off reads 14.8 mW for a partition at its own sign-off and 119.8 mW for
the whole block. The block's figure rests on the SRAMs' assumed 3 mW, so it
is an estimate.

9 Keep-outs and halos
=====================

The abstract of run 20's hand-off views (275.616 um wide) obstructs M1 to M9
over the block from x = 2.257 um to 272.549 um at full height, so no chip
wire may cross the block on any layer. ``make handoff`` writes these
figures and the pin map above again from the views of the run that it
hands off; the run 25 outline is 285.984 um wide. The
signal pins are reached on M5 from outside the north and south edges, and the
supply on M9. The 2.257 um strip along the west edge and the 3.067 um strip
along the east edge carry no signal pins.

Inside the block, the placement keep-outs are listed below.

============================  =================================================================
Object                        Keep-out
============================  =================================================================
Partitions and SRAMs          4.5 um east and west and 2.0 um north and south of each macro,
                              where the rows are cut and no standard cell is placed
Partition and SRAM grids      0.5 um halo around each macro in the power grid
Core                          4.32 um from the block edge on every side
Channel between partitions    6.05 um wide, between neighbouring partitions
============================  =================================================================

10 Views
========

``make handoff`` writes the views of both levels from their signed-off
databases into ``build/handoff``, reads each back in a fresh session, and
lists every file in ``build/handoff/MANIFEST`` with its level, corner or
mode, run, commit and checksum. The files of each level (``physalis_phy`` and
``physalis_top``) are listed below.

============================  ====================================================================
File                          Content
============================  ====================================================================
``LEVEL.odb``                 routed database, as sign-off read it
``LEVEL.gds``                 layout. The top's holds the partitions' layout merged in
``LEVEL.lef``                 abstract with pins, obstructions and supply pins
``LEVEL_SS.lib``,             timing model at SS (0.63 V, 100 C), TT and FF, written one corner a
``_TT.lib``, ``_FF.lib``      session from the flow's extraction
``LEVEL.v``                   final netlist without physical cells. The top's holds the
                              partitions as instances of ``physalis_phy``
``LEVEL_SS.spef``,            sign-off's extraction for each corner
``_TT.spef``, ``_FF.spef``
``LEVEL.func.sdc``,           stand-alone constraints of each mode, with every exception's reason
``LEVEL.shift.sdc``           as a comment
============================  ====================================================================

The views leave out the items below, which an integrator must allow for:

* The SRAM ``fakeram_256x64`` has one typical timing model, used at every
  corner with a 10% derate, and its power is an assumed 3 mW. Timing through
  the SRAMs and every power and IR figure are therefore estimates.
* The SRAM is an abstract without layout, so the GDS holds an empty cell in
  its place.
* The abstracts carry no antenna data (no gate or diffusion area on any pin).
  A chip antenna check must take the pins' gate area from the block's GDS or
  netlist, or repair with a diode at each pin of the block.
* The Liberty models hold timing only. They carry no power data, and they
  list ``VDD`` and ``VSS`` as plain input pins.
* The partition's model hides the buffers behind its lane pins, which only
  the netlists of both levels show together.
* ASAP7 has one extraction rule set, so the three SPEF files of a level are
  the same.
* The SDC budgets that count from the mean clock arrival name one register
  clock pin of the final netlist as ``-reference_pin``, so they hold only
  with that netlist and propagated clocks.
* In mode ``shift`` the clock gates have their test enable held at 1. With the
  kit's Liberty, OpenSTA passes no clock edge through such a gate and leaves
  the flops behind it untimed. The sign-off timing of that mode takes the
  clock through the gate.

11 Status
=========

The partition signs off (run 22, SIGNOFF PASS). The top (run 25) is routed
without violation. Its sign-off, on its routed database before the ECO
stage, passes slack, IR drop, the port buffer rule, DRC and LVS, and fails
clock slew at TT on one gated branch inside the block (76.8 ps against 60
ps on 10 pins). The project's flat timing, clock and lane figures pass.
The block is not signed off until both levels pass with every lane inside
its budget. The README's table of targets and ``signoff/pending`` give each
open figure.

The points below are not settled by a document available to the project:

* Primitive encodings other than ALIGN(0) have not been checked against the
  SAS-3 standard (Physalis-LL Specification, section 2.6).
* The byte order of the CRC and scrambler against the SAS-3 standard
  (Physalis-LL Specification, section 2.4).
* The COMSAS idle window, the lower shall-not-detect bounds and SNLT come from
  the SAS standard's tables and have not been checked against their text.
* No link training at 12 Gb/s, no SATA and no power management states.

==============================
Physalis-LL Integration Notes
==============================

1 Block summary
===============

Physalis-LL is delivered as the top level ``physalis_top`` with four instances
of the hardened partition ``physalis_phy``. It serves four SAS-3 lanes at up
to 12 Gb/s, connects to the protocol engine over two 64-bit streams and is
configured over a register ring. The port list, formats and registers are in
the Physalis-LL Interface Specification and the derived figures in the
Physalis-LL Specification. This note collects what the chip and the attached
units must provide.

2 Clocks
========

The clocks and their sources are listed below.

============  =============  =============================================================
Clock         Source         Requirement
============  =============  =============================================================
``core_clk``  chip PLL       1.2 GHz, at most 100 ppm from nominal, no spread-spectrum,
                             50% duty cycle (the PHY captures transmit data on the
                             falling edge of the forwarded clock)
``rx_clkN``   SERDES lane N  recovered clock, 1.2 GHz, spread-spectrum up to 2,300 ppm
                             and 100 ppm tolerance, running from the PHY's reference while
                             the receiver is unlocked
``tx_clkN``   this block     forwarded copy of ``core_clk`` with the transmit data
``ring_clk``  chip           200 MHz, asynchronous to ``core_clk``
``scan_clk``  tester         100 MHz, scan shift only
============  =============  =============================================================

Every clock must run while its reset is asserted, because the reset
synchronizers release on clock edges. ``rx_clkN`` must also run while
``core_rst_n`` is asserted, since the core reset clears the elastic buffer's
write pointer in the ``rx_clkN`` domain. ``scan_mode`` is static in every mode
and selects ``scan_clk`` on every clock root when 1.

3 Resets
========

Each domain has its own active-low reset port with asynchronous assertion.
Each must be held low for at least 8 cycles of its own clock, with the clock
running, which covers the two assertion flops behind each synchronizer with
margin. The effect of each reset alone is given in the Specification, section
7.

At power-up the resets are asserted together, the clocks are started, and the
resets are released in any order. The recommended order is ``core_rst_n``,
then ``ring_rst_n``, then ``rx_rst_nN`` once the PHY's ``rx_clkN`` is stable.
After release, ``ring_cmd_ready`` rises when the ring master's handshake is
idle. A lane starts out-of-band signalling when its CONTROL link enable bit is
written to 1.

``rx_rst_nN`` may be asserted at any time to reset lane N's receive side, for
example when the PHY's receiver is reset. ``core_rst_n`` stops all four lanes
and is not a way to recover one lane. One lane is restarted through its
CONTROL restart bit.

4 Protocol engine obligations
=============================

The protocol engine must:

* Keep the receive credit of each lane within the rule of the Specification,
  section 3.3.
* Keep ``pe_rx_ready`` within the budget of the Interface Specification,
  section 5.2 (64 low cycles in any window of 512).
* Keep at most 4 frames unacknowledged on a lane (Interface Specification,
  section 5.2).
* Write no frame longer than the Interface Specification, section 4, allows.
* Write frames and primitives in the order and form of the Interface
  Specification, section 5.1. A primitive's first character must be K28.5,
  K28.3 or K28.6, and ``pe_tx_info`` must be 0.
* After an EVENT "link down" on a lane, treat every frame not yet fully sent
  on that lane as lost, and start its next word on that lane with SOF or a
  primitive. The block has flushed the lane's transmit buffer and queues when
  ``pe_tx_ready[N]`` rises again.
* Restart a lane through CONTROL when it receives HARD_RESET, which the block
  passes on and does not act on.
* Take every ``ring_rsp_valid`` pulse, which has no ready.

The block's fixed latencies (Specification, section 3.6) hold without
contention and may be used in the engine's credit and ACK timers.

5 PHY obligations
=================

The SERDES lane must:

* Deliver character-aligned 10-bit words on ``rx_dataN``, bit a in bit 0. The
  block finds dword alignment from K28.5 but does no comma alignment within a
  character.
* Mark each new character with ``rx_validN``, one character in every 1, 2, 4
  or 8 cycles of ``rx_clkN`` for 12, 6, 3 and 1.5 Gb/s.
* Keep ``rx_clkN`` running from its reference while unlocked or squelched.
* Present data valid from 300 ps before to 300 ps after the ``rx_clkN`` rising
  edge at the block pins.
* Drive ``rx_squelchN`` high when no signal is present, so that the burst and
  idle lengths of a standard OOB signal reach the block within the windows of
  the Specification, section 4.2 (for example 101.3 to 112 ns for a COMWAKE
  idle).
* Capture ``tx_dataN``, ``tx_validN``, ``tx_idleN`` and ``tx_rateN`` on the
  falling edge of ``tx_clkN``. The outputs lie within 60 ps of the rising edge
  at the block pins, which leaves about 350 ps each side of the falling edge.
* Send electrical idle while ``tx_idleN`` is 1, and change rate when
  ``tx_rateN`` changes. The block changes rate only at a 32-cycle boundary.
* Need no transmitter training from this block at 12 Gb/s (Specification,
  section 5.3).

6 Pins
======

The lane pins of lane N sit on the south edge directly below partition N, in
the order of the partition's pins. The protocol-engine streams, ``core_clk``,
the ring and the test ports sit on the north edge, centred on ``core_clk``.
Pin layers and positions are given by the LEF. The lane windows of section 5
hold at the block pins. The route between the block pins and the PHY adds its
own skew, which the PHY's margin must cover, so the eleven transmit nets of a
lane, and its eleven receive nets, should be routed as matched groups.

The lane pins and the partitions' scan pins run by a plain wire into a
partition pin, and the buffer that each of them meets stands inside the
partition, behind its own pin. The top's other ports meet a buffer of the
top's beside the pin. ``make measure-ports`` shows both levels' netlists
together; the top's sign-off, which sees the partition only through its
timing view, counts the first kind as ports without a buffer.

7 Views
=======

The views handed over for each level (``physalis_phy`` and ``physalis_top``)
are listed below.

===========  ===============================================================
View         Content
===========  ===============================================================
GDS          layout of each level, the top with the partitions placed
LEF          abstract with pins, obstructions and supply pins
Liberty      timing model at SS 0.63 V 100 C and at FF
Netlist      final Verilog netlist
SPEF         extracted parasitics for each corner
SDC          constraints for modes ``func`` and ``shift``
Lane report  receive spread and forwarded-clock skew of each lane, SS and FF
===========  ===============================================================

Each partition's measured power from its own sign-off workload is the load
that the top's IR analysis applies at the partition's supply pins
(Specification, section 10). A chip-level IR analysis must do the same.

8 Open points
=============

The points below are not yet settled, and a chip team should track them:

* Primitive encodings other than ALIGN(0) have not been checked against the
  SAS-3 standard (Specification, section 2.6). They are constants in the
  design.
* The byte order of the CRC and scrambler against the SAS-3 standard
  (Specification, section 2.4).
* The COMSAS idle window, the lower shall-not-detect bounds and SNLT come from
  the SAS standard's tables and have not been checked against their text.
* The design relies on the attached phy sending at least two deletable
  primitives in every 256 dwords.
* No link training at 12 Gb/s, no SATA and no power management states.
* The outlines, power figures and bump pitch rest on estimates until the first
  complete layout.

No level has been signed off yet. The README's table of targets and
``signoff/pending`` list each figure that is still open, and the block is not
signed off until both levels pass with every lane inside its budget.
=====================================
Physalis-LL Interface Specification
=====================================

1 Overview
==========

Physalis-LL faces four SERDES lanes on its south edge and the protocol engine,
the register ring, the core clock and the test ports on its north edge.
Inside, each partition ``physalis_phy`` talks to the top over a staging
interface of 72-bit words with credit flow control and passes the register
ring on to its neighbour. This document gives every port, word format,
protocol and register that can be seen at those boundaries, and the outcome
wherever two requests can meet on one address or resource. Sizes, timing
budgets and reset effects are derived in the Physalis-LL Specification.

A transfer on a valid and ready pair takes place at a rising edge of its clock
when both are 1. All ports are active high except the resets.

2 Top ports
===========

N is the lane number 0 to 3. The lane ports sit on the south edge below
partition N, and all other ports on the north edge.

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

==============  ===  =====  ========================================================
Port            Dir  Width  Description
==============  ===  =====  ========================================================
``core_clk``    in   1      1.2 GHz core clock from the chip PLL
``core_rst_n``  in   1      core reset, asynchronous assertion
``ring_clk``    in   1      200 MHz register ring clock, asynchronous
``ring_rst_n``  in   1      ring reset, asynchronous assertion
``scan_clk``    in   1      100 MHz scan shift clock
``scan_mode``   in   1      1 selects ``scan_clk`` on every clock root
``scan_en``     in   1      scan shift enable
``scan_in``     in   10     chain inputs: 0 and 1 top, 2 + 2N and 3 + 2N partition N
``scan_out``    out  10     chain outputs, same numbering
==============  ===  =====  ========================================================

2.2 Lane ports
--------------

The ports of lane N are listed below. Receive data is sampled on the rising
edge of ``rx_clkN``. Transmit outputs change on the rising edge of ``tx_clkN``
and are captured by the PHY on its falling edge. Each output holds its value
until the next character, so it is stable between strobes at every rate.

===============  ===  =====  ==================================================
Port             Dir  Width  Description
===============  ===  =====  ==================================================
``rx_clkN``      in   1      recovered clock, 1.2 GHz with spread-spectrum
``rx_dataN``     in   10     character, bit 0 = a sent first, character aligned
``rx_validN``    in   1      ``rx_dataN`` holds a new character
``rx_squelchN``  in   1      asynchronous, 1 when no signal is seen on the line
``rx_rst_nN``    in   1      lane receive reset, asynchronous assertion
``tx_clkN``      out  1      forwarded transmit clock, from ``core_clk``
``tx_dataN``     out  10     character, bit 0 = a sent first
``tx_validN``    out  1      ``tx_dataN`` holds a new character
``tx_idleN``     out  1      1 for electrical idle (OOB idle, negation, RCDT)
``tx_rateN``     out  2      line rate: 0 = 1.5, 1 = 3, 2 = 6, 3 = 12 Gb/s
===============  ===  =====  ==================================================

At 12 Gb/s ``rx_validN`` and ``tx_validN`` are 1 in every cycle, and at 6, 3
and 1.5 Gb/s in every 2nd, 4th and 8th cycle. ``tx_rateN`` and ``tx_idleN``
change only together with a valid character.

2.3 Protocol-engine streams
---------------------------

The two streams are listed below. Both are timed on ``core_clk``.

===============  ===  =====  ========================================================
Port             Dir  Width  Description
===============  ===  =====  ========================================================
``pe_rx_data``   out  64     word data, section 4
``pe_rx_type``   out  4      word type
``pe_rx_info``   out  4      word status or event code
``pe_rx_lane``   out  2      lane of the word
``pe_rx_valid``  out  1      a word is offered
``pe_rx_ready``  in   1      the engine takes the word, low within the budget of section 5.2
``pe_tx_data``   in   64     word data
``pe_tx_type``   in   4      word type
``pe_tx_info``   in   4      must be 0
``pe_tx_lane``   in   2      lane of the word
``pe_tx_valid``  in   1      a word is offered
``pe_tx_ready``  out  4      bit N: lane N can take a word
===============  ===  =====  ========================================================

A receive word moves when ``pe_rx_valid`` and ``pe_rx_ready`` are 1. A
transmit word moves when ``pe_tx_valid`` and ``pe_tx_ready[pe_tx_lane]`` are
1. A lane whose transmit buffer is full never blocks the others.

2.4 Register ring
-----------------

The ring ports are listed below. All are timed on ``ring_clk``.

==================  ===  =====  =============================================================
Port                Dir  Width  Description
==================  ===  =====  =============================================================
``ring_cmd_valid``  in   1      a command is offered
``ring_cmd_ready``  out  1      the ring takes the command
``ring_cmd_write``  in   1      1 write, 0 read
``ring_cmd_addr``   in   16     [15:12] instance (0 top, 1 to 4 lane 0 to 3), [11:0] register
``ring_cmd_wdata``  in   32     write data
``ring_rsp_valid``  out  1      one-cycle pulse with the response, no ready
``ring_rsp_rdata``  out  32     read data, or the write data for a write
``ring_rsp_error``  out  1      the command failed, section 6.4
==================  ===  =====  =============================================================

3 Partition ports
=================

The partition ``physalis_phy`` uses the same lane names without the lane
suffix on its south edge. Its other ports are listed below. North and south
pins are on M5, west and east pins on M4. Every port except clocks, resets,
squelch and scan is registered inside the partition (input flop right behind
the pin, output flop right before it), and the top registers its side too, so
no combinational path crosses a level.

=================  ===  =====  ====  =======================================
Port               Dir  Width  Edge  Description
=================  ===  =====  ====  =======================================
``core_clk``       in   1      N     core clock
``core_rst_n``     in   1      N     core reset
``rxq_data``       out  72     N     receive staging word, section 4
``rxq_valid``      out  1      N     one cycle per word
``rxq_credit``     in   1      N     one pulse per word taken by the top
``txq_data``       in   72     N     transmit staging word
``txq_valid``      in   1      N     one cycle per word
``txq_credit``     out  1      N     one pulse per staging entry freed
``txq_start``      out  1      N     request for the next frame or primitive
``ring_in_valid``  in   1      W     ring word from the west neighbour
``ring_in_cmd``    in   1      W     1 command, 0 response
``ring_in_write``  in   1      W     1 write
``ring_in_error``  in   1      W     error, in a response
``ring_in_sel``    in   4      W     instance select, section 6.2
``ring_in_addr``   in   12     W     register address
``ring_in_data``   in   32     W     write data or read data
``ring_out_*``     out  as in  E     the same fields to the east neighbour
``scan_clk``       in   1      N     scan shift clock
``scan_mode``      in   1      N     test clock mux select
``scan_en``        in   1      N     scan shift enable
``scan_in``        in   2      N     chain inputs
``scan_out``       out  2      N     chain outputs
=================  ===  =====  ====  =======================================

The lane ports ``rx_clk``, ``rx_data``, ``rx_valid``, ``rx_squelch``,
``rx_rst_n``, ``tx_clk``, ``tx_data``, ``tx_valid``, ``tx_idle`` and
``tx_rate`` are on the south edge, with the meanings of section 2.2. In the
RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread, because the chains
are stitched in the layout.

4 Word format
=============

Staging words and stream words share one 72-bit format: bits [71:68] type,
[67:64] info, [63:32] dword 1 and [31:0] dword 0. On the wire dword 0 goes
first. The streams carry the same fields as ``pe_*_type``, ``pe_*_info`` and
``pe_*_data``. On receive, bit 71 (``pe_rx_type[3]``) is the loss flag of
section 5.3, and the type is read from bits [70:68].

The word types are listed below.

====  =========  ==============================================  =======================  ========
Type  Name       Data                                            Info on receive          Info on
                                                                                          transmit
====  =========  ==============================================  =======================  ========
0     none       never sent                                      -                        -
1     FRAME      two frame dwords                                0                        0
2     FRAME_ONE  one frame dword in [31:0], the last word of an  0                        0
                 odd-length frame
3     SOF        [31:0] the SOF or SOAF dword                    0                        0
4     EOF        [31:0] the EOF or EOAF dword                    status, table below      0
5     PRIM_FLOW  [31:0] RRDY, ACK, NAK or CREDIT_BLOCKED         0                        0
6     PRIM       [31:0] any other primitive, kept in wire order  0                        0
7     EVENT      [1:0] line rate in a link-up EVENT, else 0      event code, table below  not used
8-15  reserved   on transmit, the top counts and drops them      -                        -
====  =========  ==============================================  =======================  ========

A primitive dword carries its first character, decoded, in [7:0] (BCh for
K28.5, 7Ch for K28.3, DCh for K28.6) and its three data characters in [15:8],
[23:16] and [31:24] in wire order. A data character Dx.y is the byte y * 32 +
x. The primitive encodings are in the Physalis-LL Specification, section 2.6.
The unused upper dword of a one-dword word reads 0 on receive and is ignored
on transmit.

Frame dwords are the unscrambled payload. The first payload byte on the wire
is in [7:0] of dword 0 of the first FRAME word, so a SAS field written with
byte 0 in bits 31:24 appears byte-reversed in each stream dword. The CRC is
excluded: the partition adds it on transmit and checks and strips it on
receive. A frame has 1 to 263 payload dwords (1,052 bytes). Each frame is SOF,
then FRAME words, then a FRAME_ONE word if its length is odd, then EOF.

The EOF status bits on receive are listed below. A frame is good when the
status is 0.

===  =============================================================================
Bit  Meaning
===  =============================================================================
0    CRC error
1    code violation or disparity error in a dword of the frame
2    frame aborted by dword sync loss, a lane reset, or a SOF or another primitive
     that may not appear inside a frame, the EOF word's data being 0. Also set,
     with the EOF dword kept as data, when the frame lost its SOF or a frame
     word in the partition's receive staging FIFO (section 5.3)
3    length error: more than 263 payload dwords, those beyond 263 discarded
===  =============================================================================

The event codes, in the info field of an EVENT word, are listed below.

====  ===================  ==============================================================
Code  Event                Sent when
====  ===================  ==============================================================
1     link up              the sequencer reaches SP15
2     link down            the sequencer leaves SP15, the lane's transmit side is flushed
3     dword sync lost      with the link up
4     dword sync regained  with the link up
====  ===================  ==============================================================

Each event leaves the partition through the sequencer's event queue of
section 5.3.

5 Stream protocol
=================

5.1 Transmit stream
-------------------

The protocol engine writes each lane's words in wire order. A frame must be
written as SOF, FRAME words, an optional FRAME_ONE and EOF, with no word of
another type between them except PRIM_FLOW, and with at most 263 payload
dwords. The block does not check the length, and a frame that does not fit the
buffer (more than 256 words with SOF and EOF) would never be sent. Primitives
are written as one word each, and their first character must be K28.5, K28.3
or K28.6. A frame is sent only when its EOF has been written. The ordering
rules are those of the Specification, section 6.1.

The top drops the words below and counts them in the lane's registers (section
7.2):

* a FRAME, FRAME_ONE or EOF word with no open frame, and a PRIM word inside an
  open frame (TX_DROPPED),
* a SOF inside an open frame, which abandons the unfinished frame and starts
  the new one (TX_DROPPED),
* a word of type 0, EVENT or 8 to 15 (RESERVED_DROPPED).

``pe_tx_ready[N]`` is 0 in the cycle after each word that lane N takes, so a
lane takes at most one word every other cycle. It is also 0 while the lane's
buffer, descriptor FIFO or flow-control FIFO has fewer than three places free
beyond a word at the lane's intake. Those three places are kept for words
already taken that are still in the input, spine and intake registers, so no
word is lost or reordered. ``pe_tx_ready[N]`` is also 0 for the whole
transmit flush after a link loss (Specification, section 6.2).

5.2 Receive stream
------------------

The top offers each lane's words in the lane's order, within the ordering
rules of the Physalis-LL Specification, section 6.1. The order between words
of different lanes is free. The four lanes are merged by round robin, and any
word other than FRAME and FRAME_ONE is served before frame words. Once
offered, a word stays on the pins unchanged until it is taken.
``pe_rx_type[3]`` is the loss flag of section 5.3 and ``pe_rx_type[2:0]`` the
word type, so a receive word never carries a type of 8 to 15.

The protocol engine has three obligations on the receive stream:

* the receive credit rule of the Specification, section 3.3, on each lane,
* at most 4 frames transmitted and not yet acknowledged on each lane, so that
  at most 4 ACK or NAK words of a lane ever wait in the top,
* the ``pe_rx_ready`` budget below.

The ``pe_rx_ready`` budget is 64 low cycles in any window of 512 consecutive
``core_clk`` cycles. A low cycle is a cycle in which ``pe_rx_ready`` is 0,
whether or not ``pe_rx_valid`` is 1. The low cycles may fall anywhere in the
window, together or apart. The budget holds for every received traffic within
the limits below, which four lanes of maximum frames at 12 Gb/s with their
RRDY and ACK primitives meet (about 0.51 words per cycle):

* on each lane at most one word per dword, the rate of the line, with
  connection primitives and events at any rate up to that,
* on the four lanes together at most 261 words in any 512 consecutive cycles.

Words are counted as the partition sends them, one for each SOF, EOF, FRAME,
FRAME_ONE, PRIM_FLOW, PRIM and EVENT word. Within the budget and the limits,
no word is lost: every word reaches ``pe_rx`` in the order of the
Specification, section 6.1, RXQ_DROPS and RX_DROPPED stay 0, EVENTS bit 7
stays 0, and no word carries the loss flag.

Beyond the budget the top drops nothing. It withholds a lane's credit while
its stores have no place for another word (section 5.3), and the lane's later
words wait in order in the partition's receive staging FIFO. A word that then
finds that FIFO without a place is dropped in the partition, counted, and
reported as the table of section 5.3 gives: a lost FRAME, FRAME_ONE or SOF
word sets status bit 2 of the EOF that closes its frame, and a lost SOF, EOF,
PRIM or PRIM_FLOW word sets the loss flag of the lane's first word kept after
it on the wire. A lane whose credit is withheld does not hold up the other
lanes. Outside its obligations the engine can make the top drop a word, which
is counted in the lane's RX_DROPPED register (section 7.2) and sets no loss
flag:

==============================  ================================================
Obligation broken               Outcome in the top
==============================  ================================================
Receive credit rule             A FRAME or FRAME_ONE word that finds the receive
                                buffer full is dropped, and the EOF that closes
                                its frame leaves with status bit 2 set.
More than 4 unacknowledged      An ACK or NAK word that finds 4 ACK or NAK words
frames                          of its lane waiting is dropped. Flow-control
                                dwords other than the normal RRDY and
                                CREDIT_BLOCKED count as ACK or NAK here.
==============================  ================================================

Every word that arrives with the loss flag leaves ``pe_rx`` with
``pe_rx_type[3]`` set, and no other word does. This holds for FRAME words that
wait in the receive buffer too. A word that the top drops, as in the table
above, takes its loss flag with it.

5.3 Staging protocol
--------------------

The staging interface runs on ``core_clk``. On receive the partition sends a
word (``rxq_valid`` for one cycle) only while its credit count is above 0. The
count starts at 8 (``RXQ_CREDITS``, Specification, section 3.2) after core
reset, falls by one for each word sent and rises by one for each
``rxq_credit`` pulse. The top takes every word in the cycle it arrives. It
counts the credits that it has granted and whose words have not yet reached
its input flop, 8 after core reset, and pulses ``rxq_credit`` only while its
stores for the lane keep a place for every one of those words and the new one
(Specification, section 3.5). Section 8 gives the order of a receive word
and an event that are ready in the same cycle.

Words wait in the partition's receive staging FIFO of ``STAGING_DEPTH`` (16)
places only while the credit count is 0, which happens while the protocol
engine holds ``pe_rx_ready`` low and the lane's primitives fill the top's
stores. A word enters the FIFO when a place
is free after the head word leaves in the same cycle, and the last free place
is kept for an EOF word. A word that finds no place is dropped, as listed
below. Every dropped word raises EVENTS bit 7 and counts in RXQ_DROPS (section
7.1).

==========================  ===================================================
Word finding no place       Outcome
==========================  ===================================================
FRAME or FRAME_ONE          Dropped. The EOF that closes the frame leaves with
                            status bit 2 (aborted) set and its EOF dword kept.
SOF                         Dropped, as a primitive below. The frame's own
                            words follow without it, and its EOF leaves with
                            status bit 2 set.
EOF, PRIM_FLOW or PRIM      Dropped. The lane's first word kept after it on
                            the wire leaves with the loss flag (bit 71) set.
EVENT                       Not dropped. An event waits in the sequencer's
                            event queue until two places are free, counting
                            the word ahead of it. A word that arrives while an
                            event offered in an earlier cycle waits finds no
                            place.
==========================  ===================================================

The loss flag therefore marks the first word kept after one or more lost SOF,
EOF or primitive words. A frame still open when a word with the loss flag
arrives has lost its EOF. The status of a flagged EOF word applies to its own
frame as usual. Within the ``pe_rx_ready`` budget of section 5.2 the FIFO
may hold words but never drops one, so the loss flag is never set and staging
never sets an EOF status bit.

The sequencer queues each change of the link or of dword sync as an EVENT, in
order, and holds up to eight waiting events per lane. A sync change takes a
queue place only while three are free, so a link down and the following link
up always find places. While the queue has no place, a change waits as state,
and a change and its reversal that both occur while the queue is full are not
reported. This is the only case in which an event is not sent, and it needs
``pe_rx_ready`` held low far beyond its budget. Received words pass to the top
only after the link-up EVENT has left the queue.

On transmit the top sends words only as the answer to a ``txq_start`` pulse,
or inside a frame, after the SOF answer up to and including its EOF, under
credit. The top's credit count starts at ``STAGING_DEPTH`` after core reset,
and the partition returns one ``txq_credit`` pulse for each staging entry
freed, consumed or dropped. The answer to ``txq_start`` has a fixed latency:
if the partition's ``txq_start`` output flop holds 1 in cycle k, its
``txq_data`` input flop holds the answer in cycle k + 7
(``TXQ_ANSWER_CYCLES``), or ``txq_valid`` is 0 in that cycle. The answer is
the SOF word of a complete frame, whose remaining words then follow under
credit with PRIM_FLOW words possibly between them, or exactly one primitive
word. The partition pulses ``txq_start`` at a fixed phase of its dword and valid
cadence, so that an answer is encoded right after the dword in front of it
ends. It pulses in every dword outside a frame while its staging FIFO has room
for the answers of all requests in flight, this one included, and skips a
dword whose answer would meet an ALIGN slot. It stops when an SOF answer
reaches its input flop and starts again after that frame's EOF. A request
that reaches the top while a frame is being sent gets no answer, and the
partition counts it as answered.

The top's answer pipeline is listed below, counted from the cycle k in which
the partition's ``txq_start`` output flop holds 1.

=====  ========================================================================
Cycle  Flop holding the request or the answer
=====  ========================================================================
k + 1  top input flop
k + 2  decision flop, the SRAM read at the edge that ends the cycle (cycle 0 of
       the 12-cycle transmit budget)
k + 3  SRAM output
k + 4  capture flop
k + 5  spine flop
k + 6  top output flop
k + 7  partition input flop
=====  ========================================================================

A primitive answer takes a flop path of the same length.

When the sequencer leaves SP15 the partition queues the EVENT "link down",
drops every ``txq`` word until the link is up again, and returns the credit of
each word dropped and of each entry flushed. The top flushes the lane from the
arrival of that EVENT, as the Specification, section 6.2, states.

6 Register ring
===============

6.1 Outside protocol
--------------------

The ring takes one command at a time. A command moves when ``ring_cmd_valid``
and ``ring_cmd_ready`` are 1 at a ``ring_clk`` edge. ``ring_cmd_ready`` stays
0 from that edge until ``ring_rsp_valid``, and after either reset until the
ring master's handshake has returned to idle. Every command accepted while
both resets are released gets exactly one response, a one-cycle
``ring_rsp_valid`` pulse that the user must take. A write's response carries
the write data, except for sel 5 to 15 (section 6.4). Register addresses count
32-bit registers, not bytes.

6.2 Ring word
-------------

Inside, the ring runs on ``core_clk`` from the master through the top node,
``u_phy0`` (entering west), ``u_phy1``, ``u_phy2`` and ``u_phy3`` (leaving
east) back to the master. The ring word carries valid, cmd (1 command, 0
response), write, error, sel[3:0], addr[11:0] and data[31:0]. The master sets
sel to ``ring_cmd_addr[15:12]`` and addr to ``ring_cmd_addr[11:0]``. The top
node serves sel 0 and passes every other word unchanged. A partition node
serves a command with sel 1 by turning it into a response (cmd 0, data the
read data or the write data, error 1 for an unmapped address), passes any
other command with sel reduced by 1, and passes any response unchanged. Each
partition node holds a word for three cycles (input, middle and output flops).
A command that returns to the master still as a command, which happens for sel
5 to 15, gets ``ring_rsp_error``.

6.3 Register access rules
-------------------------

The access types used in the register tables are listed below.

======  =========================================================================
Access  Behaviour
======  =========================================================================
rw      read and write
ro      read only, a write is ignored without error
rc      read only, cleared by the read, saturating at the all-ones value, a write
        is ignored without error
w1c     read, and writing 1 to a bit clears it
======  =========================================================================

Bits not listed read 0 and ignore writes. Any address not listed in an
instance's table answers with ``ring_rsp_error``, reads 0 and ignores writes.

6.4 Requests that meet
----------------------

The outcome of each pair of requests that can meet on one register or resource
is listed below.

=====================================  =====================================================================
Case                                   Outcome
=====================================  =====================================================================
Read of an rc counter in the cycle of  The read returns the count before the increment, and the counter
an increment                           is left at the increment. That is 1, or 2 for a double increment
                                       of a top RESERVED_DROPPED_N counter (section 7.2).
Write of 1 to a w1c bit in the cycle   The flag stays set.
in which hardware sets it
Write to a timer while it runs         The running timer keeps its count. The new value is loaded at the
                                       timer's next start.
Write to CONTROL highest rate during   Used where the sequencer next reads it: at the end of a window's
speed negotiation                      RCDT, in every cycle from SNLT expiry to SNTT expiry in SNW-3's SP12
                                       to choose between ALIGN(1) and ALIGN(0), and when SNW-3 ends to
                                       choose the final rate.
Write of 0 to CONTROL link enable      The sequencer goes to state 31 (disabled) in the next cycle, the
                                       lane sends electrical idle once an OOB signal already started has
                                       ended, and the link, if up, goes down with the link-down EVENT
                                       and flush.
Write to STATUS or a counter           Ignored, no error.
Access to an unmapped address          ``ring_rsp_error``. A read returns 0, and a write returns its write
                                       data and is ignored.
sel 5 to 15                            ``ring_rsp_error`` and data 0, read or write.
Access to a lane in receive reset      Served normally. STATUS shows the receive domain in reset.
(``rx_rst_nN``)
Command accepted, then ``core_rst_n``  Exactly one response, with ``ring_rsp_error``, or the normal response
asserted alone                         if the command had completed by the edge that saw the reset. A write
                                       may or may not have taken effect, and every register is reset anyway.
Command accepted at a ``ring_clk``     The command completes inside (a write takes effect). A response due
edge, then ``ring_rst_n`` asserted     at the first two ``ring_clk`` edges after ``ring_rst_n`` falls may
alone at any time after that edge      still be given; after them none is. ``ring_cmd_ready`` rises once
while it is unanswered                 the handshake is idle.
``ring_rst_n`` asserted alone while a  ``ring_cmd_ready`` falls within three ``ring_clk`` edges of ``ring_rst_n``
command is offered                     falling. A command accepted in those edges also completes inside with
                                       no response.
Command offered in the first cycle     Accepted only when ``ring_cmd_ready`` is 1, which it is not until
after either reset ends                the handshake is idle. The command then runs normally.
``core_rst_n`` and ``ring_rst_n``      No response. Both sides return to idle.
together
=====================================  =====================================================================

7 Registers
===========

7.1 Lane registers
------------------

Instances 1 to 4 (``ring_cmd_addr[15:12]``) address lanes 0 to 3. The lane
registers are listed below. Timers count core cycles, and their reset values
are the standard figures derived in the Specification, section 5.2. Counters
are 16 bits wide and saturate at FFFFh.

=======  =================  ======  ===========  =====================================================
Address  Name               Access  Reset        Fields
=======  =================  ======  ===========  =====================================================
000h     CONTROL            rw      0000000Eh    [0] link enable (starts OOB), [2:1] highest rate
                                                 allowed, [3] transmit clock enable (clear it only
                                                 while link enable is 0), [4] restart (write 1,
                                                 reads 0, no effect while link enable is 0)
001h     STATUS             ro      -            [0] link up, [2:1] line rate in use, [3] dword sync,
                                                 [8:4] sequencer state (31 disabled), [9] receive
                                                 domain in reset, [10] squelch (synchronized), [12:11]
                                                 window (0 SNW-1, 1 SNW-2, 2 SNW-3, 3 final), [13]
                                                 receive stream open (the link is up and its link-up
                                                 EVENT has been sent, so received words pass to the
                                                 top)
002h     EVENTS             w1c     0            [0] link up, [1] link down, [2] dword sync lost, [3]
                                                 COMINIT detected, [4] COMSAS detected, [5] speed
                                                 negotiation failed, [6] hot-plug timeout, [7] receive
                                                 staging overflow, [8] elastic buffer overflow, [9]
                                                 COMWAKE detected
004h     CODE_ERRORS        rc      0            [15:0] dwords with a code violation
005h     DISPARITY_ERRORS   rc      0            [15:0] dwords with a disparity error
006h     CRC_ERRORS         rc      0            [15:0] frames with a CRC error
007h     SYNC_LOSSES        rc      0            [15:0] dword sync losses
008h     ALIGNS_DROPPED     rc      0            [15:0] ALIGN and NOTIFY dwords deleted by the elastic
                                                 buffer
009h     ELASTIC_OVERFLOWS  rc      0            [15:0] dwords lost in the elastic buffer
00Ah     LINK_LOSSES        rc      0            [15:0] exits from SP15
00Bh     RXQ_DROPS          rc      0            [15:0] receive words dropped, staging full (section 5.3)
00Ch     TXQ_DROPS          rc      0            [15:0] transmit words arriving while the link is down
00Dh     TX_UNDERRUNS       rc      0            [15:0] filler ALIGNs sent inside a frame
010h     HOTPLUG_TIMEOUT    rw      600,000,000  [29:0] SP1 and SP2
011h     COMSAS_TIMEOUT     rw      16,384       [19:0] SP7
012h     RCDT               rw      600,000      [23:0] SP8
013h     SNTT               rw      131,072      [23:0] SP9 to SP12
014h     SNLT               rw      122,880      [23:0] SP10 and SP11
015h     SYNC_TIMEOUT       rw      1,200,000    [23:0] SP15 without dword sync or with squelch
=======  =================  ======  ===========  =====================================================

CODE_ERRORS and DISPARITY_ERRORS count only while dword sync is held, the
dword that loses it included. Their counts and that of SYNC_LOSSES before the
link is up are free. EVENTS bit 5 is set when the sequencer goes back to SP0
after its last window failed, and also when a COMINIT or a CONTROL restart
takes it to SP0 from SP13 or SP14 of any window. A final window that is
retried one rate lower leaves it clear.

The receive staging overflow flag and RXQ_DROPS count only beyond the
``pe_rx_ready`` budget of section 5.2. The elastic buffer overflow flag and
ELASTIC_OVERFLOWS count only if the attached phy sends fewer deletable
primitives than the Specification, section 3.1, relies on.

7.2 Top registers
-----------------

Instance 0 addresses the top. Its counters are 8 bits wide, saturate at FFh
and clear on read. A write to a mapped top register is ignored without error.
The top registers are listed below.

=========  ==================  ======  =========  ============================================================
Address    Name                Access  Reset      Fields
=========  ==================  ======  =========  ============================================================
000h       IDENTIFICATION      ro      50484C01h  [31:0] identification, revision 01h in [7:0]
001h       FLUSH_STATUS        ro      0          [3:0] bit N is 1 for the whole transmit flush of lane N
010h + 4N  RX_DROPPED_N        rc      0          [7:0] receive words of lane N dropped by the top, section 5.2
011h + 4N  RESERVED_DROPPED_N  rc      0          [7:0] words of a reserved type, both directions
012h + 4N  TX_DROPPED_N        rc      0          [7:0] transmit words dropped out of frame sequence
013h + 4N  FLUSH_COUNT_N       rc      0          [7:0] transmit flushes, one per link-down EVENT
=========  ==================  ======  =========  ============================================================

RESERVED_DROPPED_N counts both directions, so it rises by 2 in a cycle in
which a receive and a transmit word of a reserved type of lane N are dropped
together. An increment that would pass FFh, a double one from FEh included,
leaves the counter at FFh.

8 Shared resources
==================

The outcome wherever two requests meet on one resource of the datapath is
listed below.

==========================================  ====================================================================
Resource and requests                       Outcome
==========================================  ====================================================================
Receive frame buffer port: a line-side      The write wins. The read waits, and the word stays in the
write and a read for ``pe_rx``              buffer.
Transmit frame buffer port: a line-side     The read wins. Reads never come in two cycles in a row, so a write
read and a write from ``pe_tx``             waits at most one cycle in the lane's intake register.
Receive stream: words of several lanes      Round robin among the lanes, every word other than FRAME and
                                            FRAME_ONE before frame words. The order between lanes is free.
Receive stream: a lane's primitive and      SOF, EOF, PRIM, EVENT and PRIM_FLOW words leave in wire order. A
its frame words                             PRIM_FLOW word may pass frame words in the buffer. Every other word,
                                            frame words included, leaves after all words that arrived before it.
Transmit staging: a PRIM_FLOW word and the  The PRIM_FLOW word may go between two frame words of a frame that
next frame word of the same lane            is being sent. A PRIM word waits for the frame to end.
Partition staging: a receive word and an    The word goes first, the event in the next free cycle.
event in the same cycle
Partition transmit: an ALIGN slot and a     The ALIGN is sent, and the staging word waits one dword.
staging word at the same dword
Partition transmit: nothing staged          An ALIGN is sent as filler and counted as an underrun. The
inside a frame                              frame stays valid.
==========================================  ====================================================================

=========================
Physalis-LL Specification
=========================

1 Design
========

Physalis-LL is the link-layer port slice for four SAS-3 phys of a storage
controller. The controller uses four slices for its sixteen phys. The slice is
implemented in ASAP7 with a 1.2 GHz core clock, one tenth of the 12 Gb/s line
rate, so each lane moves one character per core cycle in each direction.

The top level ``physalis_top`` holds four instances of the hardened partition
``physalis_phy`` (``u_phy0`` to ``u_phy3``), eight single-port SRAMs of 256
words by 64 bits, the stream interface to the protocol engine and the master
of the register ring. Each partition serves one SERDES lane over a 10-bit
source-synchronous interface and contains the OOB logic, the phy reset and
speed negotiation sequencer, the receive and transmit paths and the staging
FIFOs to the top. The top holds a receive and a transmit frame buffer for each
lane.

The main figures of the slice are listed below, with the counts of the
release run (run 28) beside the plan's estimates.

==================================================  ==========================================
Item                                                Value
==================================================  ==========================================
Line rates                                          1.5, 3, 6 and 12 Gb/s
Core clock                                          1.2 GHz, 833.3 ps (833 ps in the SDC)
Characters per core cycle, each lane and direction  1 at 12 Gb/s, 1 in 2, 4 or 8 cycles below
Sustained frame payload, lowest lane and direction  at least 900 permille of a byte per cycle
Received primitive to ``pe_rx_*`` pins              at most 14 core cycles
Transmit frame-buffer read to ``tx_dataN`` pins     at most 12 core cycles
Partition size                                      22,491 cells at synthesis, 22,795 routed (planned 24,000)
Top logic outside the partitions                    24,734 cells at synthesis, 31,349 routed (planned 14,000)
Placed cells in total                               122,529 routed, four partitions and the top (planned 110,000)
SRAMs                                               8 x ``fakeram_256x64``, single port
Sign-off corners                                    SS 0.63 V 100 C with OCV, hold also at FF
Static IR drop                                      2% per rail, shared between the levels
==================================================  ==========================================

The ports, word formats, protocols and registers are specified in the
Physalis-LL Interface Specification. Obligations of the chip and of the
attached units are collected in the Physalis-LL Integration Notes.

2 Operation
===========

2.1 Line rate and character cadence
-----------------------------------

At 12 Gb/s a lane carries one character in every core cycle. At 6, 3 and 1.5
Gb/s a character occupies every 2nd, 4th or 8th cycle, and the transmit side
marks those cycles with ``tx_validN``. The transmit cadence is a free-running
32-cycle count, so the dword boundaries of all four rates line up, and a new
rate takes effect only where the count wraps. On receive the PHY marks each
character with ``rx_validN``.

2.2 Receive path
----------------

The characters of lane N are captured on ``rx_clkN`` and written into the
elastic buffer. Its write side tracks the dword position, tags each dword
start and deletes whole ALIGN and NOTIFY dwords (every K28.5 D31.3 dword)
while the buffer fill is above the drop threshold (section 3.1). A K28.5
starts a new dword only while dword sync is not held. While sync is held, a
K28.5 in character 1, 2 or 3 stays in its dword, which is then an invalid
dword (section 2.6). The read side, on ``core_clk``, releases a dword only
when all four of its characters have been written, and then reads them on
four consecutive cycles at every rate. In the other cycles the character valid
is low, and every receive unit honours that valid, 12 Gb/s included, because
the buffer can run dry when ``rx_clkN`` is slower than ``core_clk``.

The characters are then decoded with running-disparity and code-violation
checks. Dword synchronization, primitive decode, descrambling and the CRC
check follow. Dword sync is acquired after three valid dwords led by K28.5
with no invalid dword between them. A dword led by any control character other
than K28.5, K28.3 or K28.6 is invalid and counts as a code violation. A dword
with a disparity error also counts as an invalid dword for dword sync. Its
characters are used as decoded, so a data dword stays in its frame and a
primitive is passed on. Once in sync, each invalid dword adds one to an error
count, each two valid dwords in a row take one off, and the fourth
outstanding error loses sync, which also closes an open frame as aborted.
Dword sync is kept through electrical idle and rate changes. An invalid dword
inside a frame that does not lose sync stays in the frame as data, and the
frame ends with its own EOF with status bit 1 set. ALIGN and NOTIFY dwords are
removed. Idle dwords, which are data dwords outside a
frame, are not passed on. Every other primitive and every frame is packed into
72-bit staging words of the types given in the Interface Specification,
section 4. The last data dword before EOF is the CRC. It is checked and
stripped, and the result is reported in the status of the EOF word.
Primitives are classified by the table of section 2.6.

Receive words are sent to the top only after the partition has reported link
up. The top takes a lane's words against credit, which it grants only while
the lane's stores keep a place for every word in flight (section 3.5). Frame
words go to the lane's receive frame buffer, SOF, EOF, PRIM and EVENT words to
its descriptor FIFO, and flow-control primitives to its flow-control FIFO.
While ``pe_rx_ready`` stays low and those FIFOs fill, the lane's later words
wait in the partition's staging FIFO. When the buffer and the descriptor FIFO are empty and the stream has
room, words pass the SRAM through a bypass register, so that received
primitives, EOF included, meet the 14-cycle budget. Receive frames are
forwarded cut-through, with their status in the EOF word. The stream merges
the four lanes by round robin with primitives first.

2.3 Transmit path
-----------------

The protocol engine writes a lane's frames and PRIM words into its transmit
frame buffer and its PRIM_FLOW words into a small FIFO beside it. A frame is
sent only once it is complete in the buffer. The partition asks for the next item with
``txq_start`` at a fixed phase of its dword cadence, once in every dword
outside a frame while its staging FIFO has room, and the top answers each
request after exactly 7 cycles with the SOF word of a complete frame, with one
primitive word, or with nothing. The rest of a frame follows under staging
credit, one SRAM read in every other cycle at most.

The transmit path chooses one dword at each dword boundary, in this order of
priority:

1. An ALIGN in one dword slot of every 128, rotating through ALIGN(0),
   ALIGN(1), ALIGN(2) and ALIGN(3), for clock skew management.
2. The second dword of a two-dword frame word.
3. The CRC, ahead of the EOF that waits at the staging head.
4. The word at the staging head.
5. Inside a frame with nothing staged, an ALIGN as filler. This is counted as
   a transmit underrun.
6. Otherwise an idle dword.

Data dwords, the CRC and idle dwords are scrambled, primitives are not. The
characters are then 8b/10b encoded and launched on the lane's transmit clock.
Before the link is up the same path sends the ALIGN(0) and ALIGN(1) dwords of
speed negotiation, the ALIGN(0) bursts of the OOB signals, or electrical idle
(``tx_idleN`` high).

2.4 Character and dword conventions
-----------------------------------

A 10-bit code carries bit a in bit 0, and bit 0 is the first bit on the wire.
A stream dword carries its first character on the wire in bits 7:0. The CRC
and the scrambler follow the SAS dword convention, in which bits 31:24 are the
first character on the wire:

* The CRC-32 uses the polynomial 04C11DB7h, is preset to FFFFFFFFh, takes the
  characters in wire order, each most significant bit first, and is sent
  inverted, its bits 31:24 first. Over a frame and its CRC the register ends
  at C704DD7Bh.
* The scrambler uses x^16 + x^15 + x^13 + x^4 + 1, is preset to FFFFh at each
  SOF and steps once per data dword. The first pattern after SOF is C2D2768Dh,
  and its bits 31:24 are XORed into the first character of the dword. Idle
  dwords carry zeros before scrambling and advance the same register, which
  is not preset between frames.

The byte order of the CRC and scrambler against the SAS-3 standard is an open
point (section 14).

2.5 Top level
-------------

Each lane has a receive and a transmit frame buffer, one ``fakeram_256x64``
each behind the wrapper ``physalis_sram_256x64``. 256 words of 64 bits hold
one maximum frame of 1,052 bytes (132 data words, 134 with SOF and EOF in the
transmit buffer) and the start of the next. The single port is shared between
writes and reads, and the line side always wins: writes in the receive buffer,
reads in the transmit buffer. The protocol engine's side waits, through
``pe_tx_ready[N]`` or by leaving words in the receive buffer. Beside each
buffer a descriptor FIFO in flip-flops keeps what the 64-bit words cannot hold
(section 3.5). The ring master converts ``ring_cmd_*`` to ``core_clk`` and
drives the ring through the top node and ``u_phy0`` to ``u_phy3`` in that
order.

2.6 Primitives
--------------

The primitives that the design generates or classifies are listed below with
their characters in wire order. Only ALIGN(0) has been compared with a
published encoding, the SATA ALIGN primitive, which it equals. The others are
taken from the SAS primitive tables as recalled and must be checked against
the SAS-3 standard before tape-out (section 14). The classification is a table
of constants in the design, so a correction changes constants only.

=====================  =======================  =========  ===================================
Primitive              Characters               Dword      Receive handling
=====================  =======================  =========  ===================================
ALIGN(0)               K28.5 D10.2 D10.2 D27.3  7B4A4ABCh  dropped, reported to the sequencer
ALIGN(1)               K28.5 D7.0 D7.0 D7.0     070707BCh  dropped, reported to the sequencer
ALIGN(2)               K28.5 D1.3 D1.3 D1.3     616161BCh  dropped
ALIGN(3)               K28.5 D27.3 D27.3 D27.3  7B7B7BBCh  dropped
NOTIFY(ENABLE SPINUP)  K28.5 D31.3 D31.3 D31.3  7F7F7FBCh  dropped, as every K28.5 D31.3 dword
SOF                    K28.5 D24.0 D16.7 D27.4  9BF018BCh  opens a frame, type SOF
EOF                    K28.5 D24.0 D16.7 D16.7  F0F018BCh  closes a frame, type EOF
SOAF                   K28.5 D24.0 D30.0 D1.4   811E18BCh  opens an address frame, type SOF
EOAF                   K28.5 D24.0 D7.3 D31.4   9F6718BCh  closes an address frame, type EOF
RRDY(NORMAL)           K28.5 D1.4 D24.0 D16.7   F01881BCh  type PRIM_FLOW
ACK                    K28.5 D1.4 D1.4 D1.4     818181BCh  type PRIM_FLOW
NAK(CRC ERROR)         K28.5 D1.4 D27.4 D4.7    E49B81BCh  type PRIM_FLOW
CREDIT_BLOCKED         K28.5 D1.4 D7.3 D7.3     676781BCh  type PRIM_FLOW
OPEN_ACCEPT            K28.5 D16.7 D16.7 D16.7  F0F0F0BCh  type PRIM
DONE(NORMAL)           K28.5 D1.4 D4.7 D4.7     E4E481BCh  type PRIM
CLOSE(NORMAL)          K28.5 D2.0 D7.3 D16.7    F06702BCh  type PRIM
BREAK                  K28.5 D2.0 D24.0 D7.3    671802BCh  type PRIM
HARD_RESET             K28.5 D2.0 D2.0 D2.0     020202BCh  type PRIM
=====================  =======================  =========  ===================================

Any other dword whose first character is K28.5, K28.3 or K28.6 and whose other
three are data characters is passed as type PRIM. So is an EOF or EOAF dword
with no open frame, as after ``rx_rst_nN`` or a lost SOF. A dword with a
control character in another position is an invalid dword and counts as a code
violation. Inside a frame only ALIGN, NOTIFY and the flow-control primitives
may appear. Any other primitive, SOF and SOAF included, closes the open frame
as aborted before it is passed on. The design transmits no NOTIFY.

3 Sizes and margins
===================

3.1 Elastic buffer
------------------

The buffer holds whole dwords of four 10-bit characters, and its fill and drop
decisions count dwords. It is sized at 12 Gb/s, where a dword arrives in every
4 ``rx_clkN`` cycles and leaves in 4 consecutive ``core_clk`` cycles.
``rx_clkN`` may be up to 2,500 ppm faster than ``core_clk`` (+2,300 ppm of
spread-spectrum excursion and 100 ppm at each end), so the writer gains

    4 characters x 2,500 ppm = 0.01 character a dword.

The design relies on the attached phy sending at least two deletable
primitives (ALIGN or NOTIFY) in every 256 dwords, as SAS clock skew management
does with spread-spectrum. Between two chances to drop one the fill then grows
by at most 256 x 0.01 = 2.56 characters, less than one dword. This design
transmits one ALIGN in every 128 dwords. A slower ``rx_clkN`` only empties the
buffer, and the reader then waits (section 2.2), so no insertion is needed.

The terms below set the drop threshold and the depth.

=======================================  ======  ====================================================
Term                                     Dwords  Reason
=======================================  ======  ====================================================
Fill seen by the writer at equal clocks  3 to 4  11 to 13 ``rx_clkN`` cycles from a write to its read
                                                 pointer coming back: write pointer synchronizer 3 to
                                                 4, read of 4 characters, read pointer synchronizer 3
                                                 to 4, fill register 1
Drop threshold                           4       an ALIGN or NOTIFY is deleted while the fill is
                                                 above 4
Growth between two drop chances          < 1     2.56 characters over 256 dwords
Peak fill                                6       threshold + 1, and the dword being written
Depth                                    8       2 entries spare
=======================================  ======  ====================================================

The threshold sits above the fill at equal clocks, so that at nominal
frequencies ALIGN and NOTIFY dwords are kept and deletions begin only when the
writer is fast. Because the writer sees an old read pointer, its fill is never
lower than the true fill and the drop errs on the safe side. The 2 spare
entries (8 characters) cover 800 dwords at 2,500 ppm without a deletable
primitive. A dword that finds the buffer full is lost and counted. At 6, 3 and
1.5 Gb/s the reader is faster than the writer and the same sizes hold.

3.2 Staging FIFOs
-----------------

``STAGING_DEPTH`` must cover the credit round trip and the transmit buffer's
longest read wait at the fastest consumption of the lane.

On receive, a word sent in cycle 0 is in the partition's output flop in cycle
1 and in the top's input flop in cycle 2. The top decides in that cycle whether
to return the credit, its ``rxq_credit`` flop holds the credit in cycle 3, the
partition's input flop in cycle 4, and its count allows a send in cycle 5. The
round trip is therefore 5 cycles. A lane produces at most one word per dword (4 cycles at 12
Gb/s), except that a FRAME_ONE and its EOF, and an event, can follow in the
next cycles, so at most 4 words are in flight in any 5 cycles. The receive
floor is 4 entries.

The partition's receive credit count starts at ``RXQ_CREDITS`` = 8, a package
constant, rather than at the FIFO depth. Credit is the top's to grant, and 8
covers the round trip of 5 cycles at one word a cycle with 3 to spare, so a
lane whose top stores have room moves a word every cycle. While credit lasts,
words pass the FIFO by its bypass. The FIFO keeps its last place for an EOF, so that a
frame that lost words while the FIFO was full still ends, and its EOF carries
the damage (Interface Specification, section 5.3).

On transmit, an entry freed in cycle 0 is returned by the ``txq_credit`` flop
in cycle 1, reaches the top's credit flop in cycle 2 and its credit count in
cycle 3, when the top decides the next read. The decision flop holds it in
cycle 4 and the SRAM is read at the end of that cycle. The word then passes
the SRAM output, the capture, spine and output flops of the top and the
partition's input flop, where it arrives in cycle 9. The line side wins the
SRAM port, so a read never waits for a write. A flow-control primitive chosen
ahead of a frame word uses a staging entry of its own, so it does not lengthen
the refill. A primitive word drains in one dword (4 cycles at 12 Gb/s), so the
FIFO must hold

    1 + ceil(9 / 4) = 4 entries.

The floor is 4 entries, the lowest accepted value. Within that floor and the
accepted 4 to 16, ``STAGING_DEPTH`` is set after synthesis to bring the
partition nearest its 24,000-cell estimate. The first synthesis at 8 entries
gave 16,107 cells, so the depth is 16, in ``physalis_pkg``, which leaves a
margin of 12 entries on transmit and 13 on receive.

3.3 Receive credit rule
-----------------------

The receive frame buffer holds 256 words of 8 bytes (2,048 bytes). A frame of
n payload dwords occupies ceil(n/2) words, so a maximum frame of 1,052 bytes
(263 dwords) occupies 132 words. The protocol engine grants receive credit by
sending RRDY and must keep, for each lane:

    132 x C - P <= 256

where C is the number of RRDYs granted whose frames have not yet been passed
on at ``pe_rx`` up to their EOF word, and P is the number of words of those
frames already passed on. Each credit is counted as a maximum frame whatever
the frame's real length, and a frame's credit is released when its EOF word
moves on ``pe_rx``. A link-down EVENT ends every credit and every
unacknowledged frame of its lane.

With one credit outstanding and nothing passed on, 2 x 132 = 264 exceeds 256,
so the second RRDY may be sent once the first 8 words (64 bytes) of frame 1
have been passed on. Two frames can then be in flight back to back. At the 900
permille target a maximum frame takes 1,168 cycles on the line, and the second
RRDY can leave about 110 cycles after frame 1 starts (16 dwords, the 14-cycle
receive latency, the engine and the 12-cycle transmit latency), which leaves
about 1,050 cycles (875 ns) for the link round trip before frame 2 must start.
A stricter rule of one maximum frame beyond what has been passed on would
leave about 50 ns, less than the round trip of a 6 m cable.

The rule guarantees that frame words never find the buffer full, however long
``pe_rx_ready`` stays low.

3.4 pe_rx_ready budget
----------------------

The protocol engine may hold ``pe_rx_ready`` low for at most 64 cycles in any
window of 512 consecutive cycles (Interface Specification, section 5.2). The
figures come from the places that a lane's words can take while the stream
stands, and from the stream capacity left over for recovery.

While ``pe_rx_ready`` is low, frame words go to the receive buffer, whose room
the credit rule of section 3.3 guarantees. Every other word takes a place: the
lane's spine register (1), the descriptor FIFO or the flow-control FIFO (8
each, credits in flight included, a run of RRDYs taking one), and, once the
top withholds credit because either FIFO is full, the partition's receive
staging FIFO (15 of its 16 places, the last being kept for an EOF). Once
credit stops, frame words also wait in staging, so at least 24 places are
counted against every word that the lane delivers. The highest rate of
connection primitives assumed is that of the line, one per dword, which is
also the most words that a lane delivers. In 64 cycles at 12 Gb/s a lane
delivers at most 17 dwords, and a FRAME_ONE word with the EOF behind it, or an
event, can add one word, so at most 18 words arrive. This leaves 6 places, or
24 cycles at the line rate, for the words that a previous low period left and
for the merge's turn among the lanes.

After a low period the backlog must drain before the next one. The four lanes
together deliver at most 0.51 words per cycle (four lanes of maximum frames at
12 Gb/s, 134 words and an ACK and an RRDY per 1,072 cycles each), which leaves
0.49 words per cycle of the stream for the backlog. With at most N low cycles
in any window of W, the backlog stays bounded when N is at most 0.49 W, and it
then never exceeds the words that arrive during N cycles. At W = 512 this
allows 251 low cycles, four times the 64 chosen. A single lane is further
limited by its own spine: it moves a primitive at most every 3 cycles and a
frame word from the buffer at most every 4. At the line rate a lane's words
need at most 3 of every 4 cycles, so its spare share is 0.25, which allows 128
low cycles in 512, twice the 64 chosen.

Beyond the budget a lane's words wait in the staging FIFO, and those that find
it full are lost there with the outcomes of the Interface Specification,
section 5.3. The top itself drops a word only when the engine breaks the
credit rule or the limit of 4 unacknowledged frames (section 3.5).

3.5 Frame buffers and their stores
----------------------------------

The receive buffer holds frame words only. The other words of a lane wait in
the stores listed below.

=====================  =======  ==================================================
Store                  Entries  Holds
=====================  =======  ==================================================
Descriptor FIFO        8        SOF, EOF with its status, PRIM, EVENT, and a mark
                                for a frame word that arrived with the loss flag,
                                each with the buffer position it follows, the
                                odd-dword flag of the frame before it and its loss
                                flag
Flow-control FIFO      8        RRDY (a run of up to 63 in one entry),
                                CREDIT_BLOCKED, ACK and NAK, each with its loss
                                flag and a tag
ACK and NAK FIFO       4        the dwords of ACK, NAK and the other flow-control
                                variants, in order
=====================  =======  ==================================================

A descriptor leaves when the buffer's read pointer reaches its position. A
loss mark leaves without a word and sets the loss flag of the frame word read
next, which is its own. Each flow-control entry is tagged with the number of
descriptors stored before it. The head entry leaves as soon as that many have
left, ahead of any frame word still in the buffer, and no later descriptor
leaves before it. An RRDY is added to the last entry when that entry holds
RRDYs with the same tag, fewer than 63 of them and no loss flag, and is not
leaving in the same cycle. Otherwise it takes a new entry, so a run of RRDYs
with no ordered item or other flow-control primitive between them takes one
entry and loses no credit, and a flagged RRDY keeps its flag on its own word.
CREDIT_BLOCKED, ACK and NAK take an entry each. This gives the order of
section 6.1.

The top counts the credits that it has granted and whose words have not yet
reached its input flop (8 after core reset). It grants another only while

    descriptor entries in use + credits out < 8 and
    flow-control entries in use + credits out < 8,

so every word in flight finds a place in either FIFO. With both FIFOs empty
the whole pool of 8 can be out, which covers the round trip of 5 cycles
(section 3.2). The ACK and NAK FIFO is bounded by the engine's limit of 4
unacknowledged frames per lane. An ACK or NAK beyond it is dropped and counted
in RX_DROPPED, and so is a frame word that finds the buffer full, which only a
breach of the credit rule of section 3.3 can cause. That frame's EOF then
leaves with status bit 2 set.

The receive flow was first laid out with these stores as an RRDY count, a
CREDIT_BLOCKED flag, an ACK and NAK FIFO and a connection-primitive FIFO whose
entries save the count, flag and ACK position at their write. The tagged FIFO
keeps the same bounds (no store overflows within the engine's obligations, and
credit stops when a store is full) and an order inside that layout's
(flow-control primitives pass frame words, never an earlier PRIM), with wire
order kept also against SOF, EOF and other flow-control primitives (section
6.1).

The transmit buffer holds a frame's SOF, data and EOF words, 134 words for a
maximum frame, and each PRIM in one word. Its descriptor FIFO of 8 entries
keeps each complete frame's end address and odd-dword flag, or one PRIM.
PRIM_FLOW words wait in a FIFO of 4 entries. Each lane takes the protocol
engine's words into an intake register of one word, which holds a word one
cycle more when it meets a line-side read. ``pe_tx_ready[N]`` follows the
rules of the Interface Specification, section 5.1, which keep a place in each
store for every word that the lane has taken and not yet stored.

3.6 Latency
-----------

The two fixed latencies are budgeted by stage below, without contention. Cycle
0 is the cycle in which the first character leaves the elastic buffer, or in
which the transmit frame buffer is read. The figures hold at every rate,
because a received dword leaves the buffer in four consecutive cycles and a
transmit read is paced to the lane's cadence.

======================================  ===========================================  ========
Path                                    Stages, one cycle each unless noted          Cycles
======================================  ===========================================  ========
Received primitive to ``pe_rx_*`` pins  rest of dword 3, decode, classification,     12 of 14
                                        word register, staging merge, partition
                                        output, top input, spine, stream merge,
                                        output register
Transmit buffer read to ``tx_dataN``    SRAM, capture, spine, top output, partition  11 of 12
                                        input, staging head, serializer, scrambler,
                                        encode 2, launch
======================================  ===========================================  ========

The transmit figure is fixed by ``TXQ_ANSWER_CYCLES`` = 7: the answer to a
``txq_start`` pulse is in the partition's input flop 7 cycles after the pulse,
at the last cycle of the dword in front of it.

3.7 Throughput
--------------

A maximum frame occupies 266 dwords on the line (SOF, 263 payload dwords, CRC
and EOF) plus about 2 ALIGN dwords, 1,072 cycles at 12 Gb/s, against 1,168
cycles allowed at 900 permille. The 96 spare cycles cover the gap of the
``txq_start`` handshake between frames and the flow-control primitives that
the protocol engine interleaves.

3.8 Top logic
-------------

The plan estimated the top's own logic at 14,000 cells. The flow's synthesis
of run 20 gave 24,270 cells. To place that figure by unit, the top is
synthesized again with its hierarchy kept (the flow's synthesis with
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, mapped at SS, with
``physalis_phy`` as a black box and the SRAMs as macros). Such a synthesis
gives a few hundred cells more than the flat one, mostly logic that cannot be
shared or simplified across the kept unit boundaries. The counts of that
synthesis on the receive credit flow of section 3.5 are listed below, the
instances of a unit added up.

===============================  =========  ======  =====  ============
Unit                             Instances  Cells   Flops  Share, cells
===============================  =========  ======  =====  ============
``physalis_rx_lane``             4          14,175  3,336  55.5%
``physalis_tx_lane``             4          7,999   2,368  31.3%
``physalis_top_registers``       1          1,299   230    5.1%
``physalis_rx_merge``            1          1,233   235    4.8%
``physalis_ring_master``         1          462     168    1.8%
``physalis_tx_input``            1          316     146    1.2%
Resets, clock muxes, glue        7          63      18     0.2%
Total                                       25,547  6,501  100%
===============================  =========  ======  =====  ============

The receive lanes hold more than half of the cells. Each has 834 flops, most
of them in the descriptor FIFO of 8 entries of 50 bits (400, the ordered
item's dword, type, status, buffer position, odd-dword flag and loss flag),
the ACK and NAK dword FIFO of 4 entries (128), the flow-control FIFO of 8
entries of 13 bits (104), and the registered 72-bit input and spine words with
their valids (147), the rest in pointers, flags and the credit count. About
2,700 further cells per lane are the 8-to-1 selects of the descriptor and
flow-control heads, the compare of each item's position with the read pointer
and of each entry's tag, the 4-to-1 select of the 72-bit spine word and the
buffers that these wide selects need. The descriptor FIFO is needed because
the SRAM words cannot hold a frame's delimiters, status and primitives, the
flow-control and dword FIFOs because received primitives keep their wire
order (section 6.1), and the registered words because every partition port is
registered on both sides and the spine is pipelined.

The credit flow added 24 flops and about 190 cells to each receive lane
against the design that returned every credit at once (13,431 cells for the
four lanes in the same synthesis): the loss flags of the descriptor and
flow-control entries, the loss mark, the credit count and its compares. The
grouped stores of that first layout were also built and
synthesized, at 12,607 cells for the four lanes, because a group needs no
per-entry tag compare. They were not kept because they reorder flow-control
primitives against SOF, EOF and each other, which the review's cover of the
receive order checks against wire order. The transmit lanes, which did not
change, differ by up to 127 cells between such runs, which gives the scatter
of these comparisons.

The transmit lanes hold a third. Each has 592 flops, mostly the intake word
(69), the flow-control FIFO of 4 entries of 36 bits (144), the capture, spine
and output words (204) and the descriptor FIFO of 8 entries of 11 bits (88)
for complete frames and primitives. The intake lets a lane accept the
engine's words while its SRAM port is taken by a line-side read, and the
capture and spine registers carry a read to the partition inside the 12-cycle
budget.

The rest is the register ring node with its sixteen counters, 8 bits wide in
the RTL synthesized here, and the receive stream merge with its merge, skid
and output words. Release 1.3 widens the counters to 16 bits, which adds 128
flops and their incrementers to ``physalis_top_registers`` (section 16). The registered
72-bit words alone, about 2,100 flops in all, are a third of the top's flops.
The plan's estimate named no breakdown, and none of these units can be left
out without losing a function above. The counts exclude scan insertion, clock
tree and repair buffers, which the placed design adds.

4 Out-of-band signals
=====================

4.1 Transmit
------------

An OOB signal is six bursts of ALIGN(0) at 1.5 Gb/s separated by five idles
and followed by one negation time (idle). The lengths come from the UNH-IOL
SAS Phy Layer OOB Test Suite v3.04, Clause 5, in OOB intervals (OOBI) of 666.6
ps. One OOBI is exactly 0.8 core cycle, so every length is a whole number of
cycles and of 1.5 Gb/s dwords (32 cycles).

=======  ==================  ======================  ======================
Signal   Burst               Idle                    Negation
=======  ==================  ======================  ======================
COMWAKE  160 OOBI, 128 cyc.  160 OOBI, 128 cyc.      280 OOBI, 224 cyc.
COMINIT  160 OOBI, 128 cyc.  480 OOBI, 384 cyc.      800 OOBI, 640 cyc.
COMSAS   160 OOBI, 128 cyc.  1,440 OOBI, 1,152 cyc.  2,400 OOBI, 1,920 cyc.
=======  ==================  ======================  ======================

A burst of 128 cycles is 16 characters, four ALIGN(0) dwords. ``tx_idleN`` is
high during idle and negation.

4.2 Detection
-------------

``rx_squelchN`` passes a three-flop synchronizer into ``core_clk``, and the
lengths of its low (burst) and high (idle) intervals are counted in core
cycles. Sampling and synchronization make the count of an interval of D ns lie
between floor(D/T) - 1 and ceil(D/T) + 1, with T = 0.8333 ns. The windows
below accept every count of the shall-detect range and no count of the
shall-not-detect range. The burst, COMWAKE, COMINIT and negation figures are
the test suite's, Clause 5. The COMSAS idle range (911.7 to 1,008 ns) and the
shall-not-detect bounds below the windows (55, 175 and 525 ns) are the SAS
standard's receiver tables, cited in that clause, and are an open point
(section 14).

=======  ==================  ========================  ================  =========================
Signal   Idle, shall detect  Idle window, core cycles  Shall not detect  Negation
=======  ==================  ========================  ================  =========================
COMWAKE  101.3 to 112 ns     120 to 136                below 55 ns       over 175 ns, 209 cyc.
COMINIT  304 to 336 ns       363 to 405                below 175 ns      over 525 ns, 629 cyc.
COMSAS   911.7 to 1,008 ns   1,093 to 1,211            below 525 ns      over 1,575 ns, 1,889 cyc.
=======  ==================  ========================  ================  =========================

A burst qualifies when it lasts at least 119 cycles (over 100 ns). A signal is
detected when four consecutive idles in its window each follow a qualified
burst, which is five bursts, and completed when a later idle reaches its
negation count. Three bursts are never detected. The transmit lengths of
section 4.1 fall inside these windows, so a lane looped back to itself detects
its own signals. A COMWAKE is detected and reported in the lane's EVENTS
register but starts nothing, since the sequencer has no SATA states.

5 Phy reset and speed negotiation
=================================

5.1 Sequence
------------

The sequencer follows the SAS phy (SP) state machine, and its state number is
shown in the lane's STATUS register. After ``core_rst_n`` the state is 31
(disabled) until CONTROL enables the link.

=====  ==========================  ============================================
State  Name                        Action in this design
=====  ==========================  ============================================
0      SP0:OOB_COMINIT             sends COMINIT
1      SP1:OOB_AwaitCOMX           hot-plug timer, to SP4 on COMINIT or COMSAS
2      SP2:OOB_NoCOMSASTimeout     hot-plug timer, to SP4 on COMINIT
3      SP3:OOB_AwaitCOMINIT_Sent   COMINIT seen while sending, to SP4 when sent
4      SP4:OOB_COMSAS              sends COMSAS
5      SP5:OOB_AwaitCOMSAS_Sent    COMSAS seen while sending
6      SP6:OOB_AwaitNoCOMSAS       waits for COMSAS completed, then SNW-1
7      SP7:OOB_AwaitCOMSAS         COMSAS detect timer, to SP2 on expiry
8      SP8:SAS_Start               RCDT of electrical idle at the window's rate
9      SP9:SAS_WindowNotSupported  electrical idle for SNTT, then fail
10     SP10:SAS_AwaitALIGN         sends ALIGN(0), SNLT and SNTT running
11     SP11:SAS_AwaitALIGN1        sends ALIGN(1) after ALIGN(0) received
12     SP12:SAS_AwaitSNW           ALIGN(1) received, waits for SNTT
13     SP13:SAS_Pass               window passed
14     SP14:SAS_Fail               window failed
15     SP15:SAS_PHY_Ready          link up, frames and primitives pass
31     disabled                    electrical idle, link enable low
=====  ==========================  ============================================

An OOB signal that the generator has started always runs to its end, also
when the state leaves SP0 or SP4. A COMINIT or COMSAS requested while an older
signal still runs waits for it, and then leaves from SP0 or SP3 (COMINIT) and
from SP4 or SP5 (COMSAS), whichever the state is by then. SP3 and SP5 move on
only when the lane's own signal has been sent.

Speed negotiation runs SNW-1 at 1.5 Gb/s, SNW-2 at 3 Gb/s, SNW-3 at 1.5 Gb/s
and a final window, each through SP8 to SP14, and STATUS shows the window
beside the state. A window whose rate is above CONTROL's highest rate is not
supported and is spent in SP9, and so is SNW-3 unless CONTROL allows 6 Gb/s
or more. SNW-3 carries one capability bit. From SNLT expiry to SNTT expiry in
SP12 the lane sends ALIGN(1) if CONTROL allows 12 Gb/s and ALIGN(0)
otherwise, and the last ALIGN received in that time gives the attached phy's
choice. If SNW-3 passed, the final window runs at 12 Gb/s when both phys chose
it and at 6 Gb/s otherwise. If SNW-3 failed, it runs at 3 Gb/s if SNW-2
passed, else at 1.5 Gb/s if SNW-1 passed, else the sequence restarts at SP0. A
failed final window is retried one rate lower, from 6 Gb/s straight to 1.5
Gb/s when SNW-2 failed, and after 1.5 Gb/s the sequence restarts at SP0.
COMINIT detected in SP8 to SP15, a CONTROL restart, or the dword sync timeout
in SP15 returns to SP0. In SP15 the timeout runs while dword sync is lost or
squelch is high, because a PHY that stops strobing characters leaves the
receive path in sync.

5.2 Timers
----------

The timers are ring registers counted in core cycles. Their reset values are
the standard figures at 833.3 ps a cycle. The testbench programs short values.

==================  =====================  ===========  ===========  ====
Timer               Standard figure        Core cycles  States       Bits
==================  =====================  ===========  ===========  ====
Hot-plug timeout    500 ms                 600,000,000  SP1, SP2     30
COMSAS detect       13.65 us, 20,480 OOBI  16,384       SP7          20
RCDT                750,000 OOBI           600,000      SP8          24
SNTT                163,840 OOBI           131,072      SP9 to SP12  24
SNLT                153,600 OOBI           122,880      SP10, SP11   24
Dword sync timeout  1 ms                   1,200,000    SP15         24
==================  =====================  ===========  ===========  ====

The hot-plug, COMSAS detect, RCDT and SNTT figures are those of the test
suite, Clause 5. SNLT is the SAS standard's figure and the dword sync timeout
is this design's choice. A timer loaded with N expires N + 3 cycles after its
start.

5.3 What the sequencer leaves out
---------------------------------

The sequencer is a subset of the SAS-3 phy layer:

* No SATA states (SP16 and up). COMWAKE is neither sent nor acted on.
* No power management states (partial, slumber).
* SNW-3 reduces the phy capabilities to the one bit of section 5.1. Start bit,
  SSC, logical link rate and training bits are not exchanged, and the SNW-3
  windows of the two phys must be within SNTT - SNLT of each other for the bit
  to be seen.
* The final window is a plain ALIGN(0) and ALIGN(1) window at the chosen rate,
  without TRAIN, TRAIN_DONE or transmitter training. 12 Gb/s is therefore
  reached only with a PHY that needs no link training from this block.
* The SP_DWS dword synchronization handshake is replaced by the dword sync
  timeout of section 5.2. Dword sync regained before expiry keeps the link.
* HARD_RESET is passed to the protocol engine as a primitive and not decoded.
  The engine restarts the lane through CONTROL.

6 Ordering and link loss
========================

6.1 Ordering
------------

Flow-control primitives (RRDY, ACK, NAK, CREDIT_BLOCKED) may pass frame data,
because the protocol engine's credit and ACK timers depend on their latency.
They never pass an earlier primitive of the same lane that is kept in order
(type PRIM), nor an earlier flow-control primitive. Frames, PRIM words and
EVENT words keep their wire order among themselves. Words of different lanes
have no order. In detail:

* Transmit. A PRIM_FLOW word may pass data words and whole frames that wait in
  the transmit buffer, and may go out between two data words of a frame. The
  PRIM and PRIM_FLOW words of a lane leave in the order in which the protocol
  engine wrote them. A PRIM_FLOW word written after a PRIM therefore waits
  until that PRIM has been sent, and a PRIM never passes a PRIM_FLOW word
  written before it. A frame never goes out ahead of a PRIM_FLOW word written
  before it.
* Receive. The SOF, EOF, PRIM, EVENT and PRIM_FLOW words of a lane reach
  ``pe_rx`` in wire order. A flow-control primitive therefore waits for every
  ordered item (SOF, EOF, PRIM, EVENT) that arrived before it, and an ordered
  item waits for every flow-control primitive that arrived before it. A
  flow-control primitive may pass the frame words (FRAME and FRAME_ONE) that
  wait in the receive buffer. No other word passes an earlier one.

The receive order is stricter than the credit flow needs, which would let a
flow-control primitive pass SOF and EOF words too. Keeping wire order among
all primitives and delimiters gives the engine one order to check, and it
costs latency only under contention: with the buffer empty and the stream
ready, an EOF and the ACK behind it both take the bypass and meet the 14-cycle
budget.

For example, an OPEN_ACCEPT followed by an RRDY reaches the wire, and the
``pe_rx`` stream, in that order, even at 1.5 Gb/s where both wait a whole
dword, so a connection never starts with credit that the peer has not seen.
In the same way, an RRDY received ahead of a DONE reaches ``pe_rx`` ahead of
it, and an RRDY received after the DONE reaches it after the DONE, even while
``pe_rx_ready`` is low and frame words of the lane wait in the receive buffer.

6.2 Link loss
-------------

When the sequencer leaves SP15, the partition queues an EVENT word "link
down", drops every transmit staging word until the link is up again and
returns its credit, and empties its transmit staging FIFO, returning the
credit of each entry. A receive frame still open at that moment gets no EOF
word, and the EVENT ends it. A lost cable usually costs dword sync first,
which closes the frame with an aborted EOF.

The top forwards the EVENT to the protocol engine in the lane's order. Lane
N's transmit flush starts when the EVENT reaches the top and lasts until the
engine has taken it on ``pe_rx``, and a few cycles more while the lane's
input registers drain. During the flush ``pe_tx_ready[N]`` is 0, and every
word that the lane holds is discarded: its transmit frame buffer, descriptor
FIFO and flow-control FIFO, and the words still on their way in. No word
written before the engine takes the link-down EVENT therefore goes out on a
later link. Words written after it wait in the buffer until the link is up
again. The engine's next word for that lane must start a new frame (SOF) or
be a primitive. A FRAME, FRAME_ONE or EOF word in that place is dropped and
counted in the lane's TX_DROPPED register. The other lanes are not affected.

7 Resets
========

Each clock domain has its own active-low reset port, asserted asynchronously
and released through a reset synchronizer in that domain (three flops in
``core_clk`` and ``rx_clkN``, two in ``ring_clk``). Two further plain flops
follow each synchronizer, so that every synchronous-reset flop of the domain
sees the assertion on the same edge. In mode ``shift`` the synchronizer
outputs are held inactive. Each clock must run while its reset is asserted.

The effect of each reset asserted alone is listed below.

==============  =============================================================================
Reset           Effect when asserted alone
==============  =============================================================================
``core_rst_n``  The core and transmit domains of both levels return to reset: sequencer
                disabled, staging and frame buffers empty, registers at reset values,
                ``pe_rx_valid`` and ``pe_tx_ready`` low, ``ring_cmd_ready`` low. Through a
                separate synchronizer in each ``rx_clkN`` domain it also resets the elastic
                buffer's write pointer. A ring command accepted and not answered gets exactly
                one response, with ``ring_rsp_error`` set.
``ring_rst_n``  The ``ring_clk`` side of the ring master returns to reset. A command
                accepted before ``ring_cmd_ready`` falls and not yet answered completes
                inside the core. Its response is as the Interface Specification, section
                6.4, gives.
``rx_rst_nN``   Lane N stops writing its elastic buffer and resets its write-side dword
                tracker. The Gray write pointer keeps its value. The core side finishes the
                dword under way and flushes by stepping its read pointer up to the
                synchronized write pointer, one entry every second cycle, never in the cycle
                after a step. It loses dword sync and reports it, and STATUS shows the
                receive domain in reset. An open receive frame is closed as aborted.
                Transmit and the other lanes go on.
==============  =============================================================================

No port accepts a transfer while the logic behind it is in reset:
``pe_tx_ready`` and ``ring_cmd_ready`` are low, and ``pe_rx_valid``,
``ring_rsp_valid`` and ``rxq_valid`` are low, until the domain's synchronized
reset has been released. After release the ready outputs rise within a few
cycles, and a transfer offered from the first cycle after release waits for
them and then completes normally. During ``rx_rst_nN`` the lane's receive pins
are ignored.

The elastic buffer pointers reset only with ``core_rst_n``, and each pointer
steps at most once in two cycles of its own clock, also during a lane reset's
flush. With ``rx_clkN`` up to 2,500 ppm slower than ``core_clk``, two steps of
the read pointer are then always more than one ``rx_clkN`` cycle apart, so a
synchronized pointer never moves by more than one Gray step in a cycle. The ring master
uses a four-phase level handshake between ``ring_clk`` and ``core_clk``. Its
command holding registers have no reset, and ``ring_cmd_ready`` stays low
after either reset until the synchronized acknowledge reads 0. Each side's
reset also reaches the other side's handshake flops through a reset
synchronizer and the two assertion flops, so no handshake flop sees a reset
edge that is asynchronous to its clock. A reset of one side alone therefore
never starts or repeats a command, and answers it only as stated above.

8 Clocks
========

8.1 Clock domains
-----------------

The clocks are listed below by their SDC names.

====================  ====================================  ======  ====================================
Clock                 Source                                Period  Domain
====================  ====================================  ======  ====================================
``core_clk``          port ``core_clk``, north edge         833 ps  core logic of the top and partitions
``rx_clk0`` to ``3``  port ``rx_clkN``, south edge          831 ps  elastic buffer write side of lane N
``tx_clk0`` to ``3``  generated on output port ``tx_clkN``  833 ps  transmit launch flops of lane N
``ring_clk``          port ``ring_clk``, north edge         5 ns    outside side of the ring master
``scan_clk``          port ``scan_clk``, north edge         10 ns   every flop in mode ``shift``
====================  ====================================  ======  ====================================

The ``rx_clkN`` period is shortened by the worst excursion of 2,400 ppm
(+2,300 ppm spread and 100 ppm tolerance), so the recovered clock is never
faster than its constraint. ``rx_clkN``, ``ring_clk`` and ``core_clk`` are
asynchronous to each other, and ``tx_clkN`` is synchronous to ``core_clk``.
Each clock root has a test clock mux that selects ``scan_clk`` when
``scan_mode`` is 1: at the top for ``core_clk`` and ``ring_clk``, in each
partition for ``core_clk`` and ``rx_clk``. The transmit clock comes from the
partition's muxed core clock through the lane's transmit clock gate.

The clock-domain crossings are the elastic buffers (Gray pointers through
three-flop synchronizers, the entries qualified by them), the squelch inputs
(three-flop synchronizers into ``core_clk``), the ring master (four-phase
level handshake, with held data, between ``ring_clk`` and ``core_clk``) and
reset and status flags. Synchronizers into ``core_clk`` and ``rx_clkN`` have
three stages and into ``ring_clk`` two.

8.2 Clock trees
---------------

Insertion and skew are measured from the block pin. The split between the
levels below is the figure that each level closes to.

============  =========  ==========================================  ======  ==============================
Tree          Insertion  Split                                       Skew    Split
============  =========  ==========================================  ======  ==============================
``core_clk``  600 ps     top to partition pin 300, partition 250,    100 ps  top 45, partition 40, spare 15
                         spare 50
``rx_clkN``   350 ps     top route 30, partition 290, capture flops  80 ps   partition 70, capture flops 10
                         about 150 ps from the pin
``tx_clkN``   350 ps     inside the partition, from the transmit     80 ps   partition 70, launch flops and
                         clock gate                                          forwarded clock 10
============  =========  ==========================================  ======  ==============================

The top's own flops are balanced to the partitions' flops, not to their clock
pins. SRAM clock pins are taken off the macro tree and, once the tree is
built, each is driven by a buffer of its own on the row nearest to its pin,
whose input joins a tree net within 60 um. The SRAM pins count as
``core_clk`` sinks in the 100 ps skew, so each SRAM's arrival stays inside a
window below the latest flop (the top's own, and each partition's through
its pin and its view's insertion) on placement parasitics: at most 85 ps
before it at SS and 91 ps at FF, and at least 15 ps and 9 ps before it.
Inside the window the net is the one that reaches the SRAM furthest ahead of
its earliest write flop at FF, since the SRAM model holds its inputs 50 ps
after the clock, while its inputs and read data keep 25 ps of setup at SS
before repair; delay stages go ahead of the buffer where no net lands inside.
Each partition's ``core_clk`` pin gets a repeater of its own, halfway from
its driver, where its clock slew exceeds 55 ps at SS once it is balanced.
Leaf clusters hold at most 12 sinks within 25 um. The ring tree gets a buffer chain behind its test clock mux,
so that under ``scan_clk`` the ring flops arrive with the core flops, and
the partitions' ``scan_clk`` pins are balanced to the top flops' mean
``scan_clk`` arrival as their ``core_clk`` pins are to its mean ``core_clk``
arrival. The receive lanes' pointer registers that launch the paths to the
clock gate enables hang a tree stage above their leaves. The transmit clock gate sits at the partition's ``core_clk`` root and
the launch flops are balanced with the other core flops, so they stay inside
the ``core_clk`` limits.

The eleven receive capture flops of a lane (ten data and ``rx_valid``) form
one skew group, fed by one clock buffer beside the pins, about 150 ps from the
pin, so that the data window is sampled near its centre. The transmit launch
flops and the forwarded clock form another, and ``tx_clk`` leaves from the
same leaf buffer through a copy of the data output path (a delay matched to
clock-to-Q and the same output buffer). Both groups sit within a few microns
of their pins.

The flow builds both groups after the tree. The capture flops move onto one
new leaf buffer at their centroid, below the parent of the leaf that drove
most of them, which keeps the tree's insertion delay (149 ps from the pin at
SS in run 12). The launch flops and the matched buffer move onto another in
the same way. The lane output paths then get fixed LVT sizes (an SDFHx4 flop,
an INVx3 behind QN and a BUFx6f output buffer), the matched buffer gets the
output buffer's size, and delay buffers are added ahead of it as long as each
brings the outputs nearer the middle of their window at the worse of SS and
FF. Run 12 added four.

8.3 Lane windows
----------------

The receive data is valid from 300 ps before to 300 ps after the ``rx_clkN``
rising edge at the top pin, and the arrival spread across a lane's capture
flops is at most 60 ps. Each transmit output lies within 60 ps either side of
``tx_clkN`` at the top pin, and the PHY captures on the falling edge. Both 60
ps windows are split as below.

===========================================  ==  ========================================
Share                                        ps  Covers
===========================================  ==  ========================================
Top route, pin to partition pin              20  wire and any buffer between the two pins
Partition, clock                             10  skew within the capture or launch group
Partition, data path                         20  pin to flop, or flop to pin, spread
Partition, clock-to-Q against matched delay  10  rising and falling edges included
Total                                        60
===========================================  ==  ========================================

At the partition pins the receive window is therefore 280 ps either side of
the edge, and each transmit output must lie within 40 ps of ``tx_clk``.

The transmit window is checked against the same ``tx_clkN`` edge that
launched the data, by a multicycle of 0 for setup and -1 for hold on the
transmit ports, with -60 ps maximum and +60 ps minimum output delay. These
exceptions tighten the default check, which would allow the data a whole
period. They are true because the launch flops and the forwarded clock leave
the same gated clock on the same edge, and the PHY samples on the falling
edge half a period later: data that lies within 60 ps of the rising edge at
the pin gives the PHY 356 ps of setup and of hold at 833 ps. The bench checks
the same relation at the pins, capturing every character on the falling edge
of ``tx_clkN``.

8.4 Port budgets
----------------

Every partition port except clocks, resets, squelch and scan is registered on
both sides of the boundary. The partition keeps 35% of the period on its side
of each flop-to-flop path across the boundary, 291.6 ps, counted from the mean
clock arrival at its port registers. The other 65% (541 ps) belongs to the
top's route and the far register, or to the neighbouring partition's 35% and a
30% (250 ps) channel route for the ring ports. The protocol-engine ports have
330 ps input and output delay on ``core_clk`` and the ring ports 2.5 ns on
``ring_clk``, counted from the mean clock arrival at the port registers, which
stay within 30 ps of each other.

9 Floorplan
===========

The plan sized the partition from its cell estimate:

    24,000 cells x 0.14 um2 = 3,360 um2 of cells, at 58% = 5,790 um2,
    with a height of 1.5 times the width = 62 x 93 um.

Synthesis with ``STAGING_DEPTH`` at 16 gave 22,443 cells and 2,939 um2 at SS.
The first outline took 58% of that area with the scan flops counted, but the
clock tree, about 600 hold buffers and the lane output sizes came after
placement, and the routed partition of run 19 stood at 60.3%. The core is
therefore sized from the routed cells and taps of run 19, 3,375 um2:

    3,375 um2 at 58% = 5,819 um2 of core

The repaired RTL of run 48 routed at 3,412 um2 of cells and taps, 58.4% of
that core, so the core grew to the width that the same outline leaves:

    3,412 um2 at 58% = 5,883 um2 of core

The core is 1,180 sites by 344 rows (63.72 x 92.88 um, 5,918 um2) inside an
outline of 64.80 x 95.04 um, 1.47 times taller than wide and 6,158 um2
against the goal of 6,250 um2. A larger outline would break either the goal
or the aspect ratio of 1.45 to 1.55 at the track pitch below. The width is a multiple of
0.432 um, the pitch at which the M3 and M5 tracks repeat, and the height a
multiple of 2.16 um, the pitch of rows and M4 tracks together.

The four partitions stand in a row along the south edge, 6.05 um apart (limit
10 um) and 4.32 um inside the die edge, so each lane's pins lie straight below
its partition. The core reaches down to 1.08 um above the die edge, and the
four rows between the lane pins and the partitions hold one buffer for each
lane pin, each centred on its pin, so that every lane port of the block meets
a buffer. The data, valid and forwarded clock buffers of a lane are the same
cell in the same orientation, so they add equal delay to every bit of the
lane. ``rx_clkN`` keeps its wire, since a buffer there would add to the
capture insertion. Above each partition its two SRAMs stand side by side,
mirrored so that their pin edges (M4, all on one side) face a 28 um channel
between them. The channel carries the lane's spine, the SRAM wrappers, the
buffer control and the hold buffers that the SRAM pins need. The pair is
2 x 16.72 + 28 = 61.44 um wide, inside the partition's width. The ring
master, stream merge and port registers sit in a band along the north edge,
centred on ``core_clk``.

The top outline follows from the row of partitions and the column above it:

    width  4.32 + 4 x 64.80 + 3 x 6.05 + 4.32 = 285.98 um
    height 4.32 + 95.04 + 6.48 + 42 + 2 (halo) + 16.48 (band) + 4.32 = 170.64 um

The outline is 48,800 um2, against the goal of 50,000 um2.

The top's own cells (3,406 um2 with scan flops at synthesis) fill about a third
of the rows left by the macros. The outlines and layers of both levels are
listed below.

==================  =====================  =========================  ===================================
Level or block      Outline                Signal layers              Power
==================  =====================  =========================  ===================================
``physalis_phy``    64.80 x 95.04 um, 58%  M1 to M5, pins N/S on M5,  rails M1, straps M2 to M5,
                                           W/E on M4                  supply pins on M5
``physalis_top``    285.98 x 170.64 um     M1 to M7                   straps up to M7, mesh on M8 and M9,
                                                                      fed by a bump array on M9
``fakeram_256x64``  16.72 x 42.0 um        pins on M4, one edge       3 mW counted for each
==================  =====================  =========================  ===================================

10 Power
========

The block has one supply, VDD and VSS. The static drop of 2% per rail (14 mV
at 0.7 V) is shared as 1.5% (10.5 mV) at the top and 0.5% (3.5 mV) in the
partition, because the drops of the levels add. 3 mW is counted for each SRAM.

In the top analysis each partition is a hardened macro. Its own power,
measured at its own sign-off with the sustained workload, is a load on its M5
supply pins, so the top's mesh carries the partitions' current as well as its
own. The top configuration must not replace that load by a lower figure.

The top is fed at a bump array on M9, which sign-off reads as the supply
sources. VDD and VSS bumps each lie on a 40 um square pitch, offset from each
other by 20 um in both directions. The pitch is derived from an estimate of
the current:

* Power: 4 partitions x 15 mW + 10 mW top logic + 8 x 3 mW SRAMs = 94 mW,
  134 mA at 0.7 V (estimate). Over a partition, the densest region, this is
  15 mW / 0.7 V / (62.2 x 95.0 um) = 3.6 uA/um2, against 2.9 uA/um2 on
  average over the 275.6 x 170.6 um die.
* Mesh: M8 and M9 straps of 2 um every 8 um, 25% density for each net, sheet
  resistance taken as 0.4 ohm/sq (the M7 figure of the kit's RC table, since
  none is given for M8 and M9). A strap fed at both ends every p um with a uniform load drops
  J x 4 x 0.4 ohm x p^2 / 8, and the two layers share the current, so the
  drop is about 3.6e-7 V x p^2 with p in um.
* With half of the top's 10.5 mV allowed for the mesh, p may be up to 120 um.
  The pitch is 40 um, which puts at least two bumps of each net over every
  partition and gives a mesh drop of about 0.6 mV, a margin of about 9 for
  the estimates above.

Below the mesh the drop is set by the join to each partition's M5 supply
pins, which stand 2.976 um apart. The top's M6 straps stand every 2.7 um and
its M7 straps every 5.4 um, so that no point of a partition pin is more than
one M6 pitch from a cut, and one M6 pair lies on each partition's middle row,
where the analysis joins the partition's load. With straps twice as far
apart, run 20's VSS dropped 1.672%, worst at partition 0's pins. The same
routed database with the denser straps dropped 0.968% on VSS and 0.640% on
VDD at sign-off.

11 Test
=======

The design is full-scan with ten chains: two in each partition and two at the
top (``scan_out`` bits 0 and 1 for the top, 2 + 2N and 3 + 2N for partition
N). Flops are replaced by scan flops and stitched by location by the project's
own scripts, each chain ordered by clock tree. At the top the chains are
stitched again once the tree is built, with flops of one leaf net kept
together and leaves ordered from late to early clock arrival at FF, the hold
corner, so that few neighbours in a chain sit on different branches. The chains keep their ends
and lengths through that second stitch. In run 20, stitched in placement order,
4,304 of the top's 7,915 hold buffers at the tree sat on scan inputs. The
flow SDC leaves ``scan_en`` free, so that shift paths get hold repair, and
leaves the scan flops' D inputs untimed under ``scan_clk``, which clocks
shift alone. Clock gates use ICGx cells with
their test enable on ``scan_en``. In mode ``shift``, ``scan_mode`` and
``scan_en`` are 1, every flop is clocked by ``scan_clk``, and synchronizer
outputs and resets are held inactive. Synchronizer flops are the only non-scan
flops.

The lengths of the ten chains are listed below, each chain named by its bit of
``scan_in`` and ``scan_out``. Release 1.2 (run 39) has 3,243 flops on each top
chain. The release 1.3 ECO stitches its 128 new flops into the top chains, 64
into each (section 16).

======  =================================  ===========  ===========
Chain   Flops of                           Release 1.2  Release 1.3
======  =================================  ===========  ===========
0       top                                3,243        3,307
1       top                                3,243        3,307
2 + 2N  partition N, its ``scan_in[0]``    2,110        2,110
3 + 2N  partition N, its ``scan_in[1]``    2,110        2,110
======  =================================  ===========  ===========

12 Cell mix
===========

SLVT cells stay under 32% of the cells at each level.

13 Verification
===============

The reference model in ``model/`` (Python 3, standard library only) gives the
8b/10b tables, the CRC, the scrambler, the primitive table, the OOB windows
and the lane's frame and stream behaviour. ``python3 model/check_model.py``
runs its self-checks, and ``python3 model/generate_cases.py`` writes the
test-vector files in ``tests/cases/`` that the testbench reads. The testbench
checks the design against this specification and the model. Each reset is
tested alone, in mid-traffic, followed by an access in the first cycle after
release.

14 Open points and estimates
============================

The points below are not settled by a document available to the project:

* The primitive encodings of section 2.6, except ALIGN(0), have not been
  checked against the SAS-3 standard.
* The byte order in which the CRC and the scrambler pattern meet the
  characters (section 2.4) follows the SAS dword convention as understood
  here. A standard that applied them in SATA order (pattern bits 7:0 to the
  first character) would change the model and two RTL modules.
* The COMSAS idle window and the lower shall-not-detect bounds of section 4.2
  come from the SAS standard's receiver tables and have not been checked
  against their text. SNLT (153,600 OOBI) likewise.
* The deletable primitive rate of the attached phy (two in every 256 dwords)
  that section 3.1 relies on should be confirmed against the SAS-3 clock skew
  management rules.
* A primitive with a running disparity error is passed on as decoded
  (section 2.2). SAS counts such a dword as an invalid dword, so passing it on
  should be checked against the SAS-3 standard.

The figures below rest on estimates: the power and bump pitch of section
10, and the SRAM power and timing, which come from an abstract model with a
typical view only rather than a characterized memory. The link round trip
of section 3.3 is arithmetic; the bench's peer has no cable delay.

15 RTL freeze
=============

The RTL of both levels is frozen at commit ``51eedcf``. Every later change
to ``rtl/`` needs a reason from a report, a review finding or a failing
test, named in its commit. The changes that led up to the freeze were the
receive lane's flow-control FIFO (section 3.5), which keeps received
primitives in wire order, and register widths and packed arrays in the
partition, after sign-off's comparison of the routed netlist with the RTL
found register bits that synthesis had merged or dropped.

The changes since the freeze are listed in the table below, with the report
or test that asked for each.

============  ==========================================================  ==========================================
Commit        Change                                                      Reason
============  ==========================================================  ==========================================
``f4fcdd3``   the receive staging FIFO reads its head entry through a     the four-state reset simulation in Icarus
              named wire; the logic is unchanged                          did not compile the packed-array select
``f5c9c29``   the elastic buffer's and the transmit staging FIFO's        sign-off's gate simulation of the top
              assertions are also disabled while the asynchronous reset   (run 18) stopped at the first edge in every
              port is low; the transmit staging FIFO gains that port as   run, judging state from before reset
              an input for its assertions; the logic is unchanged
``82162b9``   the receive staging FIFO keeps its last place for an EOF,   review findings B1 and B3: credit that the
              marks its losses in the word and starts its credit at a     top withholds must not lose words uncounted
              pool of 8 (the FIFO and ``physalis_pkg``)                   or leave a damaged frame with good status
``e1a0270``   the receive lane grants credit only for free places in the  review findings B1 and B4: a top that
              descriptor and flow-control FIFOs, and carries the loss     drains every staging FIFO at once leaves
              flag through the buffer (section 3.5)                       the FIFO idle and sets the engine a low
                                                                          time that does not bound its backlog; B3:
                                                                          a loss flag must reach the stream
``3732f0b``   the elastic buffer tracks dwords by K28.5 only while dword  tests ``misplaced_comma``,
              sync is not held (section 2.2) and deletes NOTIFY as it     ``notify_deletion`` and ``event_queue``:
              deletes ALIGN (section 3.1); the sequencer queues its       a misplaced K28.5 re-aligned the receive
              events in order (Interface Specification, section 5.3)      path, NOTIFY filled the buffer, and an
                                                                          event undone while it waited was lost
``cc0adf1``   the transmit flush lasts until the engine has taken the     test ``link_loss_flush``: words written
              link-down EVENT (section 6.2)                               for the old link went out on the next one
``764a785``   the ring master runs a command accepted around a            test ``ring_reset_accept``: a write
              ``ring_rst_n`` assertion inside (Interface Specification,   accepted just before ``ring_rst_n`` fell
              section 6.4)                                                was lost
``db7d7cf``   a receive word that arrives while an earlier event waits    test ``sync_event_order``: beyond the
              finds no place in staging (Interface Specification,         ``pe_rx_ready`` budget a word passed
              section 5.3)                                                sync events that waited for room
``772df73``   the sequencer sends an OOB request that waits for the       tests ``oob_reenable`` and
              generator from SP3 and SP5 too (section 5.1); staging puts  ``behind_loss_mark``: a COMINIT seen while
              the mark of a word dropped behind waiting events on the     the lane's COMINIT waited left the lane
              first word kept after it on the wire (Interface             in SP3 for good, and a loss flag landed
              Specification, section 5.3); the receive lane takes a       on an event that came before the loss;
              flagged FRAME_ONE word's marker as it takes a FRAME         a flagged FRAME_ONE word reached
              word's (section 3.5)                                        ``pe_rx`` twice
``be5abc3``   a lane reset's flush steps the elastic buffer's read        test ``slow_rx_reset``: with ``rx_clkN``
              pointer only where it did not step in the cycle before      2,500 ppm slow, the step that ended a
              (section 7)                                                 dword and the first flush step fell
                                                                          between two ``rx_clkN`` edges, and
                                                                          ``gray_step_read_pointer`` failed
============  ==========================================================  ==========================================

Release 1.3's change to the top counters is a patch applied to a copy, as
section 16 describes. The patch is written against release 1.2's RTL,
before the last five changes above, and the ECO runs at commit
``9166bdf``, outside the build and CI.

16 Release 1.3 counter ECO
==========================

16.1 Change
-----------

Release 1.3 widens the sixteen top counters (RX_DROPPED_N, RESERVED_DROPPED_N,
TX_DROPPED_N and FLUSH_COUNT_N of lanes 0 to 3) from 8 to 16 bits. They
saturate at FFFFh, as the lane counters do, and still clear on read, and
IDENTIFICATION reads 50484C02h. Nothing else at the ports or registers
changes. The read and increment rules are those of the Interface
Specification, sections 6.4 and 7.2, with FFFFh and FFFEh in place of FFh and
FEh. An 8-bit count fed once a cycle
saturates in 213 ns, or 107 ns at two a cycle, which is too soon for software
that polls the top to tell a burst of drops from a stream of them. The wider
counters also give the block one counter format.

The change lies inside ``u_top_registers``, whose flops are ungated
``core_clk`` flops in the north band. It adds 128 counter flops, their
incrementers and a wider read multiplexer. The array ``counter`` keeps its
declaration and holds the low bytes, and a new array ``counter_high`` holds
the high bytes, so every register of release 1.2 keeps its name and function.
Widening ``counter`` itself would not do that. Synthesis flattens the packed
array to one 128-bit vector, so bit 8 would move from RESERVED_DROPPED_0 bit 0
to RX_DROPPED_0 bit 8, and every start flop would change function. The
partitions, SRAMs, ports, outline and power grid are untouched, so the
partition's views and sign-off stand.

16.2 Method
-----------

A change to a released design is made as an ECO on its routed database. At
commit ``9166bdf``, where the ECO runs, the released RTL, testbench,
constraints, flow and sign-off configurations are release 1.2's, so ``make
signoff`` there builds release 1.2's databases with their figures. The folder
``eco/`` holds the RTL patch, the testbench patch, the ECO script and the
make file that the main Makefile includes at that commit. Make copies
the RTL, the testbench and the design description to ``build/eco/src``,
applies the patches there, and synthesizes the patched RTL as the flow design
``physalis_top_eco``.

The ECO script starts from release 1.2's final routed top, after its timing
ECO stage. Steps 1 to 8 below run inside one incremental global route, as the
timing ECO stage does.

1. Copy the fan-in cones of the changed registers from the patched RTL's
   synthesis, whose register names match release 1.2's.
2. Remove the gates of the old cones that no longer drive anything.
3. Give each net of release 1.2 that now also feeds new gates a buffer of its
   own at its driver, which drives the new gates. The net gains one load,
   and the resizer can size or remove the buffer, where it may not touch the
   start cell that drives the net.
4. Place the new gates at the mean place of their loads, from the registers
   back through the cone, and legalize them with every cell of release 1.2
   locked. Their inputs from the lanes, the partitions and the reset
   synchronizers take the long wires, one net each.
5. Give the 128 new flops clock leaf buffers of their own, on the parent net
   of each counter's existing leaf, placed beside that leaf's buffer, where
   the parent net's wires already run. An existing leaf holds up to 12 sinks
   within 25 um (section 8.2), and eight more flops would break the slew
   limit.
6. Stitch the new flops into the two top chains, 64 into each (section 11).
7. Repair hold and setup on the new paths, with every net timed on the
   placement estimate. Release 1.2's extraction cannot be read beside it:
   reading a parasitics file clears the estimate of every net that the file
   lacks, which left the new nets without wires in runs 43 and 45.
8. Legalize the new cells.
9. Route: every signal net starts again from its global routing guide, and
   the clock nets keep their wires unless their pins changed.
10. Insert fill and extract parasitics. Every endpoint left under 10 ps of
    hold at either corner gets a buffer in front of it, one a round, while
    its setup keeps 45 ps. Only those buffers are legalized, and only their
    nets are routed again.
11. Write the GDS.

Repair comes before legalization and the first detailed route, so every
repair buffer is legalized and routed. The placement estimate reads the
changed clock nets and the spliced scan paths less well than the extraction
after routing, so step 10 checks hold on the routed top, and its second
detailed route costs run time against the one-hour target.

16.3 Sign-off configuration
---------------------------

The ECO has its own sign-off configuration, ``signoff/physalis_top_eco.toml``.
Its modes, constraints, macros, crossings and supply sources are those of the
top's configuration. Its other entries are listed below.

=====================  ===================================================================
Entry                  Setting
=====================  ===================================================================
Limits                 the top's locked limits, included unchanged
Design and testbench   the patched copies under ``build/eco/src``
Synthesized netlist    the synthesis of the patched RTL
Layout                 the ECO's routed database and GDS
[frozen] start         release 1.2's final routed top
[frozen] kept          ports, pins, pin order, outline, placement and clock tree
[frozen] except        each removed and each added cell by name, with its reason
=====================  ===================================================================

16.4 Targets
------------

The ECO's own targets are listed below. They add to the top's locked limits.

===============================  ================================================================
Target                           Value
===============================  ================================================================
Sign-off                         SIGNOFF PASS of the ECO's configuration and of both release 1.2
                                 configurations, from one ``make signoff`` on a clean checkout
Project scripts on the changed   flat timing in both modes at SS and FF, clock trees, lanes,
top                              scan shift of all ten chains and reset simulation all pass
Cells of release 1.2             none moved
Setup of the changed logic       at least 10 ps on every path at SS
Hold of the changed logic        at least 6.3 ps on every path at sign-off
New clock leaves                 at most 55 ps of slew at TT
Run time                         under one hour from the routed database to GDS on 10 threads
===============================  ================================================================

Release 1.2's top reads 7.0 ps of setup at sign-off, on the transmit lane
outputs, whose window sets that figure. The new paths run between
``core_clk`` registers that the window does not bind, so they keep the top's
target of 10 ps.

16.5 Verification
-----------------

The testbench patch drives RX_DROPPED, RESERVED_DROPPED and TX_DROPPED past
255 on every lane, and reads the exact counts, also in the cycle of an
increment. The double increment of RESERVED_DROPPED cannot be driven from the
ports: the partition passes only word types 1 to 7 to the top, so the receive
side never drops a reserved word, and the bench does not reach inside the
design. No test of the bench reaches FFFFh either, since two saturated
counters would take about 5.5 s of the bench's 40 s.

Both cases are covered by a unit test of ``physalis_top_registers`` alone
(``make eco-unit``). It compares every read of the top's address with a
reference model of the counters under random increments and requests, then
takes every counter past FFFEh by a double increment, holds them at FFFFh,
and reads each lane's RESERVED_DROPPED in the cycle of a double increment. FLUSH_COUNT counts link losses, and each
takes a new bring-up, of which COMINIT and COMSAS alone last 9.8 us. 256 of
them would take milliseconds of simulation, so FLUSH_COUNT is checked at small
exact counts. Its high byte is built by the same code as the other three
counters' high bytes.

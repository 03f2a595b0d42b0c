=============================================================
Runs 48 to 54: five port faults repaired, both levels again
=============================================================

Five faults were shown at the ports of ``physalis_top`` on release 1.2's
RTL, each with input that the documents allow. Each one has a cause in the
RTL, a repair, and a test of the bench that fails on release 1.2's RTL and
passes on the repaired one. The repairs touch the partition (elastic
buffer, sequencer) and the top (ring master, receive merge, transmit
lanes), so both levels were laid out again. Run 48 is ``make signoff`` of
the repaired RTL in the development checkout, run 49 the same from a clean
checkout, stopped when the partition's core was widened, and run 50 is
``make signoff`` of the widened core from a clean checkout. Run 51 is
``make signoff`` from a clean checkout after the top's hold margin was
raised.

1 Faults and repairs
====================

The table lists each fault, its cause and the repair.

===  ===========================================  ============================================  ============================================
No.  Fault at the ports                           Cause                                         Repair
===  ===========================================  ============================================  ============================================
1    A K28.5 in character 1, 2 or 3 of a dword    The elastic buffer's write side started a     The write side takes the receive path's
     re-aligned the receive path: no code         new dword at every K28.5, whatever the        dword sync level through a three-flop
     violation, the frame aborted, and            dword sync state, and dropped the partial     synchronizer and starts a dword at a K28.5
     primitives that were never sent reached      dword in front of it                          only while sync is not held (``3732f0b``)
     ``pe_rx``
2    NOTIFY was not deleted: with rx_clk          The deletable dword was recognized from the   Every K28.5 D31.3 dword is deletable, as
     2,500 ppm fast and NOTIFY in place of        characters of ALIGN(0) to ALIGN(3) only       the receive path already treats NOTIFY
     ALIGN, the elastic buffer overflowed                                                       (``3732f0b``)
3    Words written for the old link went out on   The top flushed the lane for four cycles      The flush lasts until the engine has taken
     the next one                                 when the link-down EVENT entered the top,     the link-down EVENT on ``pe_rx``, and
                                                  while the EVENT could still wait behind       ``pe_tx_ready[N]`` stays 0 throughout
                                                  ``pe_rx_ready`` low                           (``cc0adf1``)
4    Sync-lost and sync-regained EVENTs were      The sequencer sent the difference between     An in-order queue of eight events, with
     withdrawn while they waited                  the state last reported and the present       three places kept for link changes
                                                  state                                         (``3732f0b``)
5    A ring write accepted just before            The core side saw the ring reset on the same  The core side launches every request that
     ``ring_rst_n`` fell was lost                 edge as the request, or one edge before it,   it sees and drops only its response; a
                                                  and went to its wait state                    command accepted at the edge where the
                                                                                                ring side's reset applies still raises
                                                                                                the request (``764a785``)
===  ===========================================  ============================================  ============================================

A sixth finding was a comment in the top's power grid script that put the
VDD and VSS straps 4 um apart from where pdngen draws them. A session of
OpenROAD with the script's stripe commands on the top's outline read the M9
straps at 250 to 252 um (VSS) and 254 to 256 um (VDD), and the same
pattern on M8, so the comment now gives VSS at 3 + 8k um and VDD at 7 + 8k
um, which the Integration Notes, section 8, and sign-off's feed points
already used.

The documents describe the repaired behaviour: the Specification, sections
2.2, 3.1, 6.2 and 7, the Interface Specification, sections 5.1, 5.3, 6.4,
7.1 and 7.2, and the Integration Notes, sections 4 and 5.

2 Tests
=======

Each test was run on release 1.2's RTL first, where it fails, and then on
the repaired RTL, where it passes. The bench allows twelve runs, so each
test runs after an existing test in one of the twelve runs, and the
existing tests keep their stimulus.

=====================  ==================  =====================================================================
Test                   Run                 First failing line on release 1.2's RTL
=====================  ==================  =====================================================================
``misplaced_comma``    ``line_errors``     ``one K28.5 out of place: CODE_ERRORS of instance 1 reads 0, expected 1``
``notify_deletion``    ``rates``           ``ELASTIC_OVERFLOWS of instance 1 reads 9, expected 0``
``link_loss_flush``    ``ordering``        ``lane 0 transmit: primitive 0a0055bc, expected 110055bc``
``event_queue``        ``rx_order``        ``lane 0 events behind a full staging FIFO: ... receive 6+0``
``ring_reset_accept``  ``ring``            ``ring_rst_n 0.0 ns after a write was accepted: lane 0 SNLT 1e000, written 2000``
=====================  ==================  =====================================================================

``notify_deletion`` checks ALIGNS_DROPPED within 3 dwords of the gain that
the ppm offset gives, since the exact count depends on where each NOTIFY
meets the threshold. ``ring_reset_accept`` sweeps the delay from the
accepting edge to the fall of ``ring_rst_n`` from 0 to 15 ns in 300 ps
steps, and offers a write at each of the first four edges after the fall.

On the repaired RTL the bench passes all twelve runs (32.6 s of simulation
in all), coverage reads 98.50% of lines and 98.33% of branches at the top,
and the mutants of the default draw are caught as before (29 of 30, control
19 of 20). No survivor and no unreached line lies in the changed logic.
A second draw of mutants (``--seed 2``), which sign-off does not run, left
11 of 30 alive at the top (76.7%, below the 85% bar), all in logic that
the repairs did not touch, among them ``sync_lost_event`` without its
reset in ``physalis_rx`` and the decoder's ``k_seven6``. The bench was not
strengthened against them here.

3 Run 48: the repaired RTL on the old core
==========================================

Run 48 built both levels of commit ``6855c9f`` in the development checkout
with ``make signoff``'s thread counts (8 for the partition, 10 for the top).
Both levels signed off (SIGNOFF PASS physalis_phy, 27 checks, and
physalis_top, 29 checks), and every own script passed but one:

.. code-block:: text

   Cells    22924 logic cells, 3412.2 um2 with taps, 0 macros
   Utilization 58.4% of 5838.1 um2 of core, limit 58%  FAIL

Synthesis gave 22,507 cells against release 1.2's 22,491, so the repairs
cost few gates; the routed partition had 129 more cells than run 39's
(22,924 against 22,795), mostly buffers of the tree and of repair. The
outline cannot grow: a width of one track pitch more (65.232 um) leaves
58.04%, two (65.664 um) give a height over width of 1.447, under the
specification's 1.45, and one row pair more (97.20 um) takes the outline
to 6,299 um2, over the 6,250 um2 goal. The core had 0.972 um of margin at
each side, which nothing uses, so commit ``f76ccc0`` moves both core edges
out by 0.432 um, the M3 and M5 track pitch, so that tracks keep their phase:
1,180 sites by 344 rows, 5,918 um2 of core. The placed partition then read
54.5% in the floorplan check (range 54 to 66%).

Run 48's other figures at sign-off: the partition's setup 9.5 ps and hold
4.4 ps at SS (7.4 ps at FF); the top's setup 7.5 ps at SS on a transmit
lane output (``u_phy0`` to ``tx_data0[3]``) and hold 0.5 ps at FF on the
scan path from ``u_rx_lane3.spine_word[66]`` to the SI of
``u_tx_lane2.txq_data[62]``. The top's flow read 8.5 ps of setup at SS and
0.5 ps of hold at FF on its own extraction before its ECO stage, which
swapped ten cells' threshold voltage (setup 19.2 ps) and left hold, since
the top's trigger is a hold under 0.

Run 49, ``make signoff`` of ``6855c9f`` from a clean checkout, was stopped
in the top's tree when the core change was made.

4 Run 50: the widened core from a clean checkout
================================================

Run 50 is ``make signoff`` of commit ``f76ccc0`` from a clean checkout with
an empty build folder, started at 02:53 on 15 cores. Its partition signed
off (SIGNOFF PASS physalis_phy, 27 checks): setup 9.9 ps and hold 4.1 ps at
SS, 8.2 ps at FF, 22,930 cells and 3,383 um2 at sign-off. The flow read
44.2 ps of setup at SS and 8.2 ps of hold at FF on its own extraction, so
its ECO stage changed nothing. The project's area report, run by hand on
the routed partition into a folder of its own, reads:

.. code-block:: text

   Cells    22930 logic cells, 3413.1 um2 with taps, 0 macros
   Utilization 57.7% of 5918.3 um2 of core, limit 58%  pass
   Aspect   64.80 x 95.04 um, height / width 1.467, range 1.45 to 1.55  pass

The top routed in 2,261 s. On the new partition's views its flow read
6.8 ps of setup at SS and -3.8 ps of hold at FF before the ECO stage
(run 48: 8.5 ps and 0.5 ps). The stage swapped seven cells' threshold
voltage (setup 15.1 ps), added 100 hold buffers to a 10 ps margin and
routed the top again, and that route stopped twice with DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_lane1.gen_descriptor\[2\].entry_info\[2\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0986] DRT-1231 on u_rx_lane1.gen_descriptor\[2\].entry_info\[2\]$_DFF_P_/SE: net net714 loses its wires and routing runs again.
   [ERROR DRT-1231] Pin u_rx_lane0.gen_acknowledge\[1\].entry_dword\[5\]$_DFF_P_/SE does not have access point

Each stop strips the net and starts the router's passes again, about ten
minutes a pass here (first pass 1,178 violations, after the first restart
2,165 and then 1,962). The run was still in that route when the work of
this record landed, so the top of ``f76ccc0`` has no sign-off, and the
repaired design is not signed off as one run. The partition's recorded
figures in ``runs/signoff.csv`` are run 50's; the top's are still release
1.2's (run 39).

The worst hold endpoint at FF was ``u_rx_lane2.spine_word[60]`` at its SI
pin (-3.8 ps), a scan hop like run 48's worst sign-off path; the path
itself was not read, nor the cause of the pin access failures. After the
second restart the router's first pass left 3,156 violations.

5 Run 50's hold at the top, read
================================

Run 50's routed top was read again after the stop, in an OpenROAD session
of its own with the fast libraries, the partition's fast view, the flow's
extraction of the routed top and the top's flow constraints. It read -2.8 ps
of hold at FF (the ECO stage read -3.8 ps on both corners' libraries), on
the path from ``scan_in[1]`` to the SI pin of ``u_rx_lane2.spine_word[60]``,
the first flop of chain 1:

.. code-block:: text

   268.3 ^ u_rx_lane0.gen_descriptor[4].entry_type[1]$_DFF_P_/CLK   the input's reference clock pin
  -25.0    input external delay
   315.1 v u_rx_lane2.spine_word[60]$_DFF_P_/SI                    after three buffers, two of them hold buffers
   305.6 ^ u_rx_lane2.spine_word[60]$_DFF_P_/CLK                   capture clock, behind the spine clock gate
     8.0    clock uncertainty, 4.3 library hold time
    -2.8    slack

The scan input's hold budget counts from the clock arrival of a flop on
another lane's leaf, and the capture flop's gated spine clock arrives
37.3 ps after it. Global routing had repaired hold at FF to +10.0 ps (91
buffers at 93 endpoints), so the routed clocks and wires took up to 13.8 ps
from the estimate on this path; run 48's routed top read +0.5 ps on the
same repair. The routed top's hold at FF therefore stands 10 to 14 ps
below the global routing estimate, the worst endpoint a scan path in both
runs, and the ECO stage's repair of the difference costs a detailed
route of the whole top that run 50 could not finish.

Commit ``d3f1dbc`` sets the top's hold margin to 25 ps after the tree and
at global routing, and the top's ECO stage, where a miss still triggers
it, repairs to 5 ps instead of 10 (sign-off read the top's hold equal to
the flow's extraction in run 48). The partition keeps 10 ps. The same
commit corrects the README's row for ``make eco``.

6 Run 51: both levels signed off from a clean checkout
======================================================

Run 51 is ``make signoff`` of commit ``d3f1dbc`` from a clean checkout with
an empty build folder, started at 05:42 on 15 cores and ended at 08:00 with
"signoff: every level and script passed". Its partition is run 50's, cell
for cell: the same figures at sign-off (SIGNOFF PASS physalis_phy, 27
checks; setup 9.9 ps, hold 4.1 ps at SS and 8.2 ps at FF) and the same
picture. The top:

==========================================  ===============  ===============
Top, flow step                              Run 50           Run 51
==========================================  ===============  ===============
Hold buffers after the tree                 1,940            7,623
Hold buffers at global routing              91               223
Global routing overflow                     0                0
Nets routed                                 29,179           36,034
Detailed routing                            2,261 s          2,510 s
Flow's extraction: setup at SS, hold at FF  6.8 ps, -3.8 ps  5.3 ps, 12.7 ps
ECO stage                                   100 hold         seven threshold
                                            buffers and a    swaps (setup
                                            full reroute,    24.7 ps), no
                                            stopped          routing
==========================================  ===============  ===============

The top signed off (SIGNOFF PASS physalis_top, 29 checks): setup 8.2 ps
and hold 7.6 ps at SS (16.7 ps at FF in mode func, 11.4 ps at FF in mode
shift), 35,437 placed cells and 4,989 um2 of cell area (run 48: 28,672 and
4,497 um2), 119.9 mW. The 25 ps margin is blunt: the tree's hold repair
now buffers every endpoint under 25 ps on placement parasitics (7,457
endpoints), where run 50's ECO stage needed 100 buffers to bring its
routed top to 10 ps, so the top carries 5,815 more hold buffers than run
50 from the tree and global routing. The project's scripts
all pass; the flat core_clk skew at SS is 99.5 ps against 100 (run 48:
87.8 ps), set by the top's own sinks, whose late arrivals spread from
404.1 to 503.7 ps.

7 Runs 52 to 54: the new bench tests
====================================

Three bench tests answer the survivors of a second mutant draw (``--seed
2``, which sign-off does not run): ``register_readback``, ``clock_pins``
and ``receive_rules``, appended to the runs ``ring`` and ``line_errors``
(commit ``8f097ff``). The later commits change only the bench and
documents, so runs 52 to 54 are ``make signoff`` in run 51's checkout and
build folder, where every layout stage was up to date, and sign-off and
the project's scripts ran again.

Run 52 (``8f097ff``) failed the partition's gate simulation on the final
netlist, from every start, in the run that ends with ``clock_pins``:

.. code-block:: text

   fail final/test=ring+ring_reset_accept+register_readback+clock_pins: fails from seed1, seed2, seed3, ones:
   BENCH FAIL: lane 0: transmitted OOB idle of 735 cycles after 384

The test raised ``scan_en`` for 20 cycles out of reset to show that the
transmit clock gate's test enable opens the gate. In the RTL ``scan_en``
reaches only the clock gates, but in a scan-inserted netlist it also
selects the scan input of every scan flop, so every chain shifted and the
transmit lanes sent shifted data. The run was stopped in the top's
sign-off.

Run 53 (``dd72213``: pins not judged during the window, every domain reset
after it) signed off the partition (SIGNOFF PASS physalis_phy, 27 checks).
A gate simulation of the top outside the run failed the same run there:
the top's chains shifted and handed each partition a staging word of type
0, and the partition's assertion ``word_type_sent`` fired. Run 53 was
stopped in the top's sign-off.

Commit ``f42c5ee`` raises ``scan_en`` only in scan mode, with the resets
held at the ports: the reset synchronizers then hold their outputs
inactive, so the registers keep CONTROL, no assertion is armed, and
``tx_clk`` carries ``scan_clk``. The test checks 0101 on the four
``tx_clk`` pins with CONTROL bit 3 cleared on lanes 1 and 3, then 1111
with ``scan_en`` at 1. Run 54 is ``make signoff`` of that commit:
SIGNOFF PASS physalis_phy (27 checks) and physalis_top (29 checks), and
"signoff: every level and script passed". Every layout figure equals run
51's. Coverage reads 98.2% of lines and 98.5% of branches at the partition
and 98.5% and 98.6% at the top. Sign-off's mutant draws are caught
100.0% (control 95%) at the partition and 96.7% (control 95%) at the top.
The bench's twelve runs took 55 s together, since a CI run shared the
machine.

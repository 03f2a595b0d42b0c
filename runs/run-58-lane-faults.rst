==========================================================================
Runs 58 to 62: OOB re-enable, loss marks behind events, flat skew, setup
==========================================================================

Two faults in the partition and one in the top's receive lane were
repaired, and both levels were laid out again. Runs 58 to 61 tried tree
steps on run 57's placed top, and run 62 is ``make signoff`` of both levels
from a clean checkout with an empty build folder.

1 Faults and repairs
====================

A COMINIT from the attached phy could leave a lane in SP3 for good. The
OOB generator runs a signal to its end whatever the sequencer does, so a
request made on entry to SP0 or SP4 waits while an older signal runs. The
sequencer sent the request only while the state was SP0 (COMINIT) or SP4
(COMSAS). After CONTROL link enable was cleared and set again inside the
lane's COMSAS, a COMINIT detected in SP0 took the state to SP3 before the
generator was free; the request was then cleared without being sent, and
SP3 waited for a done pulse that never came. SP5 and the first cycle of SP0
and SP4 had the same shape. Commit ``772df73`` sends the waiting request
from SP3 and SP5 too.

Beyond the ``pe_rx_ready`` budget, a SOF, EOF or primitive dropped behind a
waiting EVENT set the loss flag of the next word kept, which was that EVENT,
although the EVENT came before it on the wire, and the first word kept
after it carried no flag. In ``772df73`` the sequencer reports, with each
receive word, how many events came before it and have not yet entered
staging, and whether one of them is a change still held as state. Staging
sets the mark that many words ahead, and a mark that counted a held change
waits apart until the change is queued, or moves one word nearer if the
change is withdrawn and never sent (Interface Specification, section 5.3).

The third fault was found by the new test's random rounds. A frame word
that arrives with the loss flag leaves a marker entry in the receive lane's
descriptor FIFO, and only a FRAME entry was taken as a marker. A flagged
FRAME_ONE word's marker left as a word of its own, and the buffer read then
sent the same word again. ``772df73`` takes a FRAME_ONE entry as a marker
too. Before it, the fault showed when a frame lost its SOF and FRAME words
in staging and kept its FRAME_ONE.

2 Tests
=======

``oob_reenable`` (run ``oob``) clears and sets link enable inside the
lane's COMSAS and has the phy start a COMINIT about 200 cycles later, on
lane 0 with a phy that answers normally and on lane 1 with one that sends
its COMSAS straight after its COMINIT. It checks the OOB signals at the
pins (the interrupted COMSAS, then COMINIT, then COMSAS, then a speed
negotiation window) and link up within 60 us. ``behind_loss_mark`` (run
``rx_order``) is the case of the fault report, checked word by word, and
eight random rounds on all four lanes in which every kept word's flag must
equal "a SOF, EOF or primitive was dropped since the previous kept word in
wire order". ``deep_loss_mark`` drops words behind six waiting events,
behind a held change that is later queued, and behind one that is
withdrawn.

On the RTL before ``772df73``:

.. code-block:: text

   oob_reenable      488 checks, 6 failed
     no link within 60 us of the COMSAS's first burst, sequencer states 0 3
   behind_loss_mark  10,478 checks, 36 failed
     first primitive after the lost frame 6000000000280055bc taken with loss
     flag 0, expected 1
     lane 2, random round 1: EVENT 740000000000000000 taken with loss flag 1,
     expected 0

With the staging repair but without the receive lane's, ``behind_loss_mark``
failed one check (``FRAME_ONE 200000000031b3413e taken a second time at
pe_rx``). With ``772df73`` every bench run passes at both levels. The
partition's mutant run on ``3f4f5ad`` left mutant 23 (``loss_marks`` bit 6
stuck at 0) alive, since no test dropped a word behind six events;
``deep_loss_mark`` kills it, and the partition catches 30 of 30 in its
"all" draw. It fails four checks on a copy with that bit forced to 0.

The test for the SP5 twin is partial: with the repair, SP4 always starts
with the generator free, so a COMSAS request waiting in SP5 arises only
from a detection in SP4's first cycle, which no test drives. Lane 1 of
``oob_reenable`` covers a COMSAS received while the lane's own COMINIT is
on the line.

3 Flat core_clk skew
====================

Run 57 read 109.0 ps of flat core_clk skew at SS. Its latest flops,
receive lane 0's acknowledgement entry 3 at 512.1 ps, sat behind a balance
buffer that the gate balance had put ahead of their gate, on a leaf of a
net that the late-gate step had loaded with the gates it moved up
(``delaybuf_30_core_clk``: 22 loads, 49.5 fF, 79.5 ps of slew at SS on
sign-off's extraction). The step judged that gate on time when it ran. The
earliest flops were the early launch flops at 403.0 to 412.7 ps, 15 ps
before the next one (427.6 ps).

Runs 58 to 61 ran the top's tree stage alone on run 57's placed top, in
run 57's checkout, and were read on placement parasitics at the end of the
stage (a probe outside the tree loads the stage's database and reads every
core_clk sink at SS).

=====  ============================================  ==========  =============
Run    Tree steps                                    Spread, ps  Hold buffers
=====  ============================================  ==========  =============
57     late gates once, no bound                     133.2       413
58     late gates bounded at 55 ps of clock slew     stopped     stopped
59     both passes bounded at 68 ps                  114.1       7,837
60     as 59, leaves again, lane buffers BUFx4f      114.1       7,837
61     first pass unbounded, second bounded          stopped     stopped
=====  ============================================  ==========  =============

Run 58 was stopped after the first pass: 13 of lanes 0 and 1's gates
stayed 33 to 59 ps late. Runs 59 and 60 brought the spread down, but the
gated flops that stayed late cost 7,837 hold buffers at the tree, against
run 57's 413 and release 1.2's limit of 2,400. The late leaf step run
again in run 60 moved nothing, and was taken out. Run 61, with the first
pass unbounded, showed that a second pass bounded at 68 ps cannot raise
receive lane 0's gates: one level up read 149 to 151 ps of slew there, on
nets that the first pass had loaded. It stopped on a variable name that
the SRAM clock step already held as an array (``f31a5e8``).

The tree stage of run 62 therefore keeps the first pass as in run 57, runs
the bounded pass again after the SRAM clocks, and then sends back to its
leaf any early launch flop more than 110 ps before the latest sink on
placement parasitics. Run 57 read 133.2 ps of spread there against 109.0
ps on sign-off's extraction, so 110 ps stands for about 90.

On run 62's new partition the first pass behaved otherwise than on run
57's. It moved gate clock inputs up 137 levels (run 61, on run 57's
placement: 87), and the own flops still spread from 427.0 to 559.7 ps at
SS when the partition pins were balanced. The second pass raised 3 levels,
and the 8 early launch flops went back to their leaves, which left the
spread at 132.7 ps (log lines FLW-0995 to FLW-0997):

.. code-block:: text

   [INFO FLW-0992] Late gates: clock inputs moved up 137 levels.
   [INFO FLW-0994] Late gates again: clock inputs moved up 3 levels.
   [INFO FLW-0995] Sinks at SS: 409.8 to 559.7 ps, 149.9 ps apart.
   [INFO FLW-0997] Sinks at SS: 427.0 to 559.7 ps, 132.7 ps apart, 8 early launch flops back.
   [INFO RSZ-0046] Found 8204 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10408 hold buffers.

Read on the stage's database after its repairs, the sinks spread from
434.5 ps (transmit lane 2's descriptor entry 7) to 597.2 ps (receive lane
2's flow-control entries, behind gates ``gen_flow[0]`` to ``[7]``), 162.7
ps, and the clock inputs of gates moved up read up to 399.2 ps of slew at
SS. The gates piled on a few nets high in the tree load them, and every
sink below them comes late. The late-gate step is therefore no remedy for
the tree builder's gated branches: it closed run 57 to 109.0 ps only on
that placement. A remedy would drive raised gates from buffers of their
own, or have the tree builder see each gate's insertion; neither was
tried.

4 Lane port buffers
===================

Run 57's sign-off setup at the top, 7.6 ps, was on a falling
``tx_data2[4]`` against the rising ``tx_clk2``. The lane's port buffers,
BUFx4 in RVT, take 53.0 ps to fall and 48.3 ps to rise at the lane load at
SS (the kit's tables at 8 ps of input slew and 10.1 fF), so a falling
output lost about 5 ps of the transmit window to the forwarded clock's
rising edge. BUFx4f differs by under 1 ps (37.6 and 36.8 ps). The lane
port buffers become BUFx4f, 8 sites wide, which fit the 0.48 um pitch of
the partition's pins; run 60 placed them legally.

5 Run 62
========

Run 62 is ``make signoff`` of ``5c43851`` from a clean checkout with an
empty build folder. It was fast-forwarded to ``c1dee1e``, which adds only
the bench test ``deep_loss_mark``, while the partition was being routed,
and stopped in the top's tree on the error of section 3. ``make signoff``
then ran again at ``f31a5e8`` in the same checkout, where every stage up to
the top's tree was up to date, so the partition's layout is that of the
first start and its sign-off that of the second.

The partition's flow took 25 minutes and needed no ECO.
``SIGNOFF PASS physalis_phy: 27 passed``, with setup 8.5 ps (output
``tx_data[4]`` at SS) and hold 4.9 ps (output ``tx_rate[0]`` at SS),
23,045 cells at synthesis, mutants 30 of 30 (control 19 of 20) and line
and branch coverage 98.2% and 98.5%. The area report fails:

.. code-block:: text

   Cells    23447 logic cells, 3447.3 um2 with taps, 0 macros
   SLVT     2436 of 23447 cells, 10.4% (LVT 5435, RVT 15576), limit 32%  pass
   Utilization 58.2% of 5918.3 um2 of core, limit 58%  FAIL

The repairs added 274 cells at synthesis (22,771 in run 57) and took the
partition 0.25 points over its 58% (58.25%, about 15 um2 of cells). Which
of the repairs' cells weigh most was not read.

The top's tree took 2,530 s and 10,408 hold buffers, global routing 48
more, and detailed routing 2,686 s. The ECO stage then read hold under
zero on the flow's extraction, added one buffer, and routed the whole top
again. That route stopped twice on DRT-1231 (a pin without an access
point: ``u_rx_lane3.gen_flow[3].entry_tag[3]`` D, then
``u_ring_master.launch_data[2]`` SE), each stop starting the router's
passes again with the violations at 1,924 and not falling, and run 62 was
stopped there, about 40 minutes into the stage. The top was then signed
off on the routed database before the ECO, outside ``make signoff``
(section 6).

6 Run 62's top before its ECO
=============================

``signoff run signoff/physalis_top.toml`` ran on the routed top of run 62
before the ECO stage (``6_final.odb`` of the base flow), in run 62's
checkout at ``f31a5e8``, without ``--record``. It fails one check:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 80 s
         fail hold/shift/FF: -0.009102 ns (at least 0), rx_data0[1] to
         u_phy0/rx_data[1]; 11 of 14310 endpoints miss, by 0.09598 ns in all

The lane port buffers of commit ``5c43851`` went to every lane port, the
receive inputs among them, and BUFx4f is 11 to 15 ps faster than BUFx4 at
SS in the kit's tables. Every failing endpoint is a receive input, which
the change made earlier, so it is the likely cause; the path was not
compared with run 57's. Only the transmit ports needed the change. On the transmit side it did what section 4 expected:

===============================  ============  ============
Lane outputs at SS               Run 57        Run 62
===============================  ============  ============
Setup, worst                     7.6 ps        10.5 ps
Hold, worst                      6.4 ps        9.0 ps
===============================  ============  ============

The clock report on the same database (``make measure-clocks`` at SS):

.. code-block:: text

   Tree          Sinks Earliest   Latest  Limit    Skew  Limit  Verdict
   core_clk      22131    346.0    536.1    600   137.1    100  FAIL
     own                    6427 sinks, late  399.0 to  536.1 ps

Every other check passed: ``SIGNOFF FAIL physalis_top (not signed off): 29
passed; failed: slack``. At FF the clock report reads 317.2 ps of insertion
and 88.1 ps of skew, which pass.

7 Not done
==========

- No layout of the repaired design meets every target: the partition's
  utilization, the top's flat skew, hold buffers and shift hold miss, and
  ``make signoff`` stopped in the top's ECO stage.
- ``make handoff`` was not run on run 62, since neither level of it is the
  signed-off design.
- The next run would keep BUFx4 at the receive lane ports, shed cells in
  the partition, and replace the late-gate step by one that drives raised
  gates from buffers of their own. None of these was written.

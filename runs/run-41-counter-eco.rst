=====================================================
Runs 41 to 47: Release 1.3 Counter ECO
=====================================================

Release 1.3 widens the top's sixteen counters to 16 bits (Specification,
section 16) as a functional ECO on release 1.2's routed top. Run 41 is the
ECO script's development on run 39's routed top. Run 42 is ``make signoff``
from a clean checkout with an empty build folder, which rebuilt release 1.2
and ran the ECO on it.

1 Method
========

The ECO starts from the top's ``6_final.odb`` after its timing ECO stage and
the flow's extraction of it. ``eco/cone_patch.py`` reads the synthesis of
the patched RTL and lists the fan-in cone of every changed register (the 256
count bytes and read data bits 0, 1 and 8 to 15) back to registers, macros
and ports. ``eco/counters.tcl`` builds those gates in the database, moves
the changed registers' D pins onto them, removes the gates of the old cones
that then drive nothing, gives the 128 new flops leaf buffers of their own
on the parent net of their low byte's leaf, splices 64 new flops into each
top chain, legalizes with every start cell locked, repairs the new paths
with every start cell and net held, legalizes again and routes.

The patch of run 42 is listed below, from its log.

.. code-block:: text

   [INFO FLW-0905] Patch: 266 registers, 1424 gates, 5083 connections.
   [INFO FLW-0909] Old cones: 557 dead gates removed.
   [INFO FLW-0911] Scan chain scan_in[0]: 64 new flops after u_top_registers.counter\[18\]$_SDFF_PP0_, before u_top_registers.counter\[19\]$_SDFF_PP0_.
   [INFO FLW-0911] Scan chain scan_in[1]: 64 new flops after u_rx_lane2.spine_primitive$_SDFF_PP0_, before u_rx_lane2.spine_word\[26\]$_DFF_P_.
   [INFO FLW-0915] changed registers, before repair   slow  setup    248.2 ps (u_top_registers.counter_high[9]$_SDFF_PP0_/D)  hold     46.4 ps (u_top_registers.ring_out_data[13]$_DFF_P_/D)
   [INFO FLW-0915] changed registers, before repair   fast  setup    500.8 ps (u_top_registers.counter_high[59]$_SDFF_PP0_/D)  hold      5.5 ps (u_top_registers.ring_out_data[14]$_DFF_P_/D)
   [INFO FLW-0915] changed registers, after repair    slow  setup     16.7 ps (u_top_registers.counter[57]$_SDFF_PP0_/D)  hold     78.2 ps (u_top_registers.counter[73]$_SDFF_PN0_/D)
   [INFO FLW-0915] changed registers, after repair    fast  setup    377.5 ps (u_top_registers.counter_high[59]$_SDFF_PP0_/D)  hold     25.2 ps (u_top_registers.counter[73]$_SDFF_PN0_/D)
   [INFO FLW-0913] Nets of start cells beside new ones, routed again: 1056.
   [INFO FLW-0913] 1583 cells added, 557 removed, 1829 nets to route.

The 1,583 added cells are 1,424 cone gates, 128 high-byte flops, 18 leaf
buffers and 13 repair buffers. The 557 removed cells are 545 gates of the
old cones and 12 placement repair buffers on them. All counter flops of
release 1.2 lie in chain 0, so chain 1 takes its half beside the receive lane 2
flop nearest to the half's middle. The new leaves carry 1 to 12 flops, as
their low bytes' leaves carry 1 to 12 counter flops. The flow's worst slacks
over the whole top stayed at release 1.2's (24.7 ps setup at SS before the
repair, 6.5 ps hold at SS and 5.0 ps at FF), except setup at SS, which the
repair left at 16.7 ps on a changed register.

2 Run 41
========

Run 41 ran the script on run 39's routed top in the development checkout.
Its first rounds stopped on the script's own faults, each fixed before the
next round:

- Held start cells could not be removed (ODB-0362 on the fillers), so the
  start is held only from the repair on.
- A new synthesis names some registers with another suffix
  (``counter[0]$_SDFF_PP0_`` for release 1.2's ``$_SDFF_PN0_``). Registers
  are matched by their name before the suffix.
- The dead gate sweep read a net that it had just destroyed (a double free).
- No counter flop lies in chain 1, so the splice takes the nearest flop of
  each chain.
- The resizer inserts no buffer at a held cell's pin (RSZ-3006 at
  ``ring_out_data[9]``). Start cells on changed nets stay free in repair,
  and a start cell that repair resizes gets its master back (none did).

The full round then routed. Its first detailed routing pass took 15:43
with 5,696 violations, and the router stopped in its third pass with
DRT-1231 (a pin without an access point) on
``u_tx_lane0.gen_flow[2].entry_tag[0]/D``, a flop that the ECO did not
touch. The script then removes that net's wires and routes again from the
first pass. The second route stopped again in its second pass, on
``u_rx_lane1.spine_word[62]/D``. Each new start cost about 25 minutes
beside run 42's top. Commit ``1153e22`` routes the nets of start cells in
the same row as a new cell, within two sites of it, afresh (1,056 nets).
That did not help: the next round stopped on the same first pin, and a
``pin_access`` session on the database before routing found a preferred
access point on every pin. Run 41 was then stopped so that run 42 had the
cores.

3 Run 42
========

Run 42 is ``make signoff`` of commit ``0180499`` from a clean checkout with
an empty build folder, started at 01:46. The checkout was fast-forwarded to
``5f1c2a3`` (the unit test) and then to ``1153e22`` (the neighbour nets)
while release 1.2's stages ran, before its ECO started. Release 1.2's stages
read none of the changed files, and they repeated run 39: the partition's
sign-off figures left ``runs/signoff.csv`` unchanged (SIGNOFF PASS, 27
checks), the top's flow read the same slacks before and after its timing
ECO stage (24.7 ps setup and 6.5 ps hold at SS, 5.0 ps hold at FF), and the
ECO's cell list equals run 41's. The top's detailed routing took 3,843 s
here against run 39's 2,536 s, beside run 41 on the same cores.

The ECO ran from 03:41 to 06:30. Its edits, repair and legalization took
about four minutes, as in run 41 (section 1). Its detailed routing failed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6474.     first start, pass 0
   [WARNING FLW-0904] DRT-1231 on u_tx_lane0.gen_flow\[2\].entry_tag\[0\]$_DFF_P_/D: net u_tx_lane0.primitive_pushed\[0\] loses its wires and routing runs again.
   [WARNING FLW-0904] DRT-1231 on u_rx_lane1.spine_word\[62\]$_DFF_P_/D: net _07990_ loses its wires and routing runs again.
   [INFO DRT-0199]   Number of violations = 9092.     third start, pass 0
   [INFO DRT-0199]   Number of violations = 4057.     pass 1
   [INFO DRT-0199]   Number of violations = 2674.     pass 3
   [INFO DRT-0199]   Number of violations = 2635.     passes 5 to 64
   [INFO FLW-0913] Detailed routing and antenna repair: 10013 s.
   [ERROR FLW-0914] ECO routing left 2635 DRC violations or unrouted nets

The third start took 4,224 s. Its 2,635 violations are 2,030 metal
spacing, 262 end-of-line keep-out, 176 shorts and a few cut spacing
markers; 1,853 of the markers name VDD or VSS, and most of the others name
the gated clock nets of the receive and transmit lanes' descriptor and flow
entries (``clknet_0_u_rx_lane0.gen_descriptor[1].entry_clock`` and the
like), which carry the tree's double-spacing rule, beside the M1 and M2
rails. Run 41's first start, without the neighbour nets routed afresh, had
read 5,696 and then 1,535 violations in its first two passes. The cause of
the stall was not found: the routing layer range in the database is M2 to
M7, as in the flow, and 29,297 of its 29,318 nets keep their global routing
guides.

Run 42 ended "signoff: see the failures above" at 07:27. Release 1.2 signed
off again beside the ECO: SIGNOFF PASS physalis_phy (27 checks) and
physalis_top (29 checks), and every own script on release 1.2 passed (flat
timing in both modes at SS and FF, clock trees with 74.8 ps of flat
core_clk skew at SS, lanes, area and channels, IR sum 1.141%, port
buffers, scan shift of all ten chains, both reset simulations).

With no routed ECO, the rest of run 42 ran as far as it could. The ECO's
sign-off passed the checks that read only the patched RTL, bench and
synthesis, and failed every check that reads the layout:

.. code-block:: text

   PASS  bench     12 runs, BENCH PASS
   PASS  coverage  lines 98.108 % (1919 of 1956), branches 97.938 % (855 of 873)
   PASS  mutants   all 29 of 30 caught (1 others proved equivalent), control 19 of 20
   PASS  size      23947 cells (at most 42000), buffers and ties aside; 28000 planned
   ERROR gatesim   final/build: there is no file .../counters/6_final.odb (synth: every run passes from seed1, seed2, seed3, ones)
   SIGNOFF FAIL physalis_top_eco (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, ...

Its ``--record`` wrote the two figures that it had (the bench's payload and
the synthesized cell count) into ``runs/signoff.csv`` of run 42's checkout,
so that checkout is modified. The ECO's scan shift had no database and
failed. The reset simulation on the patched RTL and the unit test passed.

4 Run 43
========

Run 43 ran the ECO again in the development checkout on run 39's top, with
``ECO_ROUTE_ALL=1``: every signal and clock net lost its wires and the
router started from the global routing guides, as a full route does. It
ran from 06:40 to 07:57 (1 h 17 min, beside run 42's last steps and CI)
and routed clean, without a DRT-1231 stop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9373.     pass 0
   [INFO DRT-0199]   Number of violations = 1204.     pass 2
   [INFO DRT-0199]   Number of violations = 101.      pass 3
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0913] Detailed routing and antenna repair: 4251 s.
   [INFO FLW-0903] release 1.3 (flow extraction)      slow  setup   -184.6 ps  hold      7.5 ps
   [INFO FLW-0903] release 1.3 (flow extraction)      fast  setup    261.2 ps  hold    -12.6 ps
   [INFO FLW-0915] changed registers (flow extraction) slow  setup   -184.6 ps (u_top_registers.ring_out_data[14]$_DFF_P_/D)  hold    105.4 ps (u_top_registers.counter[64]$_SDFF_PN0_/D)
   [INFO FLW-0915] changed registers (flow extraction) fast  setup    325.9 ps (u_top_registers.counter_high[124]$_SDFF_PP0_/D)  hold     34.9 ps (u_top_registers.counter[96]$_SDFF_PN0_/D)

The routed top misses timing on the flow's own extraction: -184.6 ps of
setup at SS on a changed read data bit, where the estimate after repair
read 16.7 ps, and -12.6 ps of hold at FF on a path outside the change,
which a full reroute of the clock nets can move. The picture below
(``make eco-image``, run 43) shows the cause of the setup miss: besides the
cluster of new flops (red) and cone gates (blue) in the north band, a
string of cone gates runs down the channel between lane 1's and lane 2's
SRAMs to the partitions' edge. The first places of the new gates average
the places of the cells that they connect, and gates whose inputs come from
the lanes' registers (the drop flags) or from the reset synchronizer were
pulled towards them and legalized along the way, so the read path crosses
the die. The sign-off of run 43 was not run.

.. image:: physalis_top_eco_cells_run43.png

5 Runs 44 to 47
===============

Run 44 is ``make signoff`` of commit ``48d0455`` from a clean checkout with
an empty build folder, started at 08:26 and fast-forwarded to ``147596d``
at 09:59, while the top's flow routed and before its ECO started. Runs 45
and 47 and trial 46 ran the ECO in the development checkout on run 39's
top at 10 threads.

Run 43's picture showed the placement fault. Its log gave a second one: its
estimate after repair read 16.7 ps where the routed top missed by 184.6 ps.
Commit ``147596d`` changed five things:

- The first places of the new gates are the mean place of their loads,
  found from the registers back through the cone. The inputs from the
  lanes, the partitions and the reset synchronizers pull nothing.
- A start net that feeds new gates reaches them through a buffer of its own
  at its driver (184 nets), so that the resizer no longer upsizes start
  flops whose masters the script then gives back. A first trial without
  those buffers restored 58 start flops and read -37.6 ps after repair.
- The changed nets were dropped from the start's extraction before it was
  read over the estimate.
- ``ECO_ROUTE=signals``: every signal net starts again from its guide, and
  the clock nets keep their wires unless their pins changed. Run 43's full
  reroute had moved the flops' clock arrivals by 7.9 ps on average and up
  to 37.6 ps at SS against run 39 (6,586 of 6,673 clock pins by more than
  3 ps, read in a session of its own).
- A hold mend after routing (Specification, section 16.2, step 10).

Runs 44 and 45 ran that commit. Their edits and repair read the same, and
both routed clean:

.. code-block:: text

   run 45 (10 threads, beside run 44)                       run 44 (10 threads)
   [INFO FLW-0909] Isolation buffers between start nets and new gates: 184.
   [INFO FLW-0915] changed registers, after repair slow setup 241.3 ps   same
   [INFO FLW-0913] 1934 cells added, 557 removed, 2180 nets to route.  same
   [INFO FLW-0913] Detailed routing and antenna repair: 5172 s.        3328 s
   [INFO FLW-0903] after routing (flow extraction) slow setup -46.5 ps  -49.5 ps
   [INFO FLW-0903] after routing (flow extraction) fast hold   -7.6 ps   -7.3 ps
   [INFO FLW-0918] Endpoints under 10 ps of hold after routing: 121.   111
   [ERROR EST-0104] inconsistent parasitics state

Both stopped in the hold mend: ``insert_buffer`` stops with EST-0104 once
the extraction has been read over the placement estimate. A session on
run 43's database, which had read no estimate, had inserted and legalized
157 hold buffers in three rounds; it was stopped in its detailed route to
free memory for run 44. Runs 44 and 45 start from databases of equal flow
figures and differ after routing (9,453 and 9,462 violations after the
first pass); the cause was not traced. Run 44 was stopped at 11:44, after
its partition had signed off again (SIGNOFF PASS physalis_phy, 27 checks),
and after its ECO sign-off had failed for want of a layout.

The routed miss of run 45 is on ``entry_address[1]`` into
``counter_high[60]``: the read-address decode of the clear on read, through
an isolation buffer and 117 to 170 ps of wire into the decode's first
buffer, launched about 70 ps later than its capture. A session of its own
showed why the estimate had read 241.3 ps there: ``read_spef`` clears the
estimate of every net that its file lacks (a net of 10.35 fF of estimated
wire read 0 fF after a file without it was read), so the new and changed
nets had no wires. Runs 42, 43 and 45 repaired against that.

Commit ``e4f7755`` times every net on the placement estimate, starts each
new leaf buffer beside its twin's leaf buffer (run 45's parent net
``clknet_4_13`` took 36.0 fF), builds the hold mend's buffers in the
database, and repairs setup with every move but gate cloning before and
after hold repair. Trial 46 (the estimate alone, moves limited as before)
read -356.6 ps before repair and -17.6 ps after, on the same endpoint; it
was stopped as its route began. Run 47 (``e4f7755``) read -25.7 ps after
repair with every move:

.. code-block:: text

   [INFO FLW-0903] after the patch, before repair     slow  setup   -356.6 ps  hold     -6.7 ps
   [INFO FLW-0903] after repair                       slow  setup    -25.7 ps  hold     -6.7 ps
   [INFO FLW-0903] after repair                       fast  setup    249.4 ps  hold    -54.9 ps
   [INFO FLW-0915] changed registers, after repair    slow  setup    -25.7 ps (u_top_registers.counter_high[60]$_SDFF_PP0_/D)  hold     88.5 ps (u_top_registers.counter_high[103]$_SDFF_PP0_/D)
   [INFO FLW-0915] changed registers, after repair    fast  setup    320.0 ps (u_top_registers.counter_high[60]$_SDFF_PP0_/D)  hold     29.0 ps (u_top_registers.counter[96]$_SDFF_PN0_/D)
   [INFO FLW-0913] 2039 cells added, 557 removed, 2285 nets to route.

Run 47 ran from 11:59 to 13:38 (1 h 39 min) and routed clean in 3,976 s.
The flow's extraction then read 98 endpoints under 10 ps of hold, and the
hold mend put 112 buffers in front of them in three rounds and routed their
208 nets in a second detailed route of 1,657 s:

.. code-block:: text

   [INFO FLW-0903] after routing (flow extraction)    slow  setup    -67.8 ps  hold      9.1 ps
   [INFO FLW-0903] after routing (flow extraction)    fast  setup    252.1 ps  hold     -3.5 ps
   [INFO FLW-0918] Hold mend: 112 buffers, 208 nets routed again.
   [INFO FLW-0918] Detailed routing of the hold mend: 1657 s.
   [INFO FLW-0903] release 1.3 (flow extraction)      slow  setup    -68.1 ps  hold     14.3 ps
   [INFO FLW-0903] release 1.3 (flow extraction)      fast  setup    251.7 ps  hold      9.9 ps
   [INFO FLW-0915] changed registers (flow extraction) slow  setup    -68.1 ps (u_top_registers.counter_high[60]$_SDFF_PP0_/D)  hold     98.7 ps (u_top_registers.counter_high[103]$_SDFF_PP0_/D)
   [INFO FLW-0915] changed registers (flow extraction) fast  setup    333.4 ps (u_top_registers.counter_high[60]$_SDFF_PP0_/D)  hold     41.0 ps (u_top_registers.counter[96]$_SDFF_PN0_/D)

Hold is met on the flow's extraction at both corners (14.3 ps at SS, 9.9 ps
at FF), and the cone stays in the north band beside the counters (picture
below: new flops red, cone gates blue, the resizer's and the mend's buffers
orange). Setup misses by 68.1 ps at SS on the same endpoint as runs 45 and
47's estimate: the read-address decode of the clear on read, from
``entry_address[1]``, whose leaf hangs on ``clknet_4_13`` and launches about
70 ps after the capture leaves under ``clknet_4_7``, through an isolation
buffer and a decode buffer tree spread over the counters' 145 um. The
resizer, with every start cell held, found no move past -25.7 ps on the
estimate, and the routed top reads 42 ps worse than that estimate. Run 47's sign-off (``signoff run signoff/physalis_top_eco.toml -j 8`` in
a folder of its own, without ``--record``, 14:35 to 15:02; excerpt in
``runs/run-47-eco-signoff-excerpt.txt``) ended SIGNOFF FAIL with 24 checks
passed, among them equiv, rtl, gatesim, bench, coverage, mutants, clocks,
placement, structure, crossings, power and ir. It failed:

- slack: setup -68.1 ps at SS (func), ``entry_address[7]`` into
  ``counter_high[60]``, 91 of 14,551 endpoints; hold passed.
- electrical: 12 pins over the 320 ps slew limit at SS, worst
  ``eco_counters_382/C`` at 407 ps.
- routing and drc: minimum area (16,501 markers on M2 and more above) and
  corner spacing. Sign-off notes that no wire has a patch:
  ``extract_parasitics`` drops the routed wires' patches from the database
  that it reads, and the script now extracts before it writes its result,
  since the hold mend needs the extraction. The route itself ended with no
  violation. A session of its own that extracts from a written copy fixes
  that order; the one tried (an own hold check) read 170 endpoints under
  10 ps where the ECO's session read 98, most of them ``scan_en`` into the
  receive merge flops' SE at SS, so it was not used, and the difference was
  not traced.
- lvs: four wires of the database missing from the GDS, on M2; not traced.
- frozen: the generated table listed added cells that change no kept item,
  and such names fail. ``eco/frozen_table.py`` now lists only the clock
  tree's additions and the removed cells; with the table generated again
  from run 47, the frozen check passes, 7 of 7, in a run of its own
  (``--only frozen``): cells_added 2,151, cells_removed 557, cells_resized
  0, cells_moved 0, nets_rerouted 27,160.
- record: the figures were not recorded.

.. image:: physalis_top_eco_cells_run47.png

6 What failed or went unchecked
===============================

- No ECO run has a routed top that meets setup: run 47, the best, misses by
  68.1 ps at SS on the read-address decode into the high bytes (flow's
  extraction); run 45 by 46.5 ps, run 43 by 184.6 ps. Hold is met in run 47
  (14.3 / 9.9 ps). The ECO's SIGNOFF PASS, new path slack at sign-off, leaf
  slew at TT, own scripts on the changed top and the release 1.3 hand-off
  were not produced. The [frozen] table (``signoff/physalis_top_eco.frozen.toml``)
  is generated from run 47's cell list and passes on run 47.
- Run 47's layout fails routing and drc for want of the wires' patches,
  which the script's extraction before writing drops, lvs on four wires
  missing from the GDS, and electrical on 12 slew pins; see section 5.
- The ECO's run time: 1 h 39 min in run 47 (routing 3,976 s, the hold
  mend's route 1,657 s), against one hour.
- Runs 44 and 45 start from databases of equal flow figures and route
  differently at the same thread count; not traced.
- Next steps that follow from the causes: the decode path launches about
  70 ps late on ``clknet_4_13``; a start flop that drives the new decode
  could launch from the capture side's tree, or the decode could be
  duplicated beside each group of counters, both outside what the resizer
  may do with start cells held.
- The bench patch cannot drive the RESERVED_DROPPED double increment nor
  reach FFFFh; ``make eco-unit`` covers both on the module alone.

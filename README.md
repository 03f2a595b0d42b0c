# Physalis-LL

Physalis-LL is the x4 SAS-3 link-layer port slice of a storage controller, in
ASAP7 at 1.2 GHz. The top level `physalis_top` holds four copies of one
hardened partition `physalis_phy`, one for each SERDES lane, and eight
256x64 single-port SRAMs that serve as receive and transmit frame buffers. Each
partition holds OOB signalling, the phy reset and speed negotiation sequencer,
the receive path (elastic buffer, 8b/10b decode, dword sync, descrambling, CRC
check) and the mirror-image transmit path. The top merges the four lanes onto
64-bit streams to the protocol engine and masters a register ring through all
five instances. The design is specified in `doc/specification.rst` and
`doc/interface.rst`, and `doc/integration.rst` gives the rules for the chip
that instantiates it.

![Routed top level](runs/physalis_top_routed.png)

The picture shows the routed top level of run 51 (drawn from its final
layout by `make image-routed`): the four partitions along the south edge
with the lane port buffers in a band below them, each lane's two SRAMs
around the lane's channel above its partition, and the stream logic in the
north band. Macros are framed, signal wires are drawn faint and the M8 and
M9 supply mesh is left out. `runs/physalis_phy_routed.png` shows run
51's routed partition with its cells coloured by unit.

## Status

The design is **not signed off**. The RTL at the head carries the repairs
of commit `772df73` (a lane held in SP3 after link enable was toggled
during OOB, loss marks that landed on events which came before the loss,
and a duplicated FRAME_ONE word), and the flow is that of commit
`f31a5e8`. Run 62 is `make signoff` of that design from a clean checkout
with an empty build folder (record `runs/run-58-lane-faults.rst`):

- `physalis_phy` gave SIGNOFF PASS (27 checks), but the area report reads
  58.2% utilization against 58%.
- The top's ECO stage added one hold buffer and routed the whole top
  again, and that route stalled on DRT-1231. Run 62 was stopped there, so
  `make signoff` did not reach the top's sign-off or the measurements.
- Signed off outside `make signoff` on the routed top before its ECO,
  `physalis_top` passes 29 checks and fails one, hold in mode shift at FF (-9.1 ps, 11
  endpoints, `rx_data0[1]` into `u_phy0`): the lane port buffers became
  BUFx4f at every lane port, which sped up the receive inputs too. The
  transmit window gained as intended (setup 10.5 ps and hold 9.0 ps at SS
  on the lane outputs, against 7.6 and 6.4 ps in run 57).
- The top's tree took 10,408 hold buffers against release 1.2's 2,400,
  and read 162.7 ps of core_clk spread on its own estimate.

The last run that signed off both levels is run 57 (flow of `8d83116`, RTL
of `db7d7cf`, before the repairs), with 109.0 ps of flat core_clk skew
against 100. The targets table below gives run 57's figures, and a second
table gives run 62's. `runs/index.rst` lists every run, and
`runs/signoff.csv` holds run 57's recorded sign-off figures.

The RTL is frozen at commit `51eedcf`. The Specification's RTL freeze
section lists every later change with the report or test that asked for it.
Its registers are those of release 1.2 (8-bit top counters, IDENTIFICATION
50484C01h).

| Release | Commit | Run | Result | Record |
|---|---|---|---|---|
| 1.0 | `788eed6` | 27 | partition signed off; top missed setup by 20.1 ps | `runs/run-27-release.rst` |
| 1.1 | `2ae4ec8` | 28 | both levels signed off, and passed `signoff run --release` | `runs/run-28-release.rst` |
| 1.2 | `092f77a` | 39 | both levels signed off | `runs/run-39-release.rst` |
| 1.2 with repairs | `f42c5ee` | 54 | both levels signed off, every own script passed | `runs/run-48-repairs.rst` |
| 1.2 with repairs and receive order | `8d83116` | 57 | both levels signed off; flat core_clk skew missed | `runs/run-55-receive-order.rst` |
| 1.2 with the OOB and loss mark repairs | `f31a5e8` | 62 | partition signed off, utilization missed; top stopped in its ECO stage, and its pre-ECO sign-off fails shift hold | `runs/run-58-lane-faults.rst` |
| 1.3 (top counter ECO) | `9166bdf` | 47 | not signed off, not built | `runs/run-41-counter-eco.rst` |

Each release's `make signoff` ran from a clean checkout with an empty build
folder on 15 cores without a step run by hand. Runs from run 34 on ran on a
new machine of the same kind, so run times before and after it are not
comparable. `make handoff` was last run on release 1.2 (run 39,
`runs/handoff-readback-run39-run39.txt`), not on the repaired design.

The table gives the specification's targets against the figures of run
57, the design before the repairs of `772df73`.

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| Sustained payload, lowest lane and direction | at least 900 permille | 964 permille | run 57, sign-off `goals` |
| Bench (twelve runs) | all pass | all pass, both levels | run 57, sign-off `bench` |
| RTL line and branch coverage | 90% each | 98.2% and 98.5% (partition), 98.5% and 98.6% (top) | run 57, sign-off `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | partition 100.0% and 95%; top 96.7% and 95% | run 57, sign-off `mutants` |
| RTL against the routed netlist | equal | equal, both levels | run 57, sign-off `rtl` |
| Gate simulation, synthesized and final netlists | all runs pass | all pass, both levels | run 57, sign-off `gatesim` |
| No control output unknown after reset | none | none, both levels | run 57, `make reset-sim` |
| Scan shift through every chain | every chain flushes | partition: 2 chains of 2,131 flops; top: all 10 chains | run 57, `make scan-shift` |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 22,771 | run 57, sign-off `size` |
| Top cells at synthesis, own logic | 28,000 ceiling | 24,761 | run 57, sign-off `size` |
| Partition utilization | 58% | 57.8% of 5,918 um2 routed | run 57, `make measure-area` |
| Partition aspect (height / width) | about 1.5 | 1.47 (64.80 x 95.04 um) | run 57, `make measure-area` |
| Outline goals | partition 6,250 um2, top 50,000 um2 | 6,158.6 um2; 48,800 um2 | run 57, sign-off `goals` |
| Channel between partitions | at most 10 um | 6.048 um | run 57, `make measure-area` |
| Setup and hold, both modes, SS and FF, partition | no negative slack | setup 9.4 ps, hold 3.3 ps | run 57, sign-off `slack` |
| Setup and hold, both modes, SS and FF, top | no negative slack | setup 7.6 ps, hold 6.4 ps | run 57, sign-off `slack` |
| Clock slew at TT | at most 60 ps | both levels pass; the top's slowest pin 46.2 ps | run 57, sign-off `clocks` |
| Flat setup and hold across the hierarchy | no negative slack | func: setup 20.0 ps (SS), hold 21.3 ps (SS) and 8.1 ps (FF); shift: setup 500.3 ps (SS), hold 8.1 ps (FF) | run 57, `make measure-timing` |
| core_clk insertion and skew, partition's split | 250 ps, 40 ps | 234.1 ps, 22.6 ps at SS | run 57, `make measure-clocks` |
| core_clk insertion and skew, flat | 600 ps, 100 ps | **missed**: 512.1 ps, 109.0 ps at SS; 304.9 ps, 65.0 ps at FF, SRAM clock pins counted (`signoff/pending`) | run 57, `make measure-clocks` |
| rx_clk and tx_clk insertion and skew, flat | 350 ps, 80 ps | rx 117.8 ps, 4.3 ps; tx 98.3 ps, 1.7 ps at SS, every lane | run 57, `make measure-clocks` |
| Receive spread per lane, SS and FF | at most 60 ps | at most 2.2 ps at the top pins, every lane | run 57, `make measure-lanes` |
| Transmit outputs against tx_clk per lane, SS and FF | within 60 ps | -14.1 to -5.0 ps against tx_clk (every output ahead of it) at the top pins, every lane | run 57, `make measure-lanes` |
| SLVT share of cells | at most 32% | 17.5% partition, 6.8% top | run 57, `make measure-area` |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | partition 0.185%; top 0.971%; sum 1.156% | run 57, sign-off `ir`, `make measure-ir` |
| Port buffers | a buffer at each port | both levels: all | run 57, sign-off `electrical`, `make measure-ports` |
| DRC and LVS | clean | both levels pass (markers only in rules that stock blocks break) | run 57, sign-off `drc`, `lvs` |

Release 1.2 set further targets for the top's flow, which stand against the
figures of run 57:

| Target | Limit | Measured |
|---|---|---|
| Hold buffers at the top, tree and global routing | at most 2,400 | 501 (413 after the tree, 88 at global routing) |
| Setup at SS on the flow's extraction before the ECO stage | at least +10 ps | 22.5 ps (two threshold swaps for clock slew, no other change) |
| Sign-off setup at the top | at least 10 ps | **missed**: 7.6 ps, `u_phy2` to `tx_data2[4]` (`signoff/pending`) |
| Slowest clock pin at TT, sign-off's figure | at most 55 ps | 46.2 ps |
| Flat shift-mode hold at FF | at least 5 ps | 8.1 ps |
| Detailed routing of the top, 10 threads | under one hour | 2,752 s |

Run 62, the repaired design, read these figures. The partition's come
from `make signoff`; the top's from `signoff run` and the project's clock
report on its routed database before the ECO stage, outside `make signoff`,
since that stage was stopped.

| Target | Limit | Measured, run 62 | Check |
|---|---|---|---|
| Bench, coverage, mutants, partition | as above | all pass; 98.2% and 98.5%; 30 of 30 and 19 of 20 | sign-off |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 23,045 | sign-off `size` |
| Partition utilization | 58% | **missed**: 58.2% | `make measure-area` |
| Setup and hold, partition | no negative slack | setup 8.5 ps, hold 4.9 ps | sign-off `slack` |
| Setup and hold, top | no negative slack | **missed**: hold in mode shift at FF -9.1 ps (11 endpoints, `rx_data0[1]`); setup 3.5 ps and hold 9.0 ps in mode func at SS | sign-off `slack`, before the ECO |
| Sign-off setup at the top on the lane outputs | at least 10 ps (release 1.2) | 10.5 ps at SS, `tx_data0[4]` | sign-off `slack`, before the ECO |
| core_clk insertion and skew, flat | 600 ps, 100 ps | **missed**: 536.1 ps, 137.1 ps at SS; 317.2 ps, 88.1 ps at FF | `make measure-clocks` |
| Hold buffers at the top, tree and global routing | at most 2,400 (release 1.2) | **missed**: 10,456 | flow logs |

## Release 1.3

Release 1.3 widens the top's sixteen counters from 8 to 16 bits and reads
50484C02h at IDENTIFICATION, as an ECO on release 1.2's routed top
(Specification, section 16). It is **not signed off** and is not built here.
Its RTL and bench patches, cone transfer, script, make file, unit test and
sign-off configuration (`signoff/physalis_top_eco.toml`) stay in `eco/` and
`signoff/`, outside the build, CI and the hand-off. The patch is written
against release 1.2's RTL, without the repairs, and the ECO runs at commit
`9166bdf`. Its best run, run 47, routed clean and met hold on the flow's
extraction but missed setup by 68.1 ps at SS on the read-address decode
into the high bytes, and took 1 h 39 min against one hour
(`target:eco_signoff` and `target:eco_run_time` in `signoff/pending`).

## Top flow

The top's flow closes timing with these steps beyond the stock flow
(`flow/physalis_top`, `flow/scripts`):

- Each SRAM clock pin (25 fF in its timing model) hangs on a buffer of its
  own on the row nearest to it, whose input joins a tree net inside a
  window below the latest flop (85 to 15 ps before it at SS, 91 to 9 ps at
  FF), so that the SRAM pins stay within the 100 ps core_clk skew. Inside
  the window it takes the net that keeps the SRAM's inputs and read data
  25 ps of setup at SS and comes nearest to its write flops at FF, with
  delay stages where no net lands inside. Nets whose clock pins read over
  50 ps at SS are not candidates (`sram_clocks.tcl`).
- The tree builder treats each clock gate as a sink. A gate whose flops
  come early by more than a buffer gets a buffer chain at its clock input,
  and a gate whose flops come late by more than half a buffer moves its
  clock input up the tree while that brings them closer to the free flops'
  median at SS (`cts_balance.tcl`). After the SRAM clocks the late gates
  are raised again, within 68 ps of clock slew at SS, and an early launch
  flop more than 110 ps before the latest sink on placement parasitics
  goes back to its leaf (`cts_post.tcl`).
- A partition clock pin over 55 ps of clock slew at SS after the partition
  balance gets a BUFx12 repeater of its own halfway from its driver
  (`cts_balance.tcl`).
- The ring tree and the partitions' `scan_clk` pins are balanced to the
  core flops' mean `scan_clk` arrival, the chains are ordered by arrival at
  FF, and leaf clusters hold 12 sinks within 25 um. The receive lanes'
  pointer flops hang a tree stage higher where their clock slew stays
  within 55 ps at SS.
- The lane ports' buffers are BUFx4f, which rise and fall within about
  1 ps of each other at SS, so a falling lane output keeps its share of the
  transmit window against the rising forwarded clock (`port_buffers.tcl`).
- The flow's constraints leave the scan flops' D inputs untimed under
  `scan_clk`, except where functional inputs reach them, and hold the scan
  inputs 25 ps before the mean.
- Global routing keeps off M2 and M3 where it can. Setup repair aims at
  15 ps. Hold repair runs as its own pass to 25 ps after the tree and at
  global routing, and may spend setup down to zero. The ECO stage swaps
  threshold voltages up to 15 ps of setup and repairs hold to 5 ps.

## What is open

- The repaired design (run 62) is not signed off. Its partition misses
  utilization by 0.2 points (58.2%), and its top was not signed off by
  `make signoff`: the ECO stage's whole-top reroute for one hold buffer
  stalled on DRT-1231.
- Flat core_clk skew: 137.1 ps at SS on run 62's routed top before its ECO,
  109.0 ps in run 57, against 100. The late-gate step raises late clock
  gates by hanging them on nets higher in the tree, which loads those nets
  and makes every sink below them late. On run 62's placement its first
  pass moved 137 levels and left gate clock inputs at up to 399.2 ps of
  slew at SS on placement parasitics, and the tree took 10,456 hold
  buffers against release 1.2's 2,400. A bound of 68 ps on that slew kept
  the spread lower on run 57's placement but left gated flops late and
  cost 7,837 hold buffers there. A remedy needs buffers of their own for
  raised gates, or a tree builder that sees each gate's insertion; neither
  was tried. The trials are in `runs/run-58-lane-faults.rst`, section 3.
- The lane port buffers became BUFx4f at every lane port in `f31a5e8`. At
  the transmit ports that widened the window (10.5 ps of setup and 9.0 ps
  of hold at SS on run 62's top, against 7.6 and 6.4 ps), but at the
  receive ports it sped up `rx_data` and broke hold in mode shift at FF by
  9.1 ps. The receive ports should keep BUFx4; that change was not run.
- Release 1.3 is not signed off and is not built (section "Release 1.3").
  Its RTL patch is written against release 1.2's RTL and does not carry
  the repairs. The ECO's record lists its open faults.
- IDENTIFICATION reads 50484C01h, release 1.2's value, so software cannot
  tell the repaired block from release 1.2 by its registers.
- Limits found by reasoning and by directed simulations outside the bench,
  and not tested there:
  - A K28.5 D31.3 dword whose last two characters are damaged is still
    deleted above the elastic buffer's threshold without a code violation.
  - A ring command can still be lost when a second `ring_rst_n` assertion
    accepts and withdraws a command while the core side is busy with one
    dropped by a first. By a hand estimate this needs a ring round trip of
    over about 30 core cycles, against 16 to 20 as built.
  - Receive staging drops a word that arrives while an event offered in an
    earlier cycle waits, even when the event waits only behind a word of
    the cycle before. A lane's events come at least a cycle apart from its
    words, since both follow the elastic buffer's four-cycle dword cadence,
    so that case needs input faster than the line.
  - Staging's loss mark vectors hold ten places, for the nine events that
    the sequencer's count can report ahead of a word. Words pass only
    while no link event waits, so at most six sync events and one held
    change lie ahead, and the upper places are never set.
  - The SP5 twin of the OOB repair is tested only in part: with the repair,
    SP4 starts with the generator free, so a COMSAS request waits in SP5
    only after a detection in SP4's first cycle, which no test drives.
    `oob_reenable` covers a COMSAS received while the lane's own COMINIT is
    on the line.
  - `sync_event_order` accepts the loss flag of words dropped behind a
    waiting event on that event or on the next word, as it was written
    before the repair; `behind_loss_mark` and `deep_loss_mark` check the
    flag's place exactly.
- Two receive rules that the Specification, section 2.2, leaves unstated,
  found while writing `receive_rules`: a frame dword whose character 0 is a
  code violation with the 6b block of K28 or of K23.7, K27.7, K29.7 or
  K30.7 is taken as a control dword, so the descrambler skips it and the
  rest of the frame comes out garbled (its EOF reports the CRC error and
  the code violation), and dwords received before dword sync is regained
  are not passed on, which the bench assumes. The test leaves those 6b
  blocks out.
- Mutants. Sign-off's draw is caught 30 of 30 at the partition (control
  19 of 20) and 29 of 30 at the top (19 of 20) in run 57. A second draw
  (`signoff run --only mutants --seed 2`), which sign-off does not run,
  was caught 28 of 30 at the top and 30 of 30 at the partition on the
  bench of commit `8f097ff`; it was not drawn again. The survivors, none
  of which has a result at the ports that the documents define within the
  bench's time:
  - A lane counter's saturation flag stuck at 0 (RXQ_DROPS, TXQ_DROPS).
    RXQ_DROPS saturates after 65,536 drops, about 218 us of simulated time.
  - An inverted clock at receive lane 0's acknowledgement entry 3 clock
    gate: the gate then loads entry 3 at the falling edge inside the same
    cycle with the same data, and an entry is never read in the cycle in
    which it is written.
  - The transmit staging FIFO's fill count bit 4 stuck at 0 (partition):
    no legal input sets it, as the FIFO holds at most 15 words beside its
    head register under the top's 16 credits.
  - Second draw: `snw3_pass` with its reset condition inverted, a flop read
    only where it is always 0; `sync_lost_event` without its reset, a flop
    written again in every cycle; the serializer's CRC branch taken on a
    stale EOF head, which stands only outside a frame or with the link
    down; `in_frame` set by a stale SOF type, which the top drives only
    with `txq_valid`; a wrong reset value of `line_rate`, which lasts one
    cycle after reset, before any read can see it.
- Targets in `signoff/pending`: the flat core_clk skew, the partition's
  utilization, the top's hold buffers and ECO reroute above, and sign-off
  setup at the top, 7.6 ps against the 10 ps of release 1.2 in run 57,
  the last top signed off by `make signoff` (10.5 ps on run 62's top before
  its ECO). The top repairs hold to 25 ps after the tree and at global
  routing, since its routed hold at FF stood 9.5 to 13.8 ps below the
  global routing estimate in runs 48, 50 and 51.
- Known weaknesses of the top's flow: the SRAM clock window costs about 430
  more hold buffers on SRAM pins than run 37, since the SRAMs clock 9 to
  62 ps after their earliest write flops at FF. The early launch slew check
  reads placement parasitics, which read under the routed figure (run 39:
  55.7 ps at TT on a flop that the check had passed). The drift of the
  gated branches' clocks from global routing to the routed top is not
  modelled. The hold-buffer class script counts a buffer that feeds both a
  D and the next chain's SI as a scan input.
- Thin margins in run 57: partition hold 3.3 ps and setup 9.4 ps at
  sign-off, and its utilization 57.8% against 58%. The top's sign-off
  setup (7.6 ps) and hold (6.4 ps) at SS both lie on the transmit lane
  window, `u_phy2` to `tx_data2[4]` and to `tx_valid2`. Flat hold at FF is
  8.1 ps.
- The top's timing ECO stage routes the whole top again when it adds
  buffers. In run 50 that route stopped twice on DRT-1231 (a pin without an
  access point, on the SE pin of a flop that the ECO did not touch), and
  each stop strips that net and starts the router's passes again, about 10
  minutes each on this top. With the 25 ps hold margin the stage has found
  no hold to repair since, but the reroute itself is not mended. A version
  that routes only the changed nets, with every other wire held, routed 34
  hold buffers on the partition clean, but took as long as a full route
  there and was not tried on the top, so it is not in the flow.
- After run 27 the partition's views stage, run again in the same checkout,
  once wrote a slow-corner view without the `scan_clk` setup and hold arcs.
  The cause was not found and it has not come back. Since commit `34d2223`
  the views list each pin's timing groups in the order of their text, so a
  view written twice gives the same file.
- Flat timing in mode shift leaves the D inputs of scan flops untimed,
  because OpenSTA applies the scan flop's unconditional D check even with
  `scan_en` at 1, although the kit's Liberty states the D checks only under
  `!SE`. It times their SI, the scan enables, the clock gates and every
  other flop's D. Sign-off's shift mode times them all and passes.
- The hot-plug timer check of `test=limits` is a lower bound: it shows no
  expiry within 6 us of a 3.5 ms timeout.
- The bench's twelve runs took 62 s at the partition in run 62 and 64 s at
  the top (run 62's top sign-off outside `make signoff`), on a machine
  shared with other runs, against the 40 s that sign-off advises for the
  speed of its gate simulation and mutants.
- The receive order is stricter than the credit flow needs: flow-control
  primitives pass frame words but never an SOF or EOF (the specification's
  ordering section gives the reason). It costs the receive lanes about
  1,500 cells against a version that lets them pass.
- The primitive encodings other than ALIGN(0) were typed from the SAS
  standard's tables as remembered. The standard is not available here, so
  they are not checked against it. The same holds for the byte order in
  which the CRC and the scrambler meet the characters.
- The bench's peer has no cable delay, so the receive credit rule is
  covered by arithmetic and by the engine model keeping it, not by a
  long-link run.
- The sequencer's SNW-3 exchange carries one capability bit and the final
  window has no transmitter training, so it does not interoperate with a
  standard SAS-3 phy in those windows.
- The multi-corner flow cannot time the forwarded clocks (their latency
  mixes the corners), so it leaves the lane outputs to sign-off and to the
  lane report, which time one corner at a time.
- The top's shift-mode `scan_clk` skew is about 215 ps flat, with no limit
  set for it.

## Tools

The project needs these installed tools, which it does not build:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), at
  `$FLOW_HOME`, and its ASAP7 platform.
- Verilator 5 and Icarus Verilog 13.
- KLayout with its Python module, for the layout pictures.
- Python 3 with PyYAML.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at sign-off, the reset simulation, the partition through placement with its constraint, floorplan and scan checks and the scan shift, and sign-off's early checks of both levels (about 21 minutes from a clean checkout on 15 cores) |
| `make signoff` | both levels from the RTL to GDS with their ECO stage, the partition's views, `signoff run --record` at both levels (the partition's while the top is built), the scan shift and reset simulations beside them, and the project's own measurements (4 h 53 min on 15 cores in run 28; 2 h 05 min in run 39 on the new machine) |
| `make synth LEVEL=physalis_phy` | synthesis of a level (`physalis_phy` or `physalis_top`) |
| `make place LEVEL=...` | floorplan, power grid, scan swap and stitch, placement |
| `make cts`, `groute`, `route`, `final LEVEL=...` | clock tree with the lane groups and port budgets, global and detailed routing, fill, extraction and GDS |
| `make views LEVEL=physalis_phy` | the routed partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make check LEVEL=...` | the placed design against the floorplan and scan targets |
| `make report LEVEL=...` | placed timing at the slow corner |
| `make image` and `image-routed LEVEL=...` | a picture of the placed or the routed level, the partition's with its cells coloured by unit and a key |
| `make measure` | flat timing, clock trees, lanes, area, IR sum, the port buffers behind the top's lane pins and the power split, on sign-off's netlists, extraction and power tables (`scripts/measure.mk`) |
| `make eco LEVEL=...` | the timing ECO stage after the final stage: where a corner's hold slack from the flow's extraction is under 5 ps at the partition or under 0 at the top, its setup under the level's setup margin (0 at the partition, 15 ps at the top), or a clock pin's slew at SS over 68 ps, threshold-voltage swaps first (no wire changes, and the level is written as it stands where they close it), then hold buffers and sizing to a hold margin of 10 ps at the partition and 5 ps at the top, incremental routing, and the result in the level's place (`scripts/eco.mk`; `make -f scripts/eco.mk eco ECO_SPEF_DIR=build/signoff/LEVEL/parasitics` runs it alone on sign-off's parasitics into an `eco` variant) |
| `make handoff` | both levels' databases, GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone SDC per mode in `build/handoff`, each read back in a fresh session, with a manifest, the pin map and the lane table |
| `make scan-shift LEVEL=... SCAN_STAGE=final` | the scan shift simulation through every chain |
| `signoff run signoff/physalis_top.toml` | sign-off of a level (`physalis_phy` first) |

Stages rerun only when the content of their inputs changes. Builds go to
`build/`, which is never committed.

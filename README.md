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

The picture shows the routed top level of run 67 (drawn from its final
layout by `make image-routed`): the four partitions along the south edge
with the lane port buffers in a band below them, each lane's two SRAMs
around the lane's channel above its partition, and the stream logic in the
north band. Macros are framed, signal wires are drawn faint and the M8 and
M9 supply mesh is left out. `runs/physalis_phy_routed.png` shows run
51's routed partition with its cells coloured by unit.

## Status

The design is **not signed off**. Run 67 is `make signoff` of commit
`1c2c385` from a clean checkout with an empty build folder (record
`runs/run-64-flush-pacing.rst`). Both levels give SIGNOFF PASS, but its
top's ECO stage was stopped by hand in its whole-top reroute, so
`make signoff` did not run to its end by itself, and some of the project's
own targets are missed (below). Later commits change only documents. The
RTL carries the elastic buffer's paced flush (`be5abc3`, test
`slow_rx_reset`) and the repairs of `772df73`.

- `physalis_phy`: SIGNOFF PASS, 27 checks; setup 7.5 ps, hold 3.5 ps, both
  on transmit lane outputs at SS; 57.5% of its widened core.
- `physalis_top`: SIGNOFF PASS, 29 checks, on its routed database before
  the ECO stage; setup 9.7 ps at SS on `tx_data3[7]` (29.0 ps inside the
  top), hold 3.1 ps at SS. Its tree and global routing took 2,186 hold
  buffers, and the flow's extraction read 29.0 ps of setup before the ECO.
- The top's ECO stage was started by one clock pin at 129.7 ps of slew at
  SS on the flow's extraction, added two hold buffers and routed the whole
  top again; that route was stopped 10 minutes in, and `make signoff` went
  on with the routed top before the ECO.
- Missed: `make signoff` ending by itself (the ECO stage, above), and three
  of release 1.2's limits for the top's flow: 10 ps of sign-off setup
  (9.7 ps, on a lane output; the 8.2 ps of runs 51 and 54 is met), 5 ps of
  flat shift-mode hold at FF (4.4 ps, a scan hop, which run 63 met at
  8.3 ps) and one hour of detailed routing (5,663 s). Every one of the project's own
  scripts passes: scan shift, both reset simulations, flat timing, the
  flat core_clk skew (98.7 ps at SS, 74.5 ps at FF, SRAM clock pins
  counted), the lane report, area and utilization, port buffers, IR drop
  and the SLVT share.

The targets table below gives run 67's figures, and a second table gives
release 1.2's targets for the top's flow. `runs/index.rst` lists every
run, and `runs/signoff.csv` holds run 67's recorded sign-off figures.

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
| 1.2 with repairs and receive order | `8d83116` | 57 | SIGNOFF PASS at both levels, but not signed off: flat core_clk skew missed | `runs/run-55-receive-order.rst` |
| 1.2 with the OOB and loss mark repairs | `f31a5e8` | 62 | not signed off: partition SIGNOFF PASS, utilization missed; top stopped in its ECO stage, and its pre-ECO sign-off fails shift hold | `runs/run-58-lane-faults.rst` |
| 1.2 with the OOB, loss mark and receive hold repairs | `26a8056` | 63 | SIGNOFF PASS at both levels, but not signed off: partition utilization, flat core_clk skew and three release 1.2 flow limits missed; top ECO stage stopped | `runs/run-63-receive-hold.rst` |
| 1.2 with the repairs and the paced flush | `1c2c385` | 67 | SIGNOFF PASS at both levels, but not signed off: top ECO stage stopped in its reroute; release 1.2's 10 ps of sign-off setup and one hour of top routing missed | `runs/run-64-flush-pacing.rst` |
| 1.3 (top counter ECO) | `9166bdf` | 47 | not signed off, not built | `runs/run-41-counter-eco.rst` |

Each release's `make signoff` ran from a clean checkout with an empty build
folder on 15 cores without a step run by hand, but for these: in run 63
the partition stages were built by `make eco views LEVEL=physalis_phy`
ahead of `make signoff`, from the same partition inputs, and in runs 63 and
67 the top's ECO stage was stopped by hand in its reroute. Runs from run 34 on ran on a
new machine of the same kind, so run times before and after it are not
comparable. `make handoff` was last run on release 1.2 (run 39,
`runs/handoff-readback-run39-run39.txt`), not on the repaired design.

The table gives the specification's targets against the figures of run
67, from `make signoff` of commit `1c2c385`. The top's come from its
routed database before the ECO stage, on which `make signoff` ran the
top's sign-off once that stage had been stopped.

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| Sustained payload, lowest lane and direction | at least 900 permille | 964 permille | run 67, sign-off `goals` |
| Bench (twelve runs) | all pass | all pass, both levels | run 67, sign-off `bench` |
| RTL line and branch coverage | 90% each | 98.2% and 98.5% (partition), 98.5% and 98.6% (top) | run 67, sign-off `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | partition 100.0% and 95%; top 96.7% and 95% | run 67, sign-off `mutants` |
| RTL against the routed netlist | equal | equal, both levels | run 67, sign-off `rtl` |
| Gate simulation, synthesized and final netlists | all runs pass | all pass, both levels | run 67, sign-off `gatesim` |
| No control output unknown after reset | none | none, both levels | run 67, `make reset-sim` |
| Scan shift through every chain | every chain flushes | partition: 2 chains of 2,148 flops; top: all 10 chains | run 67, `make scan-shift` |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 22,749 | run 67, sign-off `size` |
| Top cells at synthesis, own logic | 28,000 ceiling | 24,728 | run 67, sign-off `size` |
| Partition utilization | 58% | 57.5% of 5,998.6 um2 routed | run 67, `make measure-area` |
| Partition aspect (height / width) | about 1.5 | 1.47 (64.80 x 95.04 um) | run 67, `make measure-area` |
| Outline goals | partition 6,250 um2, top 50,000 um2 | 6,158.6 um2; 48,800 um2 | run 67, sign-off `goals` |
| Channel between partitions | at most 10 um | 6.048 um | run 67, `make measure-area` |
| Setup and hold, both modes, SS and FF, partition | no negative slack | setup 7.5 ps, hold 3.5 ps | run 67, sign-off `slack` |
| Setup and hold, both modes, SS and FF, top | no negative slack | setup 9.7 ps, hold 3.1 ps | run 67, sign-off `slack` |
| Clock slew at TT | at most 60 ps | both levels pass; the top's slowest pin 39.3 ps | run 67, sign-off `clocks` |
| Flat setup and hold across the hierarchy | no negative slack | func: setup 23.7 ps (SS), hold 3.1 ps (SS) and 4.4 ps (FF); shift: hold 5.9 ps (SS) and 4.4 ps (FF) | run 67, `make measure-timing` |
| core_clk insertion and skew, partition's split | 250 ps, 40 ps | 235.3 ps, 23.6 ps at SS | run 67, `make measure-clocks` |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 506.7 ps, 98.7 ps at SS; 313.5 ps, 74.5 ps at FF, SRAM clock pins counted | run 67, `make measure-clocks` |
| rx_clk and tx_clk insertion and skew, flat | 350 ps, 80 ps | rx 118.4 ps, 4.2 ps; tx 99.3 ps, 3.0 ps at SS, every lane | run 67, `make measure-clocks` |
| Receive spread per lane, SS and FF | at most 60 ps | at most 1.1 ps at the top pins, every lane | run 67, `make measure-lanes` |
| Transmit outputs against tx_clk per lane, SS and FF | within 60 ps | -11.1 to -4.9 ps against tx_clk (every output ahead of it) at the top pins, every lane | run 67, `make measure-lanes` |
| SLVT share of cells | at most 32% | 15.2% partition, 13.6% top | run 67, `make measure-area` |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | partition 0.221%; top 0.970%; sum 1.191% | run 67, sign-off `ir`, `make measure-ir` |
| Port buffers | a buffer at each port | both levels: all | run 67, sign-off `electrical`, `make measure-ports` |
| DRC and LVS | clean | both levels pass (markers only in rules that stock blocks break) | run 67, sign-off `drc`, `lvs` |

Release 1.2 set further targets for the top's flow, which stand against the
figures of run 67 (run 63's in brackets):

| Target | Limit | Measured |
|---|---|---|
| Hold buffers at the top, tree and global routing | at most 2,400 | 2,186: 1,927 after the tree and 259 at global routing (10,456) |
| Setup at SS on the flow's extraction before the ECO stage | at least +10 ps | 29.0 ps (2.7 ps) |
| Sign-off setup at the top | at least 10 ps | **missed**: 9.7 ps, the lane output `tx_data3[7]`; 29.0 ps inside the top (2.7 ps) (`signoff/pending`) |
| Slowest clock pin at TT, sign-off's figure | at most 55 ps | 39.3 ps (51.2 ps) |
| Flat shift-mode hold at FF | at least 5 ps | **missed**: 4.4 ps, a scan hop inside the top (8.3 ps) (`signoff/pending`) |
| Detailed routing of the top, 10 threads | under one hour | **missed**: 5,663 s (3,195 s) (`signoff/pending`) |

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
- The transmit lane ports' buffers are BUFx4f, which rise and fall within
  about 1 ps of each other at SS, so a falling lane output keeps its share
  of the transmit window against the rising forwarded clock. Each receive
  lane input has a BUFx2 at the port and a BUFx4 under the partition pin,
  about 18 ps more than one BUFx4f at FF, which is the hold margin of the
  receive inputs in mode shift at the top: they count from the mean
  `scan_clk` arrival at the top's own flops, and their capture flops in
  the partition are clocked later. Every bit of a lane gets the same
  fixed cells (`port_buffers.tcl`).
- The flow's constraints leave the scan flops' D inputs untimed under
  `scan_clk`, except where functional inputs reach them, and hold the scan
  inputs 25 ps before the mean.
- Global routing keeps off M2 and M3 where it can. Setup repair aims at
  15 ps. Hold repair runs as its own pass to 10 ps after the tree and at
  global routing, and may spend setup down to zero. A scan hop between two
  flops of one leaf holds about 16 ps at FF, so a higher margin buffers
  nearly every hop. The ECO stage swaps threshold voltages up to 15 ps of
  setup, then slows cells on failing hold paths one threshold voltage at a
  time towards 5 ps, and only then adds hold buffers.

## What is open

- `make signoff` does not end by itself on this top while its ECO stage
  finds anything to buffer: the stage's whole-top reroute does not
  converge (runs 50, 62, 63 and 67). In run 67 the stage was started by
  one clock pin at 129.7 ps of slew at SS on the flow's extraction
  (`u_rx_lane2.gen_flow[0].u_clock_gate_count.u_icg/CLK`), added two hold
  buffers at SRAM address pins and was stopped by hand 10 minutes into its
  reroute; the routed top before the ECO went to sign-off. `make handoff`
  has not been run on the repaired design.
- The late-gate step raises late clock gates by hanging them on nets higher
  in the tree, which loads those nets: in run 67 one raised gate's clock
  input read 129.7 ps of slew at SS, on a net with 24 loads. A trial that
  hangs each raised gate on a buffer of its own (run 66) gained 1.4 ps of
  spread and was not kept.
- Flat core_clk skew is 98.7 ps at SS in run 67, 1.3 ps inside the limit,
  with the own flops from 408.0 to 506.7 ps; the tree's steps read 94.3 ps
  on placement parasitics. Little margin is left for a changed placement.
- Detailed routing of the top took 5,663 s on 10 threads in run 67, against
  release 1.2's one hour (run 63: 3,195 s); the cause was not read.
- The receive inputs' hold in mode shift at FF at the top rests on the lane
  port cells' delay alone, since the flow does not time those inputs under
  `scan_clk` and cannot repair them without unbalancing a lane. A later
  tree that clocks the partitions later against the top's own flops takes
  it from that margin.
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
- The flush fault of `be5abc3` shows only in the elastic buffer's
  assertion `gray_step_read_pointer`: on the RTL before it every check at
  the ports of `slow_rx_reset` passed. Sign-off's gate simulations and
  mutants run without the assertions, so a mutant that brings the double
  step back (`advanced` stuck at 0) would survive a draw. The Specification
  gives no minimum `rx_rst_nN` pulse width; a directed run with `rx_clkN`
  2,500 ppm fast and resets held 8 cycles finished every flush before the
  lane left reset, now that the flush steps at most every second cycle.
- Two receive rules that the Specification, section 2.2, leaves unstated,
  found while writing `receive_rules`: a frame dword whose character 0 is a
  code violation with the 6b block of K28 or of K23.7, K27.7, K29.7 or
  K30.7 is taken as a control dword, so the descrambler skips it and the
  rest of the frame comes out garbled (its EOF reports the CRC error and
  the code violation), and dwords received before dword sync is regained
  are not passed on, which the bench assumes. The test leaves those 6b
  blocks out.
- Mutants. Sign-off's draw is caught 30 of 30 at the partition (control
  19 of 20) and 29 of 30 at the top (19 of 20) in run 67. A second draw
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
- Targets in `signoff/pending`: the top's ECO reroute, its sign-off setup
  against release 1.2's 10 ps, its flat shift-mode hold at FF against 5 ps,
  its detailed routing time, and release 1.3's two ECO rows, all above.
- Known weaknesses of the top's flow: the SRAM clock window costs about 430
  more hold buffers on SRAM pins than run 37, since the SRAMs clock 9 to
  62 ps after their earliest write flops at FF. The early launch slew check
  reads placement parasitics, which read under the routed figure (run 39:
  55.7 ps at TT on a flop that the check had passed). The drift of the
  gated branches' clocks from global routing to the routed top is not
  modelled. The hold-buffer class script counts a buffer that feeds both a
  D and the next chain's SI as a scan input.
- Thin margins in run 67: partition hold 3.5 ps and setup 7.5 ps at
  sign-off, both on the transmit lane outputs. The top's sign-off hold is
  3.1 ps at SS (`u_tx_lane2.write_pointer[8]` to a descriptor entry) and
  4.4 ps at FF on a scan hop, in both modes; its lane outputs read 9.7 ps
  of setup and 7.7 ps of hold at SS. Flat func hold is 3.1 ps at SS and
  4.4 ps at FF. The flow repairs the top's hold to 10 ps on placement and
  global routing parasitics, so the routed figures stand close to zero.
- The top's timing ECO stage routes the whole top again when it adds
  buffers. In run 50 that route stopped twice on DRT-1231 (a pin without an
  access point, on the SE pin of a flop that the ECO did not touch), and
  each stop strips that net and starts the router's passes again, about 10
  minutes each on this top; runs 62, 63 and 67 stalled the same way. A
  version that routes only the changed nets, with every other wire held,
  routed 34 hold buffers on the partition clean, but took as long as a full
  route there and was not tried on the top, so it is not in the flow.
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
- The bench's twelve runs took 125 s at the partition in run 67 and 123 s
  at the top in run 67's CI, on a machine shared with other runs, against
  the 40 s that sign-off advises for the speed of its gate simulation and
  mutants.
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
| `make signoff` | both levels from the RTL to GDS with their ECO stage, the partition's views, `signoff run --record` at both levels (the partition's while the top is built), the scan shift and reset simulations beside them, and the project's own measurements (4 h 53 min on 15 cores in run 28; 2 h 05 min in run 39 on the new machine; 5 h 21 min in run 67, with its top's ECO stage stopped) |
| `make synth LEVEL=physalis_phy` | synthesis of a level (`physalis_phy` or `physalis_top`) |
| `make place LEVEL=...` | floorplan, power grid, scan swap and stitch, placement |
| `make cts`, `groute`, `route`, `final LEVEL=...` | clock tree with the lane groups and port budgets, global and detailed routing, fill, extraction and GDS |
| `make views LEVEL=physalis_phy` | the routed partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make check LEVEL=...` | the placed design against the floorplan and scan targets |
| `make report LEVEL=...` | placed timing at the slow corner |
| `make image` and `image-routed LEVEL=...` | a picture of the placed or the routed level, the partition's with its cells coloured by unit and a key |
| `make measure` | flat timing, clock trees, lanes, area, IR sum, the port buffers behind the top's lane pins and the power split, on sign-off's netlists, extraction and power tables (`scripts/measure.mk`) |
| `make eco LEVEL=...` | the timing ECO stage after the final stage: where a corner's hold slack from the flow's extraction is under 5 ps at the partition or under 0 at the top, its setup under the level's setup margin (0 at the partition, 15 ps at the top), or a clock pin's slew at SS over 68 ps, threshold-voltage swaps first, faster cells for setup and slower ones for hold (no wire changes, and the level is written as it stands where they close it), then hold buffers and sizing to a hold margin of 10 ps at the partition and 5 ps at the top, incremental routing, and the result in the level's place (`scripts/eco.mk`; `make -f scripts/eco.mk eco ECO_SPEF_DIR=build/signoff/LEVEL/parasitics` runs it alone on sign-off's parasitics into an `eco` variant) |
| `make handoff` | both levels' databases, GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone SDC per mode in `build/handoff`, each read back in a fresh session, with a manifest, the pin map and the lane table |
| `make scan-shift LEVEL=... SCAN_STAGE=final` | the scan shift simulation through every chain |
| `signoff run signoff/physalis_top.toml` | sign-off of a level (`physalis_phy` first) |

Stages rerun only when the content of their inputs changes. Builds go to
`build/`, which is never committed.

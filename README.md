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
`doc/interface.rst`.

![Routed top level](runs/physalis_top_routed.png)

The picture shows the routed top level of run 51, the repaired design
(drawn from its final layout by `make image-routed`): the four partitions
along the south edge with the lane port buffers in a band below them, each
lane's two SRAMs around the lane's channel above its partition, and the
stream logic in the north band. Macros are framed, signal wires are drawn
faint and the M8 and M9 supply mesh is left out. Releases 1.1 and 1.2
(runs 28 and 39) had the same floorplan. `runs/physalis_phy_routed.png`
shows run 51's routed partition with its cells coloured by unit (the same
file as run 50's picture).

## Repairs after release 1.2

Five faults at the ports of release 1.2 are repaired in the RTL of both
levels, and both levels were laid out again (record
`runs/run-48-repairs.rst`):

| Fault at the ports | Repair | Test |
|---|---|---|
| A K28.5 in character 1, 2 or 3 of a dword re-aligned the receive path | the elastic buffer starts a dword at a K28.5 only while dword sync is not held | `misplaced_comma` |
| NOTIFY in place of ALIGN overflowed the elastic buffer | every K28.5 D31.3 dword is deletable, and ALIGNS_DROPPED counts it | `notify_deletion` |
| Words written for the old link went out on the next one | the transmit flush lasts until the engine has taken the link-down EVENT | `link_loss_flush` |
| Sync-lost and sync-regained EVENTs were withdrawn while they waited | the sequencer queues up to eight events in order | `event_queue` |
| A ring write accepted just before `ring_rst_n` fell was lost | the core side runs every request that it sees and drops only its response | `ring_reset_accept` |

Each test fails on release 1.2's RTL and passes on the repaired RTL, and
every earlier test runs as before. The top's power grid script now gives the
M8 and M9 strap centres that it draws (VSS at 3 + 8k um, VDD at 7 + 8k um).
The documents describe the
repaired behaviour, the transmit ready rule as the design has it, and
fourteen port behaviours that they had left open.

Run 48, `make signoff` of the repaired RTL in the development checkout,
signed off both levels, but the repaired partition routed at 58.4% of its
core against the specification's 58%, so commit `f76ccc0` widens the core
by 16 sites inside the same outline. Run 50, from a clean checkout, signed
off that partition at 57.7%, and its top read -3.8 ps of hold at FF on
its routed top, whose ECO repair needed a detailed route of the whole top
that did not finish. Commit `d3f1dbc` repairs the top's hold to 25 ps in
the flow (section "Status").

Run 51 is `make signoff` of commit `d3f1dbc` from a clean checkout with an
empty build folder: SIGNOFF PASS at both levels (physalis_phy, 27 checks;
physalis_top, 29 checks), and every own script passed. Later commits add
bench tests and change documents only, and runs 52 to 54 are `make
signoff` of them in run 51's checkout and build folder, where every layout
stage was up to date, since none of its inputs changed. One new test
raised the scan enable, which in a scan-inserted netlist also shifts every
chain: run 52 (`8f097ff`) failed gate simulation on the partition's
netlist, and run 53 (`dd72213`) signed off the partition but was stopped,
since a gate simulation of its top outside the run failed the same test.
Run 54 (`f42c5ee`), with that test's scan enable inside scan mode, signed
off both levels again, and every own script passed. The
repaired design is **signed off**. Against release 1.2:

| Figure | Release 1.2 (run 39) | Run 51 |
|---|---|---|
| Partition cells at synthesis, routed | 22,491; 22,795 | 22,507; 22,930 |
| Partition utilization | 57.8% of 5,838 um2 | 57.7% of 5,918 um2 |
| Partition setup, hold at sign-off | 9.2 ps, 3.2 ps | 9.9 ps, 4.1 ps |
| Top cells, routed, own logic | 28,438 | 35,437 |
| Top setup, hold at sign-off | 7.0 ps, 6.3 ps | 8.2 ps, 7.6 ps |
| Top's slowest clock pin at TT | 55.7 ps | 51.2 ps |
| Flat core_clk skew, SS and FF | 74.8 ps, 51.0 ps | 99.5 ps, 59.8 ps |
| Static IR drop, sum of the levels | 1.141% | 1.163% |
| Block power at sign-off | 119.4 mW | 119.9 mW |


## Release 1.3

Release 1.3 widens the top's sixteen counters (RX_DROPPED_N,
RESERVED_DROPPED_N, TX_DROPPED_N and FLUSH_COUNT_N of lanes 0 to 3) from 8
to 16 bits and reads 50484C02h at IDENTIFICATION, as an ECO script on
release 1.2's routed top (`doc/specification.rst`, section 16). It is
**not signed off** and is not built here. Its RTL and bench patches, cone
transfer, script, make file and unit test stay in `eco/`, with its sign-off
configuration `signoff/physalis_top_eco.toml`, outside the build, CI and
the hand-off: the patch is written against release 1.2's RTL, before the
repairs below, and the ECO runs at commit `9166bdf`. The best ECO run, run
47, routed clean and met hold on the flow's extraction but missed setup by
68.1 ps at SS on the read-address decode into the high bytes and took
1 h 39 min against one hour (`target:eco_signoff` and
`target:eco_run_time` in `signoff/pending`, record
`runs/run-41-counter-eco.rst`). The register tables of
`doc/interface.rst`, section 7.2, describe release 1.3 and say what release
1.2 had: 8-bit top counters and 50484C01h, which is what `rtl/` builds.

## Release 1.1

Release 1.1 is commit `2ae4ec8`. Its `make signoff` ran from a clean
checkout with an empty build folder on 15 cores, from 12:42 to 17:35
without a step run by hand (run 28 of both levels, recorded in
`runs/run-28-release.rst`). Both levels are **signed off** at that
commit:

- `physalis_phy`: SIGNOFF PASS (27 checks), and SIGNOFF PASS under the
  release bars (`signoff run --release`, 28 checks).
- `physalis_top`: SIGNOFF PASS (29 checks), and SIGNOFF PASS under the
  release bars (30 checks).
- Own scripts on run 28: flat timing in both modes at SS and FF, clock
  trees, lanes, area and channels, IR sum, port buffers, scan shift of
  every chain and the reset simulation at both levels: all pass.

The top's flow repeated run 27 step for step up to its ECO stage, which
found the same 20.1 ps setup miss in receive lane 3 and the same slow
clock pin, and closed both with twelve threshold-voltage swaps, without a
wire changed (setup 3.4 ps at SS, clock slew 59.4 ps at TT at sign-off).

The release holds the RTL, the constraints, the flow and its scripts, the
sign-off configurations, the bench, the project's own checks and the
documents. `make handoff` writes the views of run 28 (databases, GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF and the stand-alone SDC of each
mode) into `build/handoff` and reads each back. The readback log of run
28 is committed under `runs/`; the lane table there is now run 39's.

After `2ae4ec8`, commit `34d2223` changes only the order in which the
views list each pin's timing groups, not their content (section "What is
open"); a build of it starts the top again from its floorplan, since the
top's stages hash the views, and that build has not been run. The other
later commits are documents and run records.

Release 1.0 (commit `788eed6`, run 27) signed off the partition and not the
top: setup missed by 20.1 ps and one clock pin had 62.9 ps of slew at TT,
since its ECO stage then had no repair without a new route of the whole
top. Its record is `runs/run-27-release.rst`.

## Release 1.2

Release 1.2 is commit `092f77a`. Its `make signoff` ran from a clean
checkout with an empty build folder on 15 cores, from 22:05 to 00:10
without a step run by hand (run 39, recorded in `runs/run-39-release.rst`),
and ended with "signoff: every level and script passed". Both levels are
**signed off** at that commit:

- `physalis_phy`: SIGNOFF PASS (27 checks); its recorded sign-off figures
  (`runs/signoff.csv`) equal release 1.1's.
- `physalis_top`: SIGNOFF PASS (29 checks).
- Own scripts on run 39: flat timing in both modes at SS and FF, clock
  trees (flat core_clk skew 74.8 ps at SS and 51.0 ps at FF, the SRAM clock
  pins counted), lanes, area and channels, IR sum, port buffers, scan shift
  of all ten chains and both reset simulations: all pass.

`signoff run --release` was not run on this commit. `make handoff` ran on
run 39's databases; its readback excerpt is
`runs/handoff-readback-run39-run39.txt` (it names the commit
`092f77a`-modified, since `make signoff` had written run 39's figures into
`runs/signoff.csv` of that checkout) and `runs/lanes-table.rst` is run
39's lane table.

Release 1.2 recovers the top's hold buffers and routing time at their
causes and closes flat shift hold and the flat clock tree. Three of its
targets are not met and stand in `signoff/pending`, each with its best
figure, its cause and three attempts: sign-off setup at the top (7.0 ps
against 10, on the transmit lane outputs, whose window the partition's
views set), the flow's setup before the ECO stage (-1.8 ps against +10 in
run 39, which run 37 met at +27.8 ps) and the slowest clock pin at TT
(55.7 ps against 55, an early launch flop).

An earlier clean build, run 37 of commit `afef3c8`, failed the top's
`crossings` check on a scan-output entry that matched nothing (removed by
`ca2ea12`) and the flat clock report (211.3 ps of core_clk skew at SS,
with the SRAM pins placed apart from the flops); run 38 signed off
`ca2ea12` in run 37's build folder. Their records are
`runs/run-32-top-release.rst`, with the trials before them in
`runs/run-29-top-tree-trials.rst` and `runs/run-30-top-rebuild.rst`.
Runs from run 34 on ran on a new machine of the same kind (15 cores),
which routed the unchanged partition in 649 s where the machine of runs 28
to 33 took 1,577 s: run times before and after run 34 are not comparable.

The top's figures against release 1.1 and the release's targets:

| Figure | Target | Release 1.1 (run 28) | Release 1.2 (run 39) |
|---|---|---|---|
| Hold buffers at the top, tree and global routing | at most 2,400 | 4,840 | 2,012 (ECO stage: none) |
| by class: scan input, data input, SRAM pin, other | | 479, 1,911, 1,678, 772 | 444, 854, 661, 53 |
| Setup at SS on the flow's extraction before the ECO stage | at least +10 ps | -20.1 ps | -1.8 ps (pending; +24.7 ps after ten threshold-voltage swaps) |
| Sign-off setup at the top | at least 10 ps | 3.4 ps | 7.0 ps, a transmit lane output (pending) |
| Sign-off hold at the top | no negative slack | 6.3 ps | 6.3 ps at SS, 7.5 ps at FF |
| Slowest clock pin at TT, sign-off's figure | at most 55 ps | 59.4 ps | 55.7 ps, an early launch flop (pending); partition pins under 36 ps by a probe |
| Flat shift-mode hold at FF | at least 5 ps | 0.9 ps | 7.5 ps |
| Flat func setup at SS, hold at FF | no negative slack | 3.4 ps, 6.7 ps | 21.4 ps, 7.5 ps |
| Detailed routing of the top, 10 threads | under one hour | 7,335 s, 7 passes (old machine) | 2,536 s, 5 passes (new machine) |
| First detailed routing pass | | 9,609 violations, 31:13 | 7,172 violations, 11:41 |
| Global routing usage, overflow | | 11.25%, 0 | 11.76%, 0 |
| Block power at sign-off | | 119.8 mW | 119.4 mW |
| Partition power | | 14.8 mW | 14.8 mW (unchanged partition) |
| Top's own cells in sign-off's table: SRAMs, clock tree, other | | not measured | 26.91, 3.95, 5.14 mW |
| Leakage: top's table, partition | | not measured | 1.09 mW (1.03 in SRAMs), 0.068 mW |
| Partition's clock tree, other cells | | not measured | 5.73 mW, 9.12 mW |
| Flat core_clk skew, SS and FF | 100 ps | 75.1 ps, 70.2 ps | 74.8 ps, 51.0 ps |

The routing time meets its target on the new machine only: the design's
own share is the run 31 figure on the old machine (6,225 s against run
28's 7,335 s), and the three attempts at the first pass's work (fewer hold
buffers in the top's rows, global routing kept off M2 and M3, cell padding
at placement) left its violation count and CPU time about where they were
(`runs/run-32-top-release.rst`, trial 34p). Run 39 routed in 2,536 s
against run 37's 2,122 s with 509 more hold buffers (430 on SRAM pins, the
cost of keeping the SRAM clocks inside the skew window); the router's
later passes were not read for the cause. The power split comes from
`make measure-power` on sign-off's per-instance tables, in which the top's
table lists the partitions at zero, so the top's three parts do not add up
to sign-off's block figure; release 1.1's databases were not at hand to
split.

What changed in the top's flow since release 1.1:

- Each SRAM clock pin (25 fF in its timing model) hangs on a buffer of its
  own on the row nearest to it, whose input joins a tree net inside a
  window below the latest flop (85 to 15 ps before it at SS, 91 to 9 ps at
  FF), so that the SRAM pins stay within the 100 ps core_clk skew; inside
  it, the net that keeps the SRAM's inputs and read data 25 ps of setup at
  SS and comes nearest to its write flops at FF, with delay stages where no
  net lands inside; nets whose clock pins read over 50 ps at SS are no
  candidates (`flow/physalis_top/sram_clocks.tcl`).
- A partition clock pin over 55 ps of clock slew at SS after the partition
  balance gets a BUFx12 repeater of its own halfway from its driver
  (`flow/physalis_top/cts_balance.tcl`).
- The ring tree and the partitions' `scan_clk` pins are balanced to the
  core flops' mean `scan_clk` arrival; the chains are ordered by arrival at
  FF; leaf clusters hold 12 sinks within 25 um; the receive lanes' pointer
  flops hang a tree stage higher where their clock slew stays within 55 ps
  at SS.
- The flow's constraints leave the scan flops' D inputs untimed under
  `scan_clk`, except where functional inputs reach them, read that
  exception last, and hold the scan inputs 25 ps before the mean.
- Global routing keeps further off M2 and M3; setup repair aims at 15 ps,
  hold repair runs as its own pass and may spend setup down to zero; the
  ECO stage swaps threshold voltages up to the 15 ps.

## Status

Run 54 is `make signoff` of commit `f42c5ee`, release 1.2's design with the
repairs of section "Repairs after release 1.2", in the checkout and build
folder of run 51, a clean build of commit `d3f1dbc`. The two commits differ
only in the bench and in documents, so every layout stage was up to date
from run 51, and sign-off and the project's scripts
ran again: SIGNOFF PASS at both levels, and every own script passed.
`signoff/pending` lists the targets of release 1.2 that are still missed.
The RTL is frozen at commit `51eedcf`; the specification's RTL freeze
section lists every later change with the report or test that asked for
it.

The top repairs hold to 25 ps after the tree and at global routing. Its
routed hold at FF stands 9.5 to 13.8 ps below the global routing estimate,
so at 10 ps run 50's routed top missed hold by 3.8 ps, and its ECO stage's
reroute of the whole top did not finish. At 25 ps run 51's routed top read
12.7 ps, and the ECO stage closed it by seven threshold-voltage swaps
without routing (record `runs/run-48-repairs.rst`, sections 5 and 6).

The table gives the targets against the figures of run 54.

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| Sustained payload, lowest lane and direction | at least 900 permille | 964 permille | run 54, sign-off `goals` |
| Bench (twelve runs) | all pass | all pass, both levels | run 54, sign-off `bench` |
| RTL line and branch coverage | 90% each | 98.2% and 98.5% (partition), 98.5% and 98.6% (top) | run 54, sign-off `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | partition 100.0% and 95%; top 96.7% and 95% | run 54, sign-off `mutants` |
| RTL against the routed netlist | equal | equal, both levels | run 54, sign-off `rtl` |
| Gate simulation, synthesized and final netlists | all runs pass | all pass, both levels | run 54, sign-off `gatesim` |
| No control output unknown after reset | none | none, both levels | run 54, `make reset-sim` |
| Scan shift through every chain | every chain flushes | partition: 2 chains of 2,130 flops; top: all 10 chains | run 54, `make scan-shift` |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 22,507 | run 54, sign-off `size` |
| Top cells at synthesis, own logic | 28,000 ceiling | 24,761 | run 54, sign-off `size` |
| Partition utilization | 58% | 57.7% of 5,918 um2 routed | run 54, `make measure-area` |
| Partition aspect (height / width) | about 1.5 | 1.47 (64.80 x 95.04 um) | run 54, `make measure-area` |
| Outline goals | partition 6,250 um2, top 50,000 um2 | 6,158.6 um2; 48,800 um2 | run 54, sign-off `goals` |
| Channel between partitions | at most 10 um | 6.048 um | run 54, `make measure-area` |
| Setup and hold, both modes, SS and FF, partition | no negative slack | setup 9.9 ps, hold 4.1 ps | run 54, sign-off `slack` |
| Setup and hold, both modes, SS and FF, top | no negative slack | setup 8.2 ps, hold 7.6 ps | run 54, sign-off `slack` |
| Clock slew at TT | at most 60 ps | both levels pass; the top's slowest pin 51.2 ps | run 54, sign-off `clocks` |
| Flat setup and hold across the hierarchy | no negative slack | func: setup 22.3 ps (SS), hold 22.4 ps (SS) and 8.2 ps (FF); shift: setup 514.2 ps (SS), hold 8.2 ps (FF) | run 54, `make measure-timing` |
| core_clk insertion and skew, partition's split | 250 ps, 40 ps | 230.6 ps, 21.1 ps at SS | run 54, `make measure-clocks` |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 503.7 ps, 99.5 ps at SS; 295.8 ps, 59.8 ps at FF, SRAM clock pins counted | run 54, `make measure-clocks` |
| rx_clk and tx_clk insertion and skew, flat | 350 ps, 80 ps | rx 118.6 ps, 4.7 ps; tx 96.6 ps, 1.3 ps at SS, every lane | run 54, `make measure-clocks` |
| Receive spread per lane, SS and FF | at most 60 ps | at most 1.8 ps at the top pins, every lane | run 54, `make measure-lanes` |
| Transmit outputs against tx_clk per lane, SS and FF | within 60 ps | -13.1 to -5.2 ps against tx_clk (every output ahead of it) at the top pins, every lane | run 54, `make measure-lanes` |
| SLVT share of cells | at most 32% | 13.6% partition, 7.1% top | run 54, `make measure-area` |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | partition 0.190%; top 0.973%; sum 1.163% | run 54, sign-off `ir`, `make measure-ir` |
| Port buffers | a buffer at each port | both levels: all | run 54, sign-off `electrical`, `make measure-ports` |
| DRC and LVS | clean | both levels pass (markers only in rules that stock blocks break) | run 54, sign-off `drc`, `lvs` |


## What is open

- Release 1.3 is not signed off and is not built (section "Release 1.3").
  Its RTL patch is written against release 1.2's RTL and does not yet
  carry the repairs; the ECO's own record lists its open faults.
- The repairs leave IDENTIFICATION at 50484C01h, release 1.2's value, so
  software cannot tell a repaired block from release 1.2 by its registers.
- Limits of the repairs, found by reasoning and by directed simulations
  outside the bench, and not tested there: a K28.5 D31.3 dword whose last two characters are
  damaged is still deleted above the threshold without a code violation;
  a received word can still pass a sync event that waits in the queue, as
  before; a ring command can still be lost when a second `ring_rst_n`
  assertion accepts and withdraws a command while the core side is busy
  with one dropped by a first, which by a hand estimate needs a ring round
  trip of over about 30 core cycles against 16 to 20 as built; EVENTS bit 5
  is also set when a COMINIT or a CONTROL restart takes the sequencer from
  SP13 or SP14 to SP0.
- Two receive rules that the Specification, section 2.2, leaves unstated,
  found while writing `receive_rules`: a frame dword whose character 0 is a
  code violation with the 6b block of K28 or of K23.7, K27.7, K29.7 or
  K30.7 is taken as a control dword, so the descrambler skips it and the
  rest of the frame comes out garbled (its EOF reports the CRC error and
  the code violation), and dwords received before dword sync is regained
  are not passed on, which the bench assumes. The test leaves those 6b
  blocks out.
- Mutants. Sign-off's draw of the top is caught 29 of 30 (control 19 of
  20) and the partition's 30 of 30 (19 of 20). A second draw (`signoff run
  --only mutants --seed 2`), which sign-off does not run, is caught 28 of
  30 at the top (18 of 20) and 30 of 30 at the partition (18 of 20), after
  three bench tests were added for its survivors (`register_readback`,
  `clock_pins`, `receive_rules`; it caught 23 of 30 at the top before).
  Those figures come from runs of `--only lock,design,bench,coverage,mutants`
  on the bench of commit `8f097ff`, not from sign-off. The survivors left
  in the four draws, none of which has a result at the ports that the
  documents define within the bench's time:
  - A lane counter's saturation flag stuck at 0: lane 2's RXQ_DROPS in
    sign-off's draw, lane 3's TXQ_DROPS in the second. RXQ_DROPS saturates
    after 65,536 drops, at least 262,144 core cycles or about 218 us of
    simulated time, 15 to 20 s more bench time; TXQ_DROPS would need about
    4,096 link losses.
  - An inverted clock at receive lane 0's acknowledgement entry 3 clock
    gate (sign-off's draw): the gate then loads entry 3 at the falling edge
    inside the same cycle with the same data, and an entry is never read in
    the cycle in which it is written.
  - The transmit staging FIFO's fill count bit 4 stuck at 0 (partition):
    no legal input sets it, as the FIFO holds at most 15 words beside its
    head register under the top's 16 credits.
  - Second draw, top: `snw3_pass` with its reset condition inverted, a flop
    read only where it is always 0; `sync_lost_event` without its reset,
    a flop written again in every cycle, so that only a reset of one cycle
    would show it; the serializer's CRC branch taken on a stale EOF head,
    which stands only outside a frame or with the link down.
  - Second draw, partition: `in_frame` set by a stale SOF type, which the
    top drives only with `txq_valid`; a wrong reset value of `line_rate`,
    which lasts one cycle after reset, before any read can see it.
- Two targets of release 1.2 still stand in `signoff/pending`, with run
  51's figures: sign-off setup at the top, 8.2 ps against 10 on the
  transmit lane outputs (`u_phy2` to `tx_data2[3]`), whose window no shift
  of the forwarded clock widens both ways without a rebuilt partition; and
  the flow's setup at SS before the ECO stage, 5.3 ps against +10 (24.7 ps
  after seven threshold-voltage swaps). The third, the slowest clock pin at
  TT, is met (51.2 ps against 55).
- Known weaknesses of the top's flow: the SRAM clock window costs 430 more
  hold buffers on SRAM pins than run 37 (661 against 231), since the SRAMs
  now clock 9 to 62 ps after their earliest write flops at FF; the early
  launch slew check reads placement parasitics, which read under the routed
  figure (run 39: 55.7 ps at TT on a flop that the check had passed); the
  drift of the gated branches' clocks from global routing to the routed top
  is not modelled (run 39's setup miss before the ECO stage); the router
  took 2,536 s in run 39 against 2,122 s in run 37, not traced; the
  hold-buffer class script counts a buffer that feeds both a D and the next
  chain's SI as a scan input; and the cell padding trial's hold buffers
  (1,367) were not traced to a cause.
- Thin margins at run 51: the flat core_clk skew at SS is 99.5 ps against
  100, set by the top's own sinks, whose late arrivals spread from 404.1
  to 503.7 ps (run 48: 407.3 to 495.1 ps, 87.8 ps of skew); the cause of
  the wider spread was not traced. The top's sign-off setup (8.2 ps) and
  hold (7.6 ps) at SS both lie on the transmit lane window, `u_phy2` to
  `tx_data2[3]` and to `tx_valid2`. Flat hold at FF is 8.2 ps, inside the
  partition.
- The top repairs hold to 25 ps after the tree and at global routing,
  since its routed hold at FF stands 9.5 to 13.8 ps below the global
  routing estimate (runs 48, 50 and 51). The margin is blunt: the tree's
  repair buffers 7,457 endpoints, and run 51's top carries 7,846 hold
  buffers from the tree and global routing against 2,031 in run 50, where
  run 50's ECO stage needed 100 to bring its routed top to 10 ps. A margin
  that follows the drift only where it occurs was not tried.
- The top's timing ECO stage routes the whole top again when it adds
  buffers. In run 50 that route stopped twice on DRT-1231 (a pin without an
  access point, on the SE pin of a flop that the ECO did not touch), and
  each stop strips that net and starts the router's passes again, about 10
  minutes each on this top. With the 25 ps margin the stage finds no hold
  to repair (run 51: 12.7 ps at FF on the flow's extraction), but the
  reroute itself is not mended.
- The ECO's other moves (hold buffers, resizing) still need a detailed
  route of the whole top. For 116 hold buffers in run 25 the router's
  passes took 33 minutes each and did not converge. A version that routes
  only the changed nets, with every other wire held, routed 34 hold buffers
  on the partition clean with all other wires unchanged, but took as long
  as a full route there and was not tried on the top, so it is not in the
  flow. Run 28 needed none of them.
- Views written again. After run 27 the partition's views stage, run again
  in the same checkout, wrote a slow-corner view without the `scan_clk`
  setup and hold arcs that run 27's view held; the cause is not found, and
  it did not come back: run 28's views, written a second time from its
  routed partition on another thread count, gave the same LEF and slow and
  typical views byte for byte. The fast view held the same lines with
  `tx_clk`'s two timing groups in the other order, which changes the
  top's stage hash. Since commit `34d2223` the views stage writes each
  run of a pin's timing groups in the order of its text, and both fast
  views then give the same file. Runs 37 and 39, clean builds of later
  commits, wrote the views once each, and the top built on them signed
  off; their views were not compared byte for byte with run 28's.
- Flat timing in mode shift. OpenSTA applies the scan flop's
  unconditional D check even with `scan_en` at 1, although the kit's
  Liberty states the D checks only under `!SE`; run 27 read -2.3 ps of
  hold at FF there, on `pe_tx_valid` and `pe_tx_data[28..30]` into
  `u_tx_input`, which the scan mux deselects in shift. Since commit
  `2ae4ec8` the script leaves the D inputs of scan flops (23,366 at the
  top) untimed in mode shift, and times their SI, the scan enables, the
  clock gates and every other flop's D as before. Sign-off's shift mode
  passes on both runs.
- The hot-plug timer check of `test=limits` is a lower bound: it shows no
  expiry within 6 us of a 3.5 ms timeout.
- The bench's twelve runs took 45 s together in run 51 and 55 s in run 54
  (which shared the machine with a CI run), against the 40 s that sign-off
  advises for the speed of its gate simulation and mutants. The three
  newest tests add about 3 s.
- The receive order is stricter than the credit flow needs: flow-control
  primitives pass frame words but never an SOF or EOF (the specification's
  ordering section gives the reason). It costs the receive lanes about
  1,500 cells against a version that lets them pass.
- The primitive encodings other than ALIGN(0) were typed from the SAS
  standard's tables as remembered; the standard is not available here, so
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

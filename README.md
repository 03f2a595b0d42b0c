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

The picture shows the routed top level of run 48, the repaired design
(drawn from its final layout by `make image-routed`): the four partitions
along the south edge with the lane port buffers in a band below them, each
lane's two SRAMs around the lane's channel above its partition, and the
stream logic in the north band. Macros are framed, signal wires are drawn
faint and the M8 and M9 supply mesh is left out. Releases 1.1 and 1.2
(runs 28 and 39) had the same floorplan. `runs/physalis_phy_routed.png`
shows run 50's routed partition with its cells coloured by unit.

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
The repaired partition routed at 58.4% of its old core (run 48), so its
core is 16 sites wider inside the same outline. The documents describe the
repaired behaviour, the transmit ready rule as the design has it, and
fourteen port behaviours that they had left open.

Run 48 is `make signoff` of commit `6855c9f` in the development checkout,
at the pinned thread counts. Both levels signed off there (SIGNOFF PASS
physalis_phy, 27 checks, and physalis_top, 29 checks), and every own
script passed but one: the repaired partition routed at 58.4% of its core
against the specification's 58%. Commit `f76ccc0` widens the core by 16
sites inside the same outline. Run 50, `make signoff` of `f76ccc0` from a
clean checkout with an empty build folder, signed its partition off
(SIGNOFF PASS physalis_phy, 27 checks, and 57.7% by the project's area
report on its routed partition), but its top's timing ECO stage read -3.8 ps of hold at
FF on the new partition's views, added 100 hold buffers and was still in
its detailed route, restarted twice on DRT-1231, when this README was
written. So no single run has signed off commit `f76ccc0` yet, and the
repaired design is **not signed off**. Against release 1.2:

| Figure | Release 1.2 (run 39) | Run 48 |
|---|---|---|
| Partition cells at synthesis, routed | 22,491; 22,795 | 22,507; 22,924 |
| Partition utilization | 57.8% of 5,838 um2 | 58.4% of 5,838 um2 (run 50: 57.7% of 5,918 um2) |
| Partition setup, hold at sign-off | 9.2 ps, 3.2 ps | 9.5 ps, 4.4 ps |
| Top setup, hold at sign-off | 7.0 ps, 6.3 ps | 7.5 ps, 0.5 ps |
| Top's slowest clock pin at TT | 55.7 ps | 46.9 ps |
| Flat core_clk skew, SS and FF | 74.8 ps, 51.0 ps | 87.8 ps, 55.4 ps |
| Static IR drop, sum of the levels | 1.141% | 1.146% |
| Block power at sign-off | 119.4 mW | 119.6 mW |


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

Run 48 is `make signoff` of commit `6855c9f`, release 1.2's design with
the repairs of section "Repairs after release 1.2", in the development
checkout. It gave SIGNOFF PASS at both levels, and every own script passed
but the partition's utilization (58.4% against 58%). Commit `f76ccc0`
widens the partition's core inside the same outline; run 50, `make
signoff` of that commit from a clean checkout, read 57.7% on its routed
partition and SIGNOFF PASS physalis_phy, and had not finished its top when
this README was written. The design is therefore not signed off as one
run. `signoff/pending` lists the targets that run
48 misses. The RTL is frozen at commit `51eedcf`; the specification's RTL
freeze section lists every later change with the report or test that asked
for it.

The table gives the targets against the figures of run 48.

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| Sustained payload, lowest lane and direction | at least 900 permille | 964 permille | run 48, sign-off `goals` |
| Bench (twelve runs) | all pass | all pass, both levels | run 48, sign-off `bench` |
| RTL line and branch coverage | 90% each | 98.2% and 98.2% (partition), 98.5% and 98.3% (top) | run 48, sign-off `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | partition 100.0% and 95%; top 96.7% and 95% | run 48, sign-off `mutants` |
| RTL against the routed netlist | equal | equal, both levels | run 48, sign-off `rtl` |
| Gate simulation, synthesized and final netlists | all runs pass | all pass, both levels | run 48, sign-off `gatesim` |
| No control output unknown after reset | none | none, both levels | run 48, `make reset-sim` |
| Scan shift through every chain | every chain flushes | partition: 2 chains of 2,130 flops; top: all 10 chains | run 48, `make scan-shift` |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 22,507 | run 48, sign-off `size` |
| Top cells at synthesis, own logic | 28,000 ceiling | 24,761 | run 48, sign-off `size` |
| Partition utilization | 58% | 58.4% routed (miss); 57.7% in run 50 on the widened core | run 48 and run 50, `make measure-area` and the area report alone |
| Partition aspect (height / width) | about 1.5 | 1.47 (64.80 x 95.04 um) | run 48, `make measure-area` |
| Outline goals | partition 6,250 um2, top 50,000 um2 | 6,158.6 um2; 48,800 um2 | run 48, sign-off `goals` |
| Channel between partitions | at most 10 um | 6.048 um | run 48, `make measure-area` |
| Setup and hold, both modes, SS and FF, partition | no negative slack | setup 9.5 ps, hold 4.4 ps | run 48, sign-off `slack` |
| Setup and hold, both modes, SS and FF, top | no negative slack | setup 7.5 ps, hold 0.5 ps | run 48, sign-off `slack` |
| Clock slew at TT | at most 60 ps | both levels pass; the top's slowest pin 46.9 ps | run 48, sign-off `clocks` |
| Flat setup and hold across the hierarchy | no negative slack | func: setup 19.2 ps (SS), hold 9.3 ps (SS) and 0.5 ps (FF); shift: setup 506.3 ps (SS), hold 0.5 ps (FF) | run 48, `make measure-timing` |
| core_clk insertion and skew, partition's split | 250 ps, 40 ps | 235.0 ps, 24.2 ps at SS | run 48, `make measure-clocks` |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 495.1 ps, 87.8 ps at SS; 294.6 ps, 55.4 ps at FF, SRAM clock pins counted | run 48, `make measure-clocks` |
| rx_clk and tx_clk insertion and skew, flat | 350 ps, 80 ps | rx 117.9 ps, 4.3 ps; tx 96.3 ps, 0.9 ps at SS, every lane | run 48, `make measure-clocks` |
| Receive spread per lane, SS and FF | at most 60 ps | at most 2.8 ps at the top pins, every lane | run 48, `make measure-lanes` |
| Transmit outputs against tx_clk per lane, SS and FF | within 60 ps | -12.8 to -4.6 ps against tx_clk (every output ahead of it) at the top pins, every lane | run 48, `make measure-lanes` |
| SLVT share of cells | at most 32% | 13.6% partition, 8.8% top | run 48, `make measure-area` |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | partition 0.174%; top 0.971%; sum 1.146% | run 48, sign-off `ir`, `make measure-ir` |
| Port buffers | a buffer at each port | both levels: all | run 48, sign-off `electrical`, `make measure-ports` |
| DRC and LVS | clean | both levels pass (markers only in rules that stock blocks break) | run 48, sign-off `drc`, `lvs` |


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
- Mutants. Sign-off's draw of the top is caught 29 of 30 (control 19 of
  20) and the partition's 30 of 30 (19 of 20), with no survivor in the
  repaired logic. A second draw (`signoff run --only mutants --seed 2`),
  which sign-off does not run, left 11 of 30 at the top alive (76.7%, under
  the 85% bar), all in logic that the repairs did not touch, among them
  `sync_lost_event` without its reset in `physalis_rx` and the decoder's
  `k_seven6`. The bench was not strengthened against them.
- Two targets of release 1.2 still stand in `signoff/pending`, with run
  48's figures: sign-off setup at the top, 7.5 ps against 10 on the
  transmit lane outputs (`u_phy0` to `tx_data0[3]`), whose window no shift
  of the forwarded clock widens both ways without a rebuilt partition; and
  the flow's setup at SS before the ECO stage, 8.5 ps against +10 (19.2 ps
  after ten threshold-voltage swaps; run 50 read 6.8 ps). The third, the
  slowest clock pin at TT, is met in run 48 (46.9 ps against 55).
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
- Thin margins at run 48: the top's sign-off hold is 0.5 ps at FF, on a
  scan path from `u_rx_lane3.spine_word[66]` to the SI of
  `u_tx_lane2.txq_data[62]` (release 1.2: 6.3 ps); the flat reading is the
  same 0.5 ps. Its sign-off setup is 7.5 ps on the transmit lane outputs.
  On run 50's partition views the top's flow read -3.8 ps of hold at FF
  before its ECO stage, which then added 100 hold buffers.
- The top's timing ECO stage routes the whole top again when it adds
  buffers. In run 50 that route stopped twice on DRT-1231 (a pin without an
  access point, on the SE pin of a flop that the ECO did not touch), and
  each stop strips that net and starts the router's passes again, about 10
  minutes each on this top.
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
- Mutants. The top's draw in run 28 left two survivors (29 of 30 and 19
  of 20 caught): an inverted clock at receive lane 0's acknowledgement
  entry 3 clock gate, and lane 2's RXQ_DROPS saturation flag stuck at 0.
  The inverted clock cannot be seen without delays: the gate then loads
  entry 3 at the falling edge inside the same cycle with the same data,
  and an entry is never read in the cycle in which it is written. The
  saturation flag needs 65,536 drops at one in four cycles, about 220 us
  of simulated time, which would add about 25 s to the bench's runs (66 s
  in run 28, against sign-off's advised 40 s) and slow gate simulation and
  mutants in proportion, so that test is not in the bench. Run 27's third
  survivor (lane 2's OOB generator done flag stuck at 1) is caught by
  `test=oob`'s COMSAS step.
- The partition's draw left three survivors (29 of 30 and 18 of 20): a
  synchronizer's scan bypass, whose effect in shift mode the bench does not
  reach; the transmit staging FIFO's fill count bit 4, which no legal input
  sets (the FIFO holds at most 15 words beside its head register); and a
  stage of the receive reset synchronizer stuck at 1, which releases a lane
  reset one or two `rx_clk` edges early. `rx_rst_n` reaches nothing but the
  synchronizer's asynchronous clear, and the specification gives it no
  phase to `rx_clk`; in `test=resets+rx_credit_reset` every receive word
  and ring response was the same, cycle for cycle, with the stage stuck.
  The hot-plug timer check of `test=limits` is a lower bound: it shows no
  expiry within 6 us of a 3.5 ms timeout.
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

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

The picture shows the routed top level of run 28 (drawn from its final
layout, and equal to run 27's picture, since the ECO of run 28 changed
only threshold-voltage flavours): the four partitions along the south
edge with the lane port buffers in a band below them, each lane's two
SRAMs around the lane's channel above its partition, and the stream logic
in the north band. Macros are framed, signal wires are drawn faint and the
M8 and M9 supply mesh is left out.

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
mode) into `build/handoff` and reads each back. The readback log and the
lane table of run 28 are committed under `runs/`.

After `2ae4ec8`, commit `34d2223` changes only the order in which the
views list each pin's timing groups, not their content (section "What is
open"); a build of it starts the top again from its floorplan, since the
top's stages hash the views, and that build has not been run. The other
later commits are documents and run records.

Release 1.0 (commit `788eed6`, run 27) signed off the partition and not the
top: setup missed by 20.1 ps and one clock pin had 62.9 ps of slew at TT,
since its ECO stage then had no repair without a new route of the whole
top. Its record is `runs/run-27-release.rst`.

## Since release 1.1

Commits `9c239b4` to `8e2c080` change the top's flow after its clock tree,
its global routing and its setup repair; the records are
`runs/run-29-top-tree-trials.rst` and `runs/run-30-top-rebuild.rst`.

- The SRAM clock pins join the tree ahead of their write flops where
  their inputs and read data keep 60 ps of setup at SS, and never later
  than the nearest flop's leaf (`flow/physalis_top/sram_clocks.tcl`).
- The flow's constraints leave the scan flops' D inputs untimed under
  `scan_clk`, which clocks shift alone.
- The ring tree and the partitions' `scan_clk` pins are balanced to the
  core flops' mean `scan_clk` arrival; the chains are ordered by arrival at
  FF after the balance buffers are legalized; leaf clusters hold 12 sinks
  within 25 um; the receive lanes' pointer registers hang a tree stage
  higher.
- Global routing keeps further off M2 and M3; setup repair aims at 15 ps,
  and hold repair may spend setup down to zero; the ECO stage swaps
  threshold voltages up to the 15 ps.

Figures so far, on the flow's own estimates (not sign-off):

| Figure | Release 1.1 (run 28) | Since (run, stage) |
|---|---|---|
| Hold buffers at the top, tree and global routing | 4,840 | 2,370 (run 31, global routing) |
| by class: scan, data, SRAM, other | 479, 1,911, 1,678, 772 | 485, 997, 476, 412 |
| Setup at global routing before repair, SS | -33.3 ps | -34.9 ps (run 31) |
| Setup at global routing after repair, SS | +0.0 ps | +15.1 ps (run 31) |
| Global routing usage, overflow | 11.25%, 0 | 11.81%, 0 (run 31) |
| First detailed routing pass, 6 threads | 9,609 violations, 51:38 | 7,282 violations, 42:31 (run 29c) |
| Detailed routing of the top, 10 threads | 7,335 s, 7 passes | 6,225 s, 5 passes (run 31) |
| Routed setup before the ECO, flow's extraction, SS | -20.1 ps | +13.9 ps (run 31) |
| Routed hold before the ECO, flow's extraction, FF | 2.4 ps | -1.2 ps (run 31) |

Run 30, `make signoff` of `a23e1b9` from a clean checkout, signed off the
partition again (SIGNOFF PASS, 27 checks, run 28's figures) and was
stopped at the top's tree, whose hold repair the 15 ps setup margin held
back (fixed in `1bfbc10`). Run 31 built the top again from its tree on
`1bfbc10` and routed it clean in 6,225 s, against the target of one hour;
its ECO stage and sign-off had not finished at this commit, and the top of
these commits is not signed off. The signed-off state is release 1.1 and the
table under "Status" gives run 28's figures.

## Status

Both levels are signed off by run 28 (release 1.1), and every own script
passes on it. `signoff/pending` is empty. The RTL is frozen at commit
`51eedcf`. The changes since are listed with their reasons in the
specification's RTL freeze section: `f4fcdd3` and `f5c9c29` (form and
assertions only), `82162b9` (the receive staging FIFO keeps its last place
for an EOF and marks its losses) and `e1a0270` (the top grants receive
credit only for free places in its stores and carries the loss flag).

The table gives the targets against the figures of run 28 (release commit
`2ae4ec8`).

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| Sustained payload, lowest lane and direction | at least 900 permille | 964 permille | run 28, sign-off `goals` |
| Bench (twelve runs) | all pass | all pass, both levels | run 28, sign-off `bench` |
| RTL line and branch coverage | 90% each | 98.1% and 98.1% (partition), 98.2% and 97.8% (top) | run 28, sign-off `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | partition 96.7% and 90%; top 96.7% and 95% | run 28, sign-off `mutants` |
| RTL against the routed netlist | equal | equal, both levels | run 28, sign-off `rtl` |
| Gate simulation, synthesized and final netlists | all runs pass | all pass, both levels | run 28, sign-off `gatesim` |
| No control output unknown after reset | none | none, both levels | run 28, `make reset-sim` |
| Scan shift through every chain | every chain flushes | partition: 2 chains of 2,110 flops; top: all 10 chains, 2 of 3,243 top flops and 8 of 2,110 | run 28, `make scan-shift` |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 22,491 | run 28, sign-off `size` |
| Top cells at synthesis, own logic | 28,000 ceiling | 24,734; the specification's top logic section gives the count by unit | run 28, sign-off `size` |
| Partition utilization | 58% | 57.8% routed | run 28, `make measure-area` |
| Partition aspect (height / width) | about 1.5 | 1.47 (64.80 x 95.04 um) | run 28, `make measure-area` |
| Outline goals | partition 6,250 um2, top 50,000 um2 | 6,158.6 um2; 48,800 um2 | run 28, sign-off `goals` |
| Channel between partitions | at most 10 um | 6.048 um | run 28, `make measure-area` |
| Setup and hold, both modes, SS and FF, partition | no negative slack | setup 9.2 ps, hold 3.2 ps | run 28, sign-off `slack` |
| Setup and hold, both modes, SS and FF, top | no negative slack | setup 3.4 ps, hold 6.3 ps | run 28, sign-off `slack` |
| Clock slew at TT | at most 60 ps | both levels pass; the top's slowest pin 59.4 ps | run 28, sign-off `clocks` |
| Flat setup and hold across the hierarchy | no negative slack | func: setup 3.4 ps (SS), hold 6.7 ps (FF); shift: setup 594.1 ps (SS), hold 0.9 ps (FF) | run 28, `make measure-timing` |
| core_clk insertion and skew, partition's split | 250 ps, 40 ps | 231.5 ps, 18.9 ps at SS | run 28, `make measure-clocks` |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 485.7 ps, 75.1 ps at SS; 312.6 ps, 70.2 ps at FF | run 28, `make measure-clocks` |
| rx_clk and tx_clk insertion and skew, flat | 350 ps, 80 ps | rx 121.7 ps, 7.0 ps; tx 98.0 ps, 1.7 ps at SS, every lane | run 28, `make measure-clocks` |
| Receive spread per lane, SS and FF | at most 60 ps | at most 3.1 ps (SS) and 2.2 ps (FF) at the top pins, every lane | run 28, `make measure-lanes` |
| Transmit outputs against tx_clk per lane, SS and FF | within 60 ps | 4.5 to 14.2 ps ahead (SS), 5.3 to 11.4 ps (FF) at the top pins, every lane | run 28, `make measure-lanes` |
| SLVT share of cells | at most 32% | 16.9% partition, 9.1% top | run 28, `make measure-area` |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | partition 0.171%; top 0.972%; sum 1.143% | run 28, sign-off `ir`, `make measure-ir` |
| Port buffers | a buffer at each port | both levels: all | run 28, sign-off `electrical`, `make measure-ports` |
| DRC and LVS | clean | both levels pass (markers only in rules that stock blocks break) | run 28, sign-off `drc`, `lvs` |

## What is open

- The top built by the commits since release 1.1 (run 31) is routed but
  has not been through its ECO stage, signed off or measured by the
  project's scripts, so its setup and
  hold at sign-off (the flow's own extraction reads +13.9 ps of setup at
  SS and -1.2 ps of hold at FF on the routed top), its clock slew at TT,
  the flat shift hold and its power are not known yet, and its detailed routing took
  6,225 s on 10 threads against the target of one hour (run 31); a
  `make signoff` of one commit from a clean checkout is the next step.
  Known weaknesses of these steps: the four receive SRAMs keep clocks 70 to
  120 ps after their write flops at FF, since nearer nets cost their inputs
  or read data the 60 ps of setup (476 hold buffers end on SRAM pins); the
  tree step takes 34 minutes on 10 threads, against 13 in run 28; the
  hold-buffer class script counts a buffer that feeds both a D and the
  next chain's SI as a scan input; the repair's log counts fewer hold
  buffers than the database holds (1,346 against 2,247 at run 31's tree);
  the first detailed routing pass takes about 4.5 times the partition's
  CPU time for 1.5 times its nets, which the violation figures do not
  explain; and run 31's ECO stage spent over 15 minutes reading the top's
  flow constraints, where run 28's whole ECO stage took 302 s. The
  likeliest cause is the new false path on the D inputs of 6,400 scan
  flops, which is not confirmed.
- Thin margins at run 28: the top's setup at SS is 3.4 ps (sign-off and
  flat), its slowest clock pin 59.4 ps against 60 ps at TT, and flat
  shift-mode hold at FF 0.9 ps (`scan_in[1]` into
  `u_rx_lane1.spine_word[51]`). The top's setup margin comes from twelve
  threshold-voltage swaps of the ECO stage on the path that the tree step
  leaves about 100 ps short: `u_rx_lane3.descriptor_read[0]` to
  `u_rx_lane3.spine_word[9]`, captured on the gated branch
  `u_rx_lane3.spine_clock` and crossing a net of 64 loads. The flow itself
  (before the ECO) still reads -20.1 ps there.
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
  views then give the same file; no clean `make signoff` has run on that
  commit yet.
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
| `make signoff` | both levels from the RTL to GDS with their ECO stage, the partition's views, `signoff run --record` at both levels (the partition's while the top is built), the scan shift and reset simulations beside them, and the project's own measurements (4 h 53 min on 15 cores in run 28) |
| `make synth LEVEL=physalis_phy` | synthesis of a level (`physalis_phy` or `physalis_top`) |
| `make place LEVEL=...` | floorplan, power grid, scan swap and stitch, placement |
| `make cts`, `groute`, `route`, `final LEVEL=...` | clock tree with the lane groups and port budgets, global and detailed routing, fill, extraction and GDS |
| `make views LEVEL=physalis_phy` | the routed partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make check LEVEL=...` | the placed design against the floorplan and scan targets |
| `make report LEVEL=...` | placed timing at the slow corner |
| `make image` and `image-routed LEVEL=...` | a picture of the placed or the routed level, the partition's with its cells coloured by unit and a key |
| `make measure` | flat timing, clock trees, lanes, area, IR sum and the port buffers behind the top's lane pins, on sign-off's netlists and extraction (`scripts/measure.mk`) |
| `make eco LEVEL=...` | the timing ECO stage after the final stage: where a corner's hold slack from the flow's extraction is under 5 ps at the partition or under 0 at the top, its setup under 0, or a clock pin's slew at SS over 75 ps, threshold-voltage swaps first (no wire changes, and the level is written as it stands where they close it), then hold buffers and sizing to a 10 ps margin, incremental routing, and the result in the level's place (`scripts/eco.mk`; `make -f scripts/eco.mk eco ECO_SPEF_DIR=build/signoff/LEVEL/parasitics` runs it alone on sign-off's parasitics into an `eco` variant) |
| `make handoff` | both levels' databases, GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone SDC per mode in `build/handoff`, each read back in a fresh session, with a manifest, the pin map and the lane table |
| `make scan-shift LEVEL=... SCAN_STAGE=final` | the scan shift simulation through every chain |
| `signoff run signoff/physalis_top.toml` | sign-off of a level (`physalis_phy` first) |

Stages rerun only when the content of their inputs changes. Builds go to
`build/`, which is never committed.

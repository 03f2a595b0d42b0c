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

The picture shows the routed top level of run 27: the four partitions along
the south edge with the lane port buffers in a band below them, each lane's
two SRAMs around the lane's channel above its partition, and the stream
logic in the north band. Macros are framed, signal wires are drawn faint and
the M8 and M9 supply mesh is left out.

## Release 1.0

Release 1.0 is commit `788eed6`. Its `make signoff` ran from a clean
checkout with an empty build folder on 15 cores (run 27 of both levels,
recorded in `runs/run-27-release.rst`). The design is **not signed off**
at that commit:

- `physalis_phy`: SIGNOFF PASS, and SIGNOFF PASS under the release bars
  (`signoff run --release`).
- `physalis_top`: SIGNOFF FAIL. 27 checks pass and two fail. Setup at SS
  misses by 20.1 ps on two endpoints in receive lane 3, and one clock pin
  has 62.9 ps of slew at TT against 60 ps. The top's ECO stage was
  triggered by the setup miss, but its only repair then was a pin swap that
  needs a new detailed route of the whole top (about two hours, with 143
  hold buffers added to the 10 ps margin). The stage was stopped, so the
  routed database was signed off as it stood.
- Own scripts on run 27: clock trees, lanes, area, IR sum, port buffers,
  scan shift of all ten chains and the reset simulation at both levels
  pass. Flat timing misses setup by the same 20.1 ps (func, SS) and hold
  by 2.3 ps on four paths in the shift-mode view, whose cause is given
  below.

The release holds the RTL, the constraints, the flow and its scripts, the
sign-off configurations, the bench, the project's own checks and the
documents. `make handoff` writes the views of run 27 (databases, GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF and the stand-alone SDC of each
mode) into `build/handoff` and reads each back. The readback log and the
lane table of run 27 are committed under `runs/`. The views carry the
top's verdict with them.

After the release, commit `b2f5a44` made the ECO stage try
threshold-voltage swaps first. The kit's cells of each threshold voltage
share footprint and pin shapes, so these swaps need no new wire. On run
27's routed top, eleven swaps on the two failing paths and an SLVT driver
for the slow clock pin (twelve cells in all) close both misses with the
routing untouched (setup 3.4 ps at SS in the flow's extraction). Sign-off
then ran on that database, with a copy of the top's configuration whose
two layout paths point at it. 29 checks pass, among them slack (setup 3.4
ps, hold 6.3 ps) and clock slew (59.4 ps at TT), and only the record check
fails, since it compares the figures with the release run's recorded setup
slack of -20.1 ps. That run is not a clean `make signoff`. The next clean
run of the current commit includes these swaps as a stage of its own.

## Status

The partition is signed off (runs 22 and 27 give the same figures). The
top of the release is not, for the two misses above. Its ECO result closes
them at sign-off but has not come out of one clean `make signoff`, so the
top stays open until such a run. `signoff/pending` is empty, since the
ECO's database passes every check that judges the design. A clean run of
the current commit has not been made, and its outcome is not certain: the
partition's run 27 matched run 22 in every figure, but rewriting its timing
views in the release checkout afterwards gave a slow-corner view without
the `scan_clk` arcs that the release's view holds, so the views stage does
not repeat exactly, and the top built on them may differ from run 27.

The RTL is frozen at commit `51eedcf`. The changes since are listed with
their reasons in the specification's RTL freeze section: `f4fcdd3` and
`f5c9c29` (form and assertions only), `82162b9` (the receive staging FIFO
keeps its last place for an EOF and marks its losses) and `e1a0270` (the
top grants receive credit only for free places in its stores and carries
the loss flag).

The table gives the targets against the figures of run 27 (release commit
`788eed6`), with the ECO's figure where it differs.

| Target | Limit | Measured | Run, check |
|---|---|---|---|
| Sustained payload, lowest lane and direction | at least 900 permille | 964 permille | run 27, sign-off `goals` |
| Bench (twelve runs) | all pass | all pass, both levels | run 27, sign-off `bench` |
| RTL line and branch coverage | 90% each | 98.0% and 97.9% (partition), 98.1% and 97.7% (top) | run 27, sign-off `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | partition 96.7% and 90%; top 93.3% and 95% | run 27, sign-off `mutants` |
| RTL against the routed netlist | equal | equal, both levels | run 27, sign-off `rtl` |
| Gate simulation, synthesized and final netlists | all runs pass | all pass, both levels | run 27, sign-off `gatesim` |
| No control output unknown after reset | none | none, both levels | run 27, `make reset-sim` |
| Scan shift through every chain | every chain flushes | partition: 2 chains of 2,110 flops; top: all 10 chains, 2 of 3,243 top flops and 8 of 2,110 | run 27, `make scan-shift` |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 22,491 | run 27, sign-off `size` |
| Top cells at synthesis, own logic | 28,000 ceiling | 24,734; the specification's top logic section gives the count by unit | run 27, sign-off `size` |
| Partition utilization | 58% | 57.8% routed | run 27, `make measure-area` |
| Partition aspect (height / width) | about 1.5 | 1.47 (64.80 x 95.04 um) | run 27 |
| Outline goals | partition 6,250 um2, top 50,000 um2 | 6,158.6 um2; 48,800 um2 | run 27, sign-off `goals` |
| Channel between partitions | at most 10 um | 6.048 um | run 27, `make measure-area` |
| Setup and hold, both modes, SS and FF, partition | no negative slack | setup 9.2 ps, hold 3.2 ps | run 27, sign-off `slack` |
| Setup and hold, both modes, SS and FF, top | no negative slack | setup **-20.1 ps** (2 endpoints), hold 6.3 ps; after the ECO setup 3.4 ps, hold 6.3 ps | run 27, sign-off `slack` |
| Clock slew at TT | at most 60 ps | top **62.9 ps** on one pin (6,500 others pass); after the ECO 59.4 ps; partition passes | run 27, sign-off `clocks` |
| Flat setup and hold across the hierarchy | no negative slack | func: setup **-20.1 ps** (SS), hold 6.7 ps (FF); shift: hold **-2.3 ps** (FF, four paths from `pe_tx` inputs); after the ECO func setup 3.4 ps, shift hold unchanged | run 27, `make measure-timing` |
| core_clk insertion and skew, partition's split | 250 ps, 40 ps | 231.5 ps, 18.9 ps at SS | run 27, `make measure-clocks` |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 486.7 ps, 76.1 ps at SS; 312.6 ps, 70.2 ps at FF | run 27, `make measure-clocks` |
| rx_clk and tx_clk insertion and skew, flat | 350 ps, 80 ps | rx 121.7 ps, 7.0 ps; tx 59.4 ps, 1.9 ps at SS, every lane | run 27, `make measure-clocks` |
| Receive spread per lane, SS and FF | at most 60 ps | at most 3.1 ps (SS) and 2.2 ps (FF) at the top pins, every lane | run 27, `make measure-lanes` |
| Transmit outputs against tx_clk per lane, SS and FF | within 60 ps | 4.5 to 14.2 ps ahead (SS), 5.3 to 11.4 ps (FF) at the top pins, every lane | run 27, `make measure-lanes` |
| SLVT share of cells | at most 32% | 16.9% partition, 9.0% top | run 27, `make measure-area` |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | partition 0.171% (VSS); top 0.972% (VSS), 0.670% (VDD); sum 1.143% | run 27, sign-off `ir`, `make measure-ir` |
| Port buffers | a buffer at each port | both levels: all | run 27, sign-off `electrical`, `make measure-ports` |
| DRC and LVS | clean | both levels pass (markers only in rules that stock blocks break) | run 27, sign-off `drc`, `lvs` |

## What is open

- The top's clean sign-off. Run 27 missed setup by 20.1 ps from
  `u_rx_lane3.descriptor_read[0]` to `u_rx_lane3.spine_word[9]`. The
  capture flop sits on the gated branch `u_rx_lane3.spine_clock`, whose
  leaf buffers the tree step now moves onto their flops (this closed run
  25's clock slew miss on that branch), so the branch arrives about 100 ps
  before the launching leaf, and the path crosses a net of 64 loads. It
  also read 62.9 ps of clock slew at TT on
  `u_tx_lane3.primitive_sent[2]`, which run 25 had passed. Both are closed
  by the ECO's threshold-voltage swaps on run 27's database, without a
  clean run of the current commit.
- The ECO's other moves (hold buffers, resizing) still need a detailed
  route of the whole top. For 116 hold buffers in run 25 the router's
  passes took 33 minutes each and did not converge. A version that routes
  only the changed nets, with every other wire held, routed 34 hold buffers
  on the partition clean with all other wires unchanged, but took as long
  as a full route there and was not tried on the top, so it is not in the
  flow.
- The partition's views stage does not repeat exactly. Run after the
  release in the same checkout, on the same routed partition and commit,
  it wrote a slow-corner Liberty view without the `scan_clk` setup and hold
  arcs that the release run's view holds (the LEF and the run 22 view are
  equal to the new one). The top's stages hash the views, so its floorplan
  stage started again and was stopped. The cause is not found.
- The flat timing script's shift-mode view misses hold by 2.3 ps on four
  paths from `pe_tx_valid` and `pe_tx_data` into the top's input flops at
  FF. The script leaves `scan_en` free so that the clock gates pass
  `scan_clk`, so it also times these functional D inputs, which `scan_en`
  deselects in shift mode. Sign-off's own shift-mode hold, with `scan_en`
  held at 1, passes (6.3 ps). The script does not yet hold the flops'
  scan enables apart from the clock gates'.
- Mutants. The top's draw in run 27 left three survivors (28 of 30 and 19
  of 20 caught): lane 2's OOB generator done flag stuck at 1, an inverted
  clock at receive lane 0's acknowledgement entry 3 clock gate, and lane
  2's RXQ_DROPS saturation flag stuck at 0. After the release, `test=oob`
  gained a step on all four lanes that answers a COMSAS seen in SP1 and
  checks the whole COMSAS before SNW-1; with the done flag stuck in a
  copy of the RTL it fails (`lane 2: state 1 with its COMINIT on the line,
  expected SP0`). The inverted clock cannot be seen without delays: the
  gate then loads entry 3 at the falling edge inside the same cycle with
  the same data, and an entry is never read in the cycle in which it is
  written. The saturation flag needs 65,536 drops at one in four cycles,
  about 220 us of simulated time, which would take the bench's runs from
  about 60 s to 85 s against sign-off's advised 40 s and slow gate
  simulation and mutants in proportion, so that test is not in the bench.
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
| `make signoff` | both levels from the RTL to GDS with their ECO stage, the partition's views, `signoff run --record` at both levels (the partition's while the top is built) and the project's own measurements (about six hours on 15 cores) |
| `make synth LEVEL=physalis_phy` | synthesis of a level (`physalis_phy` or `physalis_top`) |
| `make place LEVEL=...` | floorplan, power grid, scan swap and stitch, placement |
| `make cts`, `groute`, `route`, `final LEVEL=...` | clock tree with the lane groups and port budgets, global and detailed routing, fill, extraction and GDS |
| `make views LEVEL=physalis_phy` | the routed partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make check LEVEL=...` | the placed design against the floorplan and scan targets |
| `make report LEVEL=...` | placed timing at the slow corner |
| `make image` and `image-routed LEVEL=...` | a picture of the placed or the routed level |
| `make measure` | flat timing, clock trees, lanes, area, IR sum and the port buffers behind the top's lane pins, on sign-off's netlists and extraction (`scripts/measure.mk`) |
| `make eco LEVEL=...` | the timing ECO stage after the final stage: where a corner's hold slack from the flow's extraction is under 5 ps at the partition or under 0 at the top, its setup under 0, or a clock pin's slew at SS over 75 ps, threshold-voltage swaps first (no wire changes, and the level is written as it stands where they close it), then hold buffers and sizing to a 10 ps margin, incremental routing, and the result in the level's place (`scripts/eco.mk`; `make -f scripts/eco.mk eco ECO_SPEF_DIR=build/signoff/LEVEL/parasitics` runs it alone on sign-off's parasitics into an `eco` variant) |
| `make handoff` | both levels' databases, GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone SDC per mode in `build/handoff`, each read back in a fresh session, with a manifest, the pin map and the lane table |
| `make scan-shift LEVEL=... SCAN_STAGE=final` | the scan shift simulation through every chain |
| `signoff run signoff/physalis_top.toml` | sign-off of a level (`physalis_phy` first) |

Stages rerun only when the content of their inputs changes. Builds go to
`build/`, which is never committed.

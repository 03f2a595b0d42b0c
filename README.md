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

The picture shows the routed top level of run 25: the four partitions along
the south edge with the lane port buffers in a band below them, each lane's
two SRAMs around the lane's channel above its partition, and the stream
logic in the north band. Macros are framed, signal wires are drawn faint and
the M8 and M9 supply mesh is left out.

## Status

The design is **not signed off**. The partition signs off: run 22, built
on the RTL with the new receive credit flow and sized at 58%, gives SIGNOFF
PASS in modes `func` and `shift` (`signoff run signoff/physalis_phy.toml`),
and every one of the project's own figures on it passes. The top (run 25,
on run 22's views) is routed with no violation, with the port buffer band,
the denser M6 and M7 grid, the tree balanced against the partitions'
insertion and the chains stitched again after the tree. Its ECO stage found
0.9 ps of hold at FF in the flow's extraction and started; its incremental
routing did not converge (1,266, 1,019 and 2,282 violations after its
first three passes) and was stopped. Sign-off therefore ran on run 25's routed database as it
stood before the ECO stage, with the top's configuration pointed at a copy
of it: 27 checks pass (slack, IR drop, the port buffers, DRC, LVS, gate
simulation and mutants among them) and three fail: clock slew at TT on 10
pins of one gated branch (76.8 ps against 60 ps), one unlisted crossing
into `scan_out[1]`, whose entry was added after the run (the crossings
check alone then passed, 9 of 9), and the record check, since that copy of
the configuration has no row of its own in `runs/signoff.csv`. The
project's flat timing, clock, lane, area, port and scan shift scripts pass
on run 25. Every open item stands in `signoff/pending` with its figure and
run.

The RTL is frozen at commit `51eedcf`. The changes since are listed with
their reasons in the specification's RTL freeze section: `f4fcdd3` and
`f5c9c29` (form and assertions only), `82162b9` (the receive staging FIFO
keeps its last place for an EOF and marks its losses) and `e1a0270` (the
top grants receive credit only for free places in its stores and carries
the loss flag).

The table gives the targets against what has been measured, with the run
and the commit of the RTL, constraints and flow that made each figure.
Partition run 22 and top run 25 were built from commit `594cc36` with the
partition's receive input delay at 551 ps; the partition signed off with
the committed 553 ps (`97cac94`), see the record of run 22. Later commits
added a crossing entry to the top's sign-off configuration (run 25's
crossings check passed with it) and a leaf buffer step to the top's tree
(`fe0cbd1`, judged at the tree in run 26, not yet routed), so a build of
this commit differs from run 25 in its clock tree.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained payload, lowest lane and direction | at least 900 permille | 964 permille | bench `test=workload`, run 22, `594cc36` |
| Bench (twelve runs) | all pass | all pass | sign-off `bench`, run 22, `97cac94` |
| RTL line and branch coverage | 90% each | 98.0% and 97.9% | sign-off `coverage`, run 22 |
| Mutants caught, all modules and control logic | 85% and 70% | partition 96.7% and 90%; top 93.3% and 95% | sign-off `mutants`, runs 22, 25 |
| RTL against the routed netlist | equal | equal | sign-off `rtl`, runs 22, 25 |
| Gate simulation, synthesized and final netlists | all runs pass | all pass | sign-off `gatesim`, runs 22, 25 |
| No control output unknown after reset | none | none, both levels | `make reset-sim`, `97cac94` |
| Scan shift through every chain | every chain flushes | partition: 2 chains of 2,110 flops (run 22); top: all 10 chains, 2 of 3,243 top flops and 8 of 2,110 (run 25 before its ECO) | `make scan-shift` |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 22,491 | run 22 |
| Top cells at synthesis, own logic | 28,000 ceiling | 24,734; the specification's top logic section gives the count by unit | sign-off `size`, run 25 |
| Partition utilization | 58% | 57.8% routed | `make measure-area`, run 22 |
| Partition aspect (height / width) | about 1.5 | 1.47 (64.80 x 95.04 um) | run 22 |
| Outline goals | partition 6,250 um2, top 50,000 um2 | 6,158.6 um2; top 48,800 um2 | sign-off `goals`, run 22; run 25's outline |
| Channel between partitions | at most 10 um | 6.048 um | `make measure-area`, run 25 |
| Setup and hold, both modes, SS and FF, partition | no negative slack | setup 9.2 ps, hold 3.2 ps | sign-off `slack`, run 22 |
| Setup and hold, both modes, SS and FF, top | no negative slack | setup 7.0 ps, hold 6.3 ps | sign-off `slack`, run 25 before its ECO stage |
| Flat setup and hold across the hierarchy | no negative slack | func: setup 8.4 ps (SS), hold 6.6 ps (FF); shift: hold 0.9 ps (FF) | `make measure-timing`, run 25 before its ECO stage (run 20: setup -8.2 ps) |
| core_clk insertion and skew, partition's split | 250 ps, 40 ps | 231.5 ps, 18.9 ps at SS | `make measure-clocks`, run 22 |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 486.1 ps, 75.2 ps at SS; 313.0 ps, 70.3 ps at FF | `make measure-clocks`, run 25 before its ECO stage (run 20: 114.6 ps skew at SS) |
| rx_clk and tx_clk insertion and skew, flat | 350 ps, 80 ps | rx 121.7 ps, 7.0 ps; tx 98.0 ps, 1.7 ps at SS, every lane | `make measure-clocks`, run 25 |
| Receive spread per lane, SS and FF | at most 60 ps | at most 3.1 ps (SS) and 2.2 ps (FF) at the top pins, every lane | `make measure-lanes`, run 25 before its ECO stage |
| Transmit outputs against tx_clk per lane, SS and FF | within 60 ps | 4.5 to 14.2 ps ahead (SS), 5.3 to 11.4 ps (FF) at the top pins | `make measure-lanes`, run 25 before its ECO stage |
| SLVT share of cells | at most 32% | 16.9% partition (run 22), 9.1% top (run 25) | `make measure-area` |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.171% partition (VSS, run 22); top 0.97% VSS, 0.67% VDD (run 25; run 20: 1.672% VSS); sum 1.14% | sign-off `ir`, runs 22, 25 |
| Port buffers | a buffer at each port | both levels: all (the top's lane pins meet a buffer band below the partitions) | sign-off `electrical`, runs 22, 25; `make measure-ports` |
| DRC and LVS | clean | both levels pass (markers only in rules that stock blocks break) | sign-off `drc`, `lvs`, runs 22, 25 |

## What is open

- The top's sign-off: run 25's ECO stage did not converge, so sign-off ran
  on its routed database before the ECO.
  Clock slew fails there at TT on the 10 clock pins of one gated branch in
  `u_rx_lane3`: the tree put all the branch's leaf buffers beside its root,
  north of the SRAMs, about 70 um from the flops in the SRAM channels
  (`signoff/pending`). The tree step now moves such leaf buffers to their
  flops; judged at the tree only (run 26), it takes that branch's worst
  slew from 72.9 to 42.4 ps in the tree's estimate. Run 25 was built
  before that step. One crossing into `scan_out[1]` was unlisted, since
  chain 1 now ends on a ring register after the restitch; with its entry
  added, the crossings check alone passes.
- The ECO stage's incremental routing on the top does not converge: for
  116 hold buffers and 232 rerouted nets its passes left 1,266, 1,019 and
  2,282 violations over two hours, and it was stopped. The top's ECO needs
  its routing confined to the nets it touches; until then `make signoff`
  may not get past that stage at the top when the flow's hold is under
  5 ps.
- The release run: `make signoff` from a clean checkout has not been run
  on this commit, and `make handoff` has run only on runs 19 and 20.
- Three mutants of the top's draw survive (28 of 30 and 19 of 20 caught,
  above the limits): a partition's OOB generator done flag stuck at 1, an
  inverted clock at one receive lane's clock gate, and the saturation flag
  of a partition's error counter stuck at 0. No test for them was written
  in this round.
- Three mutants of the partition survive (29 of 30 and 18 of 20 caught,
  above the limits): a synchronizer's scan bypass, whose effect in shift
  mode the bench does not reach, the transmit staging FIFO's fill count
  bit 4, which no legal input sets (the FIFO holds at most 15 words beside
  its head register), and a reset synchronizer's middle stage stuck at 1,
  which releases a lane reset one `rx_clk` edge early (not proved
  unobservable). The hot-plug timer check of `test=limits` is a lower
  bound: it shows no expiry within 6 us of a 3.5 ms timeout.
- The receive order is stricter than the credit flow needs: flow-control
  primitives pass frame words but never an SOF or EOF (the specification's
  ordering section gives the reason). It costs the receive lanes about
  1,500 cells against a version that lets them pass.
- The partition of run 22 was built with a receive input delay of 551 ps,
  2 ps less strict than the 553 ps of its locked limit that the committed
  constraints and sign-off use; the next build uses 553 ps.
- The primitive encodings other than ALIGN(0) were typed from the SAS
  standard's tables as remembered; the standard is not available here, so
  they are not checked against it. The same holds for the byte order in which
  the CRC and the scrambler meet the characters.
- The bench's peer has no cable delay, so the receive credit rule is covered
  by arithmetic and by the engine model keeping it, not by a long-link run.
- The sequencer's SNW-3 exchange carries one capability bit and the final
  window has no transmitter training, so it does not interoperate with a
  standard SAS-3 phy in those windows.
- The multi-corner flow cannot time the forwarded clocks (their latency
  mixes the corners), so it leaves the lane outputs to sign-off and to the
  lane report, which time one corner at a time.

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
| `make eco LEVEL=...` | the timing ECO stage after the final stage: where a corner's hold slack from the flow's extraction is under 5 ps at the partition or under 0 at the top, or its setup under 0, hold buffers and sizing to a 10 ps margin, incremental routing, and the result in the level's place (`scripts/eco.mk`; `make -f scripts/eco.mk eco ECO_SPEF_DIR=build/signoff/LEVEL/parasitics` runs it alone on sign-off's parasitics into an `eco` variant) |
| `make handoff` | both levels' databases, GDS, LEF, Liberty per corner, netlists, SPEF and stand-alone SDC per mode in `build/handoff`, each read back in a fresh session, with a manifest, the pin map and the lane table |
| `make scan-shift LEVEL=... SCAN_STAGE=final` | the scan shift simulation through every chain |
| `signoff run signoff/physalis_top.toml` | sign-off of a level (`physalis_phy` first) |

Stages rerun only when the content of their inputs changes. Builds go to
`build/`, which is never committed.

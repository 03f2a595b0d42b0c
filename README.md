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

The picture shows the routed top level of run 20: the four partitions along
the south edge, each lane's two SRAMs mirrored around the lane's channel
above it, and the stream logic in the north band.

## Status

The design is **not signed off**. The partition signs off: rebuilt on the
current RTL (run 19), `signoff run signoff/physalis_phy.toml` gives SIGNOFF
PASS in modes `func` and `shift`. Two of the project's own figures miss on
it (utilization and its share of the `core_clk` insertion). The top (run 20)
is routed with no violation and merged with the partitions' layout into one
GDS, and `signoff run signoff/physalis_top.toml` gives SIGNOFF OPEN: 27
checks pass and two stay open. Every miss stands in `signoff/pending` with
its figure: the top's static IR drop on VSS (1.672% against its 1.5%
share), and the top ports that run straight
into partition pins, which sign-off counts as ports without a buffer
because it sees the partition only through its timing view (a tool
limitation, with `make measure-ports` in its place). The project's own flat
timing misses setup by 8.2 ps on 24 paths from `pe_rx_ready`, and the flat
`core_clk` skew is 114.6 ps against 100 ps at SS. Runs are recorded in
`runs/`.

The RTL is frozen at commit `51eedcf`. Two changes followed, both leaving
the logic as it was, each with the report that asked for it (the
specification's RTL freeze section lists them): `f4fcdd3` (a named wire,
for Icarus) and `f5c9c29` (assertions also disabled while the reset port is
low, after the top's gate simulation stopped on them at the first edge).

The table gives the targets against what has been measured, with the run
that measured each figure. Run 19 (the partition) and run 20 (the top) were
built from the RTL, constraints and flow of commit `41f3ba9`, which this
commit keeps. Later commits changed the sign-off configuration (an allowance
for the unread `pe_tx_info`, the ring master's register names in a crossing
entry, and the bump positions of the IR check) and the measurement scripts,
and sign-off and the scripts ran with those.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained payload, lowest lane and direction | at least 900 permille | 964 permille | bench `test=workload`, runs 19, 20 |
| Bench (twelve runs) | all pass | all pass | sign-off `bench`, runs 19, 20 |
| RTL line and branch coverage | 90% each | 96.9% and 96.1% | sign-off `coverage`, run 19 |
| Mutants caught, all modules and control logic | 85% and 70% | partition 93.3% and 75%; top 93.3% and 90% | sign-off `mutants`, runs 19, 20 |
| RTL against the routed netlist | equal | equal, both levels | sign-off `rtl`, runs 19, 20 |
| Gate simulation, synthesized and final netlists | all runs pass | all pass, both levels | sign-off `gatesim`, runs 19, 20 |
| No control output unknown after reset | none | none, both levels | `make reset-sim` |
| Scan shift through every chain | every chain flushes | partition: 2 chains of 2,101 flops; top: all 10 chains (2 of 3,195 top flops, 8 of 2,101 in the partitions) | `make scan-shift SCAN_STAGE=final`, runs 19, 20 |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 22,265 | run 19 |
| Top cells at synthesis, own logic | 28,000 ceiling, 14,000 estimate | 24,270 | run 20 |
| Partition utilization | 58% | 60.3% routed | run 19 |
| Partition aspect (height / width) | about 1.5 | 1.53 (62.21 x 95.04 um) | run 19 |
| Channel between partitions | at most 10 um | 6.048 um | `make measure-area`, run 20 |
| Setup and hold, both modes, SS and FF, partition | no negative slack | setup 9.6 ps, hold 2.6 ps | sign-off `slack`, run 19 |
| Setup and hold, both modes, SS and FF, top | no negative slack | setup 9.5 ps, hold 2.2 ps | sign-off `slack`, run 20 |
| Flat setup and hold across the hierarchy | no negative slack | setup -8.2 ps (func SS, 24 paths from `pe_rx_ready`); hold 0.7 ps | `make measure-timing`, run 20 |
| core_clk insertion and skew, flat | 600 ps, 100 ps | 500.0 ps, 114.6 ps at SS; 297.9 ps, 74.0 ps at FF | `make measure-clocks`, run 20 |
| rx_clk and tx_clk insertion and skew, flat | 350 ps, 80 ps | rx 139.3 ps, 3.9 ps; tx 109.9 ps, 1.7 ps at SS, every lane | `make measure-clocks`, run 20 |
| Receive spread per lane, SS and FF | at most 60 ps | at most 1.7 ps at the top pins | `make measure-lanes`, run 20 |
| Transmit outputs against tx_clk per lane, SS and FF | within 60 ps | 6.8 to 17.0 ps ahead at the top pins | `make measure-lanes`, run 20 |
| SLVT share of cells | at most 32% | 17.9% partition, 7.5% top | `make measure-area`, runs 19, 20 |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.139% partition; top VDD 1.388%, VSS 1.672%; sum 1.811% (`make measure-ir`) | sign-off `ir`, runs 19, 20 |
| Port buffers | a buffer at each port | partition: all; top: 122 ports wired straight to partition pins are counted without (tool limitation), and `make measure-ports` finds their buffers in the partition | sign-off `electrical`, `make measure-ports`, run 20 |
| DRC and LVS | clean | both levels pass (markers only in rules that stock blocks break) | sign-off `drc`, `lvs`, runs 19, 20 |

## What is open

- The top's sign-off counts the 122 top ports that run by a plain wire into
  a partition pin (the lane pins and the partitions' scan pins) as ports
  without a buffer, since it sees the partition only through its timing
  view. The buffer behind each of them stands inside the partition, which
  the partition's own sign-off checks. This stands in `signoff/pending` as
  a tool limitation, and `make measure-ports` stands in for it: it reads
  both final netlists and passes (122 of 122, with the 4 `rx_clk` inputs
  listed as clocks).
- The top's static IR drop on VSS is 1.672% against its 1.5% share (VDD
  1.388%), worst at partition 0's supply pins, which the top's grid joins
  only from the M6 straps above them. A stronger join needs a new top
  floorplan run. Each bump is modelled as a 16 um pad on the M9 strap under
  it; the chip's real bump map is not known here.
- Flat across the hierarchy, `core_clk` skews by 114.6 ps at SS against
  100 ps: the partitions' registers arrive later than most of the top's.
  The project's flat timing therefore misses setup by 8.2 ps on 24 paths
  from `pe_rx_ready` to `u_rx_merge.pe_rx_data`, whose port budget counts
  from the mean arrival over all registers; sign-off, which sees only the
  top's registers, passes them. The top's register tree needs its own
  balancing against the partitions.
- Six mutants of the partition's draw survive (28 of 30 and 15 of 20
  caught, above the limits): two in the receive staging FIFO, which the
  pins could not reach while the top returned credit every cycle (the top
  now withholds credit, not yet measured again), a
  synchronizer's scan bypass, whose effect in shift mode the specification
  leaves undefined, and in the transmit staging FIFO the top bit of its
  fill count and its drop of words while the link is down. The bench has no
  run yet that reaches the last two. The hot-plug timer check of
  `test=limits` is a lower bound: it shows no expiry within 6 us of a 3.5 ms
  timeout.
- The partition core is at 60.3% after the clock tree, hold repair and the
  lane output sizes, against the 58% that sized it, and its `core_clk`
  insertion is 272.2 ps at SS against the 250 ps that the specification's
  split gives it.
- The top's scan chains are stitched in placement order before the tree is
  built, so neighbours in a chain can sit on different clock branches:
  4,304 of the 7,915 hold buffers that run 20 placed at the tree end on
  scan inputs, and the top's detailed routing takes over two hours on 8
  threads. Stitching by clock branch after the tree is not tried.
- The timing ECO (`scripts/eco.mk`) is tested on a copy of the partition
  only, and is not part of `make signoff`.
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
| `make signoff` | both levels from the RTL to GDS, the partition's views, `signoff run` at both levels and the project's own measurements (several hours) |
| `make synth LEVEL=physalis_phy` | synthesis of a level (`physalis_phy` or `physalis_top`) |
| `make place LEVEL=...` | floorplan, power grid, scan swap and stitch, placement |
| `make cts`, `groute`, `route`, `final LEVEL=...` | clock tree with the lane groups and port budgets, global and detailed routing, fill, extraction and GDS |
| `make views LEVEL=physalis_phy` | the routed partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make check LEVEL=...` | the placed design against the floorplan and scan targets |
| `make report LEVEL=...` | placed timing at the slow corner |
| `make image` and `image-routed LEVEL=...` | a picture of the placed or the routed level |
| `make measure` | flat timing, clock trees, lanes, area, IR sum and the port buffers behind the top's lane pins, on sign-off's netlists and extraction (`scripts/measure.mk`) |
| `make -f scripts/eco.mk eco LEVEL=... ECO_SPEF_DIR=build/signoff/LEVEL/parasitics` | hold repair on the routed level with sign-off's parasitics, incremental routing, and a new `eco` variant's GDS |
| `make scan-shift LEVEL=... SCAN_STAGE=final` | the scan shift simulation through every chain |
| `signoff run signoff/physalis_top.toml` | sign-off of a level (`physalis_phy` first) |

Stages rerun only when the content of their inputs changes. Builds go to
`build/`, which is never committed.

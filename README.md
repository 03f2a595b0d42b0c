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

![Placed top level](runs/physalis_top_place.png)

The picture shows the top level after detailed placement (run 11): the four
partitions along the south edge, each lane's two SRAMs mirrored around the
lane's channel above it, and the stream logic in the north band.

## Status

The design is **not signed off**. The RTL is complete at full size and passes
its bench at both levels, both levels are placed on the designed floorplan,
and the flow stops after placement. Clock trees, routing and GDS are the next
work, so most sign-off checks cannot run yet.

The table gives the targets against what has been measured. The placement
figures come from runs 10 and 11, built from commit `e228373`, and the
function figures from the sign-off runs of commit `e228373` or later, which
changed no RTL. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained payload, lowest lane and direction | at least 900 permille | 964 permille | bench `test=workload` |
| Bench at both levels (ten runs, about 34 s) | all pass | all pass | sign-off `bench` |
| RTL line and branch coverage | 90% each | 97.0% and 96.2% | sign-off `coverage` |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| No control output unknown after reset | none | none, both levels | `make reset-sim` |
| Scan shift through every chain | every chain flushes | 2 partition and 10 top chains flush | `make scan-shift` on runs 08 and 09 |
| Partition cells at synthesis | 48,000 ceiling, 24,000 estimate | 22,717 | run 10 |
| Top cells at synthesis, own logic | 28,000 ceiling, 14,000 estimate | 21,575 | run 11 |
| Partition utilization | 58% | 56.6% placed | run 10 |
| Partition aspect (height / width) | about 1.5 | 1.53 (62.21 x 95.04 um) | run 10 |
| Channel between partitions | at most 10 um | 6.05 um | run 11 |
| Placed setup slack at SS, partition | within about 42 ps (5%) | -19.0 ps | run 10 |
| Placed setup slack at SS, top | within about 42 ps (5%) | -30.1 ps | run 11 |
| SLVT share of cells | at most 32% | 4.8% partition, 14.8% top | runs 10, 11 |
| Setup and hold, every mode, SS and FF, routed | no negative slack | not run | |
| Clock skew and insertion, rx spread, tx window | see the specification | not run | |
| Static IR drop | 0.5% partition, 1.5% top | not run | |
| DRC and LVS | clean | not run | |

The placed slack is read on ideal clocks. Every failing endpoint at both
levels is a transmit lane output timed against the forwarded `tx_clk`, whose
source latency is an estimate until the tree is built.

## What is open

- Clock tree synthesis, routing, GDS and the partition's routed views.
- Every sign-off check after placement (timing with parasitics, power, IR,
  DRC, LVS, equivalence, gate simulation), and the project's own scripts that
  need a routed design (flat timing, per-lane receive spread and transmit
  window, skew and insertion, IR sum).
- The primitive encodings other than ALIGN(0) were typed from the SAS
  standard's tables as remembered; the standard is not available here, so
  they are not checked against it. The same holds for the byte order in which
  the CRC and the scrambler meet the characters.
- On receive, a primitive kept in order can be delivered ahead of an earlier
  RRDY or other flow-control primitive that is held while `pe_rx_ready` is
  low, because the receive lane releases held flow-control primitives through
  one shared tag. The transmit side keeps every primitive in the order
  written; the receive side does not yet.
- The bench's peer has no cable delay, so the receive credit rule is covered
  by arithmetic and by the engine model keeping it, not by a long-link run.
- Sign-off's electrical check asks for a buffer at each switching port. The
  top's lane ports are driven straight by the partitions' port buffers, and
  whether the flat check accepts that is first seen at the routed run.
- The sequencer's SNW-3 exchange carries one capability bit and the final
  window has no transmitter training, so it does not interoperate with a
  standard SAS-3 phy in those windows.
- Three mutants survive: a half-cycle inversion of one ACK/NAK FIFO entry's
  clock gate, which zero-delay simulation cannot show, and two in the
  receive staging FIFO (a pointer bit and its drop counter's saturation),
  which the pins cannot reach because the top returns credit every cycle.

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
| `make synth LEVEL=physalis_phy` | synthesis of a level (`physalis_phy` or `physalis_top`) |
| `make place LEVEL=...` | floorplan, power grid, scan swap and stitch, placement |
| `make check LEVEL=...` | the placed design against the floorplan and scan targets |
| `make report LEVEL=...` | placed timing at the slow corner |
| `make image LEVEL=...` | a picture of the placed level |
| `signoff run signoff/physalis_top.toml` | sign-off of a level (`physalis_phy` first) |

Stages rerun only when the content of their inputs changes. Builds go to
`build/`, which is never committed.

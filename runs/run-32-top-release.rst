=====================================================================
Runs 32 to 34: the top's constraint read, cell padding, release 1.2
=====================================================================

1 The flow constraints' read time
=================================

Run 31's ECO stage spent about 25 minutes in reading the top's flow
constraints (``6_final.sdc``), where run 28's whole ECO stage took 302 s.
A session of its own on run 31's routed top read the same constraints
twice, with the one false path that commit ``1bfbc10`` had added (the
scan data path, ``scan_clk`` to the D inputs of the 6,400 scan flops)
first at its place ahead of the scan controls, then moved to the end of
the file:

======================================  ==============================
Order                                   Constraint read
======================================  ==============================
False path ahead of the scan controls   not finished after 9.9 minutes
False path last                         87 s
======================================  ==============================

Each later command that asks for the mean clock arrival of the scan flops
updated timing again over the false path's 6,400 endpoints. Commit
``701a6b6`` reads the false path last. The tree step's time follows:
943 s in trial 32 and 1,082 s in run 33, against 2,067 s in run 30.

2 The scan inputs' hold in the flow
===================================

Run 31's ECO stage read hold at -3.5 ps at SS on ``scan_in[1]`` into the
SI of ``u_rx_lane3.gen_descriptor[2].entry_dword[30]``. Global routing's
estimate had put 29.8 fF and 123 ps of slew on the input's wire, where
the extraction of the routed wire gave 20.6 fF and 88 ps, and the estimate
read that path's hold 22.5 ps better than the extraction did, so hold
repair at global routing had left it alone. Commit ``701a6b6`` sets the
scan inputs' minimum input delay in the flow 25 ps before the mean scan
clock arrival, so that the flow's hold repair keeps that much more on
these paths. Sign-off's port budget for them is unchanged (zero).

3 The SRAMs' setup guard
========================

Run 31's SRAM step kept 60 ps of setup at SS on each SRAM's inputs and
read data. The repair that follows needs far less: the receive SRAMs'
inputs kept 64 to 157 ps after repair, and three receive SRAMs stayed on
their nearest flop's leaf, 70 to 120 ps after their launch flops at FF,
with 476 hold buffers on SRAM pins and leaf nets of 74 and 76 ps slew at
SS. Commit ``06b408c`` lowers the guard to 25 ps.

4 Trial 32: the top of ``3a03d3d`` to global routing
===================================================

Trial 32 built the top of the code of commit ``3a03d3d`` from its tree on
run 30's partition, to global routing (tree 943 s, global routing 580 s on
10 threads). The SRAM step placed the receive SRAMs' clock pins (arrival
at FF against the earliest launch flop's, and the input setup that the
step kept at SS):

==========  ==================  ==================  ==================
SRAM        Clock pin, FF (ps)  Launch flop (ps)    Input setup (ps)
==========  ==================  ==================  ==================
u_rxbuf0    334.4               233.4               63.6
u_rxbuf1    258.4               226.0               42.7
u_rxbuf2    303.4               228.5               74.5
u_rxbuf3    335.9               230.4               31.1
==========  ==================  ==================  ==================

``u_rxbuf1`` moved 32 ps nearer its launch flop; the others stayed about
as late as in run 31, since their nearest nets earlier than the chosen
one would cost the 25 ps. The transmit SRAMs stayed 189 to 224 ps at FF,
ahead of their launch flops at 243 to 247 ps.

At global routing, setup read -42.8 ps before repair and +15.1 ps after
it; hold repair mended 142 endpoints with 154 buffers and ended at
+10.05 ps against its 10 ps margin. Routing used 11.81% of the resources
without overflow. Hold buffers by class (``hold_buffers.tcl``) at global
routing: scan input 486, data input 974, SRAM pin 421, other 476, total
2,357, against run 31's 2,370 (485, 997, 476, 412).

5 Cell padding (trials 32p and 34p)
===================================

A third attempt at the detailed routing time spreads the top's cells at
placement. With one site of padding at both global and detail placement,
detail placement stopped with DPL-0033: the padding check fails on twelve
of the fixed lane port buffers (``port_buffer_rx_data*_7``,
``rx_valid*``, ``tx_data*_7``), which stand side by side in their
band. With one site at global placement only (trial 32p, on commit
``1bfbc10`` with the constraint order of ``701a6b6``, from run 31's
placement), global placement took 5:50, the tree 13:34 and global routing
9:34; setup read +15.2 ps and hold +10.08 ps after repair, routing used
11.98% (M2 25.49%, M3 27.01%) without overflow, and the hold buffers
numbered 2,129 (scan 464, data 867, SRAM 693, other 105). Trial 32p was
stopped before its detailed routing pass, to keep the cores for run 33.

6 Run 33: make signoff of ``3a03d3d``, stopped
=============================================

Run 33 was ``make signoff`` of commit ``3a03d3d`` from a fresh clone with
an empty build folder, started at 07:55 on 15 cores. The partition's stages
took synth 69 s, floorplan 123, gplace 198, place 93, cts 168, groute 199,
route 1,577, final 144, eco 50 and views 81 on 8 threads; the top's synth
71 s, floorplan 144, gplace 349, place 77, cts 1,082 and groute 526 on 10
threads, with 2,203 hold buffers at the tree (scan 460, data 896, SRAM
413, other 434). Its detailed routing had reached 70% of its first pass
with 2,978 violations after 15:20 when the session ended and stopped it.
No figure of run 33 after that exists.


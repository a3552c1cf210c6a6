.. ---------------------------------------------------------------------------
.. r06_repeat.rst  Repeatable builds and scan chains by clock branch
.. ---------------------------------------------------------------------------

==================================================
r06  Repeatable builds and chains by clock branch
==================================================

Two placements of one netlist and floorplan at 8 threads had been reported to give different scan chain
orders. The flow was built from synthesis in empty build folders, one build at a time with the pinned 8
threads, and each stage's database was compared with the other build's. The scan stage was then changed
to order the chains by clock branch, and builds C and D of that change were compared through global
route. Build D is commit 2c87979. Build C ran the same scan stage less a guard for a missing synchronizer
group, a branch this design never takes, and its databases are identical to D's.

1. Repeatability
================

Builds A and B ran ``make synth floorplan place scan cts`` at commit 19c9fa7, the second after the first
build folder was moved aside. Every file was compared byte for byte, and build A's floorplan, global,
placed and tree databases were also dumped (each instance with its master, location, orientation and
status, and each net with its sorted connections) in database order. The table below lists what was
compared.

=====================  ====================  ====================  ==================================
File                   A against B           C against D           Note
=====================  ====================  ====================  ==================================
synth.v                identical             identical
floorplan.odb          identical             identical
global.odb             identical             identical             also equal to build A's in C and D
placed.odb, .def       identical             identical
scan_chains.txt        identical             identical             the chain order
cts.odb                identical             identical
port_hold.odb          not built             identical
grt.odb                not built             identical
=====================  ====================  ====================  ==================================

No stage differed, so there is no first difference to report. The place stage was run four more times
on build B's floorplan, each in a folder of its own: confined to two cores, confined to one core (both
with 8 threads), with address-space randomization off (``setarch -R``) and plainly, while the machine
carried a load of about 12 from other work. All four global databases were identical to build A's. A
build kept on the machine whose global route figures are r05's (setup -0.619 to +0.101 ns, 4,336 hold
cells) had databases identical to build A's through the tree database. Two older builds kept there,
whose placed databases differ through an older scan stage, had the same global database and the same
chain order.

The report was therefore not reproduced, and its cause was not found. The global placer at 8 threads,
its timing-driven repair rounds, the scan stage, the repair and legalization after it, the tree, the
input-port hold and the global route stages all repeated here. A place stage run at 4 threads also
gave build A's global database byte for byte. No stage was pinned to another thread count. The new
scan order is computed from the database's instance order and ordered Tcl dictionaries only, and a tie
goes to the first candidate in that order, so it depends on nothing but the placed database.

2. Chain order by clock branch
==============================

flow/scan.tcl used to sort each clock net's flops along a Hilbert curve, split a net wherever two of
its flops lay more than 300 um apart, and then sort the pieces by curve position. Pieces of different
nets interleaved along the curve, and the chains were cut at exact eighths of the sequence, so most
chain boundaries fell inside a net. The rule for lockup latches is unchanged: a latch sits wherever the
clock net of consecutive flops changes, on the launching flop's clock. Before the tree is built, a
flop's clock net is the output of the clock gate that drives it, or clk for an ungated flop.

The scan stage now groups the flops by coarse branch, the output of the topmost clock gate above a
flop, with the ungated flops as a group of their own. The 6,926 flops lie on 243 clock nets under 136
such groups: the coarse gates u_gate_a, u_gate_b and u_gate_upd (1,118, 1,549 and 1,408 flops), 132
finer gates of 8 to 86 flops that hang on clk directly, and 83 ungated flops. The synchronizer heads
chain 0 and its group (the ungated flops) follows. The other groups are then taken nearest first from
the last flop, and within a group its clock nets nearest first. Each net is kept whole, in curve
order, and entered from its end nearer the previous flop. A chain ends where the clock net changes,
where the coarse branch changes if it can, and as near an even split as the band allows, since a cut
there saves a latch. Chain lengths are held within a band of 10% of its lower end (821 to 903 flops
here), and the stage stops if the chains differ by more than scan_balance.

With every net whole, a chain changes clock only between nets, so the count can fall no lower than 242
changes less the seven cuts. Four cuts fell on a change, and three fell inside the three largest nets
(467, 643 and 275 flops on the coarse gates' own outputs), where no change lies within the band.

The figures below are from the same global placement (build A's global database, which builds C and D
reproduced). Wire is the Manhattan distance from scan_in through the input buffer, every flop and
latch, the AND and the output buffer to scan_out, between cell centres after legalization, summed
over the eight chains. Builds A and C were measured with one script, and scan.tcl now prints the same
figure.

=================================  ==========================  ==========================
Figure                             Before (build A)            After (builds C, D)
=================================  ==========================  ==========================
Lockup latches                     304                         237
Of them between coarse branches    187                         133
Chain lengths                      865 and 866                 847 to 884 (spread 4.2%)
Chain wire                         326,300 um                  312,919 um (-4.1%)
Tree stage hold cells              557                         564
Tree stage setup, hold             +0.027 ns, -0.003 ns        +0.049 ns, +0.050 ns
=================================  ==========================  ==========================

The per-chain lockup counts went from 38, 19, 27, 24, 50, 52, 48, 46 to 11, 19, 18, 50, 47, 32, 35, 25.
Chains 3 to 5 hold the egress FIFO's 1,782 flops, whose entries have a gate each.

3. Checks
=========

The checks below ran on build D.

- ``make ci-place`` exited 0. Both mode SDCs apply cleanly and constrain every endpoint, the floorplan
  check passed all 29 verdicts (chains of 847 to 884 flops, 0 clock changes without a lockup latch), the
  placed report gave a worst slack of +0.193 ns and a TNS of 0, and ``signoff run --early`` passed lock,
  constrained, exceptions and sdc (SIGNOFF PARTIAL, as an early run is).
- ``make check-scan CHECK_DB=build/sarmiento_dpc/cts.odb`` wrote the tree database's netlist with
  write_verilog and flushed all eight chains (``CHECK scan_shift PASS lengths 847 884 872 863 864 856
  874 866, spread 4.2% (at most 10%), 6926 of 6926 flip-flops``, 0 mismatches in 1,776 compared bits
  on each chain). The global route database's netlist passed too, and the floorplan check on that
  database traced all chains through its hold cells.
- With scan_balance set to 0.001 in a copy of the block settings, the scan stage stopped with
  ``scan: chains differ by more than 0.1%``.

4. Open points
==============

Global route ended with a setup slack of -0.092 ns on its own estimate, where the r05 build had
+0.101 ns. Before repair the two were close in setup (-0.626 against -0.619 ns) but not in hold
(-0.408 against -0.208 ns), and the hold repair added 2,863 cells against 4,336. The failing endpoints
are the ingress input registers (in_valid, u_ingress.spacing_done, in_last, event_framing). On
placement parasitics, s_axis_tuser[2] to in_valid has -0.305 ns through two delay cells that the hold
repair put behind the port hold cell and two more inside the ingress logic. In the r05 build the
worst path to in_valid had +1.625 ns and no hold cell. The tree is rebuilt on a different set of clock
loads, since every lockup latch's GATE_N pin is a sink, and in_valid's clock now arrives 0.16 ns after
the input reference (2.490 against 2.328 ns) where it arrived 0.27 ns before it in r05 (2.366 against
2.638 ns). The skew among the port registers belongs to the tree and port hold stages, which were not
changed here.

The same shift shows in the tree stage's clock report at slow on placement parasitics
(flow/clock_report.tcl). The port registers lay -0.233 to +0.166 ns from the mean insertion delay in
build A and lie -0.215 to +0.363 ns from it in build C. That spread of 0.578 ns is not the sign-off
measure, but sign-off's port skew limit is 0.5 ns and r05 met it with 0.473 ns. The latest are the
two synchronizer stages (2.855 ns) and event_dropped (2.821 ns), each behind a far-load buffer of the
free branch. Only 1 lockup latch hangs on clk now against 5 before, so the free branch kept nearly the
same sinks, and its tree moved with the legalized positions of the cells around the new latches.
Any change upstream of the tree can therefore move the port skew by a few tenths of a nanosecond.

Detailed route, ECO, final, GDS and the sign-off command were not run on the new chain order, and the
chain wire was judged by cell-centre distance, not by routed length. The 300 um split setting
(scan_split_um) is gone, because a branch is never split now.

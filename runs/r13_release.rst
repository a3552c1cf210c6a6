.. ---------------------------------------------------------------------------
.. r13_release.rst  Release 1.2 from a clean checkout: SIGNOFF PASS
.. ---------------------------------------------------------------------------

=================================================
r13  Release 1.2 from a clean checkout
=================================================

r13 is the clean build of commit 2b2a10c: Release 1.1's RTL (commit 17a3996) with the flow of r12
(grouped clock trunks, removal of loadless clock buffers, branch corrections measured on r11b, the ECO
stage's copy dated now) and the denser metal fill, and runs/signoff.csv written from r12. It ran in a
fresh clone with an empty build folder at the pinned 8 threads: ``make signoff`` (57.6 minutes), then
``make views`` and ``make views-trial``, beside them ``signoff run signoff/sarmiento_dpc.toml --release
--out build/release``, and beside ``make signoff``'s last half a density probe of its GDS.

Repeatability
=============

Every database of r13 up to eco.odb is byte for byte r12's (synth.v, placed.odb, cts.odb,
port_hold.odb, grt.odb, routed.odb and eco.odb compared with cmp), and up to the placed database also
r10's. Only the final stage differs, by the fill. Of the sign-off command's 98 figures, all but the
RTL simulation's run time equal r12's: the sign-off extraction leaves the floating fill out. The ECO
stage found nothing to repair and passed routed.odb on; ``make views`` did not run it again.

Sign-off
========

The sign-off command in ``make signoff`` ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels

with signoff/pending empty. DRC took 1,478 s (0 markers, with the fill; the command notes that density
was not checked), LVS 10 of 10 items; the record check found all 22 figures within 2% of
runs/signoff.csv (r12's). The figures are r12's (runs/r12_grouped_trunks.rst):

====================================================  ====================  ====================
Sign-off figure                                       r10 (Release 1.1)     r13 (Release 1.2)
====================================================  ====================  ====================
Setup slack, slow, typical, fast                      +0.077, +1.550,       +0.114, +1.578,
                                                      +2.390 ns             +2.414 ns
Hold, slow, typical, fast                             +0.229, +0.115,       +0.224, +0.136,
                                                      +0.016 ns             +0.076 ns
Port skew, clock-pin slew at typical                  0.392 ns, 112 ps      0.250 ns, 72 ps
Clock latency, slow, typical, fast                    2.536, 1.596,         2.608, 1.641,
                                                      1.076 ns              1.107 ns
Power, clock power                                    49.80, 14.97 mW       51.04, 16.11 mW
IR drop                                               1.67% (20.0 mV)       1.65% (19.8 mV)
Placed cells, cell area, utilization                  33,224, 0.781 mm2,    33,502, 0.785 mm2,
                                                      57.1%                 57.2%
Wire length, vias                                     2.455 m, 267,251      2.468 m, 268,398
Branch means apart, slow (clock report)               0.228 ns              0.047 ns
Hold delay cells (tree stage, global route) 642, 450              674, 184
Mutants, control mutants                              27 of 30, 17 of 20    27 of 30, 17 of 20
====================================================  ====================  ====================

The worst setup path at slow is m_axis_tready to the FIFO entry u_egress.entries[905] (+0.114 ns); the
worst hold at fast is timeout[11] to u_repair.release_count[11] (+0.076 ns). runs/excerpts/
r13_worst_paths.txt has five paths of each check, mode and corner. The layout pictures of r13 were
later replaced by those of r22.

Own checks
==========

==============  ===========================================================================
Check           Result
==============  ===========================================================================
reset_xcheck    0 unknown control outputs in the RTL and netlist runs (29,760 cycles each)
power_phases    full load 41.54 mW of standard-cell power, partial load 61.7% (limit 65%),
                idle 9.6% (limit 15%); with the SRAMs partial 56.4% of 50.90 mW (estimate);
                SRAM power in the initialization sweep 2.48 mW against 9.36 mW at full load
                (estimate)
gating_share    98.7% of 6,959 flops behind 250 clock gates
clock_offset    SRAM clocks 0.689 to 0.733 ns early at slow, 0.293 to 0.316 ns at fast
no_topmetal2    0 shapes on TopMetal2 or TopVia2
scan_shift      8 chains of 851 to 893 flops (spread 4.7%), 6,959 flops flushed
final_layout    29 of 29 floorplan verdicts
==============  ===========================================================================

Views and release
=================

``make views`` (4.6 minutes) wrote the twelve views, and the hand-off check passed 7 of 7 items
(files, pins, outline, topmetal2, edges, corners, sdc). The SDC views read cleanly in a session with
only the views and gave func setup +0.1161 ns at slow against sign-off's +0.1141 ns, and every other
worst slack equal to sign-off's. ``make views-trial`` (1.5 minutes) passed, with func setup +0.110 ns
at slow through the model against +0.114 ns in the block. The integration notes give the models' arcs
and errors (section 8) and the drop, clock and constraint figures of this run.

The release run (9.3 minutes) ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC left out the kit's extra rules, as a release of over 10,000 cells does, and noted that density
was not checked.

Density probe
=============

A configuration outside the repository that includes the project's and adds ``[decks] density =
true`` ran ``--only drc`` on r13's GDS (1,321 s). The main and extra rules passed with the fill, and the
density rules failed on two global items only:

==========  ========  ===============  ========
Layer       r13       Kit's bounds     r10
==========  ========  ===============  ========
Activ       32.88%    35 to 55%        32.86%
GatPoly     24.45%    at least 15%     24.47%
Metal1      44.98%    35 to 60%        27.54%
Metal2      37.51%    35 to 60%        26.95%
Metal3      39.02%    35 to 60%        30.36%
Metal4      47.25%    35 to 60%        34.35%
Metal5      51.92%    35 to 60%        33.99%
TopMetal1   41.68%    25 to 70%        41.68%
TopMetal2   0%        25 to 70%        0%
==========  ========  ===============  ========

Every 800 um window rule passed. AFil.g (Activ) and TM2.c (TopMetal2) are global rules over the die,
which the chip judges; TopMetal2 belongs to the chip, and no active fill is drawn in the block. The
same fill on r10's database (a scratch build of its final stage) gave the same verdict, left every
sign-off slack unchanged, and passed DRC and LVS.

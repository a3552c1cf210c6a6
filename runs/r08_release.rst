.. ---------------------------------------------------------------------------
.. r08_release.rst  Release 1.0 from a clean checkout
.. ---------------------------------------------------------------------------

=========================================
r08  Release 1.0 from a clean checkout
=========================================

r08 is the release run of commit 109c60d (RTL of commit 17a3996, flow of commit 109c60d). It ran in a
fresh clone with an empty build folder at 8 threads, beside nothing but the last minutes of other
work in separate folders: ``make signoff`` (58.4 minutes), then ``make
views`` and ``make views-trial``, and beside them ``signoff run signoff/sarmiento_dpc.toml --release
--out build/release``.

Repeatability
=============

Every database of r08 up to the routed one is byte for byte that of the integration build r07
(synth.v, floorplan.odb, global.odb, placed.odb, scan_chains.txt, cts.odb, port_hold.odb, grt.odb and
routed.odb compared with cmp), and the sign-off command's record check found all 22 of its figures
within 2% of runs/signoff.csv, which r07 wrote. Two builds of one flow at the pinned 8 threads thus gave
the same layout and figures.

Sign-off
========

The sign-off command in ``make signoff`` ended::

    SIGNOFF OPEN sarmiento_dpc (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels

The one open item is the pending slew row::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line_store.u_line_buf1.u_macro/A_DIN[52] 0.6257 ns (at most 0.5952)

DRC (0 markers, 1,454 s; the command notes that density was not checked), LVS (10 of 10 items), antenna, routing, slack, clocks, power, IR, equivalence,
gate-level simulation, mutants, coverage, goals and record passed. The main figures are given in the
next table.

==========================================  ====================  ====================
Sign-off figure                             r05                   r08
==========================================  ====================  ====================
Setup slack, slow, typical, fast            +0.132, +2.070,       +0.078, +1.550,
                                            +2.733 ns             +2.390 ns
Hold, slow, typical, fast (both modes)      +0.074, +0.092,       +0.229, +0.114,
                                            +0.064 ns             +0.015 ns
Port skew, clock-pin slew                   0.473 ns, 104 ps      0.391 ns, 112 ps
Clock latency, slow, typical, fast          2.564, 1.582,         2.534, 1.594,
                                            1.037 ns              1.075 ns
Power, clock power                          57.71, 14.55 mW       49.80, 14.97 mW
IR drop                                     0.87% (10.5 mV)       1.67% (20.0 mV)
Placed cells, cell area, utilization        36,486, 0.834 mm2,    33,224, 0.781 mm2,
                                            58.7%                 57.1%
Wire length, vias                           2.469 m, 282,456      2.454 m, 266,860
Mutants, control mutants                    27 of 30, 17 of 20    27 of 30, 17 of 20
==========================================  ====================  ====================

The worst setup path at slow is m_axis_tready to the FIFO entry u_egress.entries[942] (+0.078 ns): since
the FIFO change the ready reaches the entries' data inputs through the tail register's select. The
worst hold at fast is coef_word[30] to u_update.offset_early[14] (+0.015 ns). runs/excerpts/
r08_worst_paths.txt has five paths of each check, mode and corner.

Own checks
==========

Every own check passed, as the next table shows.

==============  ===========================================================================
Check           Result
==============  ===========================================================================
reset_xcheck    0 unknown control outputs in the RTL and netlist runs (29,760 cycles each)
power_phases    full load 40.30 mW of standard-cell power, partial load 60.9% (limit 65%),
                idle 8.8% (limit 15%); with the SRAMs partial 55.7% of 49.66 mW (estimate);
                SRAM power in the initialization sweep 2.48 mW against 9.36 mW at full load
                (estimate)
gating_share    98.7% of 6,959 flops behind 250 clock gates
clock_offset    SRAM clocks 0.644 to 0.733 ns early at slow, 0.290 to 0.314 ns at fast
no_topmetal2    0 shapes on TopMetal2 or TopVia2
scan_shift      8 chains of 851 to 893 flops (spread 4.7%), 6,959 flops flushed
final_layout    29 of 29 floorplan verdicts
==============  ===========================================================================

Views and release
=================

``make views`` (4.6 minutes) wrote the twelve views: LEF, GDS, netlist, Liberty of modes func and shift
at slow and fast, SPEF at slow and fast, self-contained SDC of both modes and the SRAM currents (7.812 mA
for the seven macros at full load, 2.068 mA in the initialization sweep, estimates). The SDC views read
cleanly in a session with only the views and gave sign-off's worst slacks within 1 ps. The hand-off
check passed 7 of 7 items (files, pins, outline, topmetal2, edges, corners, sdc). ``make views-trial``
(1.9 minutes) linked the views under a small top netlist and timed every port at slow and fast in both
modes; it passed, with func setup +0.071 ns at slow through the model against +0.078 ns in the block.

The release run (``signoff run signoff/sarmiento_dpc.toml --release --out build/release``, 7.6 minutes)
ended::

    SIGNOFF FAIL sarmiento_dpc (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels

A release allows nothing open, so the pending slew row fails it; every other check passed. The release
goes on with that miss listed in signoff/pending and in the README of that commit (now the release
notes, section 3). It had one attempt, the ECO's
repair round of r07, not three.

CI (``.ci/run`` with an empty HOME) passed on commit 1901361 in 438 s; the release commit changes the
ECO setting, the pending list and the record of figures from it.

Noticed
=======

The ECO stage passes an unrepaired database on with Tcl's file copy, which keeps routed.odb's date, so
eco.odb is older than its hash file and make runs the stage again at every later target (35 s, and
the copy is the same). ``make views`` did so here; final.odb was not rewritten, since its hash, taken
from the content, was unchanged.

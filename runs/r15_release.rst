.. ---------------------------------------------------------------------------
.. r15_release.rst  Release 1.3 from a clean checkout: both configurations pass
.. ---------------------------------------------------------------------------

=================================================
r15  Release 1.3 from a clean checkout
=================================================

r15 is the clean build of commit 5a3423c: Release 1.2's RTL and flow with ECO 1 (runs/r14_eco1.rst),
and runs/signoff.csv holding r12's figures for Release 1.2 and r14's for the ECO. It ran in a fresh
clone with an empty build folder at the pinned 8 threads: ``make signoff``, then ``make views``, ``make
views-trial`` and ``signoff run signoff/sarmiento_dpc_eco1.toml --release --out build/release_eco1``.

Build
=====

``make signoff`` rebuilt Release 1.2's database, whose stages took the times of r13 (route 847 s), and
then the ECO: the patched copy, its resynthesis, the register comparison and the ECO stage (258 s).
Every database equals its counterpart of r13 and r14 byte for byte (synth.v, routed.odb and final.odb
of the block; synth.v, changes.txt, final.odb and final.def of the ECO, compared with cmp); the GDS
files differ only in the time stamps that the writer puts in them. The ECO stage reported::

    eco1: 10 cells added, 33499 released cells locked
    eco1: 20 nets to route: _00396_ ... _00403_ _10309_ eco1_full_with_statistics eco1_next_count_0 ...
    eco1: wires of 590 clock nets kept aside
    eco1: detailed route left 0 markers
    eco1: 590 clock nets have their released wires back

Sign-off
========

The two sign-off runs ran side by side and ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_eco1: 32 passed; not applicable: rebuilt, levels

with signoff/pending empty. DRC took 1,634 and 1,621 s (0 markers each), LVS passed 10 of 10 items on
each, and the record check found all 22 figures of each configuration within 2% of runs/signoff.csv.
The ECO's goals held: 10 cells added, none removed, resized or moved, 25 nets rerouted. The figures
are given in the next table.

==========================================  =====================  ====================
Sign-off figure                             Release 1.2            Release 1.3 (ECO 1)
==========================================  =====================  ====================
Cells added, removed, resized, moved        not applicable         10, 0, 0, 0
Nets rerouted                               not applicable         25
Setup slack, slow, typical, fast            +0.114145, +1.577674,  +0.114118, +1.577676,
                                            +2.413985 ns           +2.413959 ns
Hold, slow, typical, fast (func)            +0.223944, +0.135740,  +0.223944, +0.135740,
                                            +0.075869 ns           +0.075878 ns
Port skew, clock-pin slew at typical        0.24966 ns, 72.3 ps    0.24963 ns, 72.3 ps
Power, clock power                          51.0404, 16.1115 mW    51.0406, 16.1116 mW
IR drop                                     1.651% (19.8 mV)       1.651% (19.8 mV)
DRC markers, LVS                            0, pass                0, pass
Synthesised cells, placed cells             21,138, 33,502         21,371, 33,512
Cell area, utilization                      784,652 um2, 57.18%    784,743 um2, 57.19%
Wire length, vias                           2.4677 m, 268,398      2.4680 m, 268,443
Mutants, control mutants                    27 of 30, 17 of 20     27 of 30, 17 of 20
Coverage, lines and branches                100%, 99.82%           100%, 99.82%
==========================================  =====================  ====================

The Release 1.2 column equals r13's (runs/r13_release.rst). The worst setup path at slow stays
m_axis_tready to the FIFO entry u_egress.entries[905], and the worst hold at fast
timeout[11] to u_repair.release_count[11] (runs/excerpts/r13_worst_paths.txt).

Own checks
==========

``make signoff`` ran the own checks on both databases after the sign-off runs, and all passed on
each, with the same figures on both to the digit shown. The reset simulation ran Release 1.2's RTL
beside its netlist, and the patched RTL beside the ECO's.

==============  ===========================================================================
Check           Result on both databases
==============  ===========================================================================
reset_xcheck    0 unknown control outputs in the RTL and netlist runs (29,760 cycles each)
power_phases    full load 41.54 mW of standard-cell power, partial load 61.7% (limit 65%),
                idle 9.6% (limit 15%); with the SRAMs partial 56.4% of 50.90 mW (estimate)
gating_share    98.7% of 6,959 flops behind 250 clock gates
clock_offset    SRAM clocks 0.689 to 0.733 ns early at slow, 0.293 to 0.316 ns at fast
no_topmetal2    0 shapes on TopMetal2 or TopVia2
scan_shift      8 chains of 851 to 893 flops (spread 4.7%), 6,959 flops flushed
final_layout    29 of 29 floorplan verdicts
==============  ===========================================================================

``make signoff`` took 72.1 minutes from the empty build folder, against 57.6 for Release 1.2 alone in
r13: the ECO adds about 6 minutes before the sign-off runs and one set of own checks after them, and
its sign-off run runs beside Release 1.2's.

Views and release
=================

``make views`` (8.4 minutes) wrote the twelve views of each database, and the hand-off check passed 7
of 7 items on each. Between the two sets, the LEF is equal byte for byte, the SDC and SRAM current views
differ in their title line only, and the Liberty views differ by at most 0.06 ps (integration notes,
section 11). ``make views-trial`` (3.1 minutes) passed on both, with equal worst slacks through the
models: func setup +0.110 ns at slow and +2.410 ns at fast, func hold +0.560 and +0.192 ns, shift
setup +20.747 and +22.602 ns, shift hold +0.378 and +0.094 ns.

runs/eco1_region.png is the ECO's region from this build, written by ``make eco-picture``: Release
1.2's layout on the left, where the new cells' sites hold fill cells, and the ECO's on the right, with
the ten new cells outlined.

The release run of the ECO's configuration (9.9 minutes) ended::

    SIGNOFF PASS sarmiento_dpc_eco1: 32 passed; not applicable: rebuilt, levels

Its DRC left out the kit's extra rules, as a release of over 10,000 cells does, and noted that density
was not checked (the density rules stay out of the configuration, as for Release 1.2).

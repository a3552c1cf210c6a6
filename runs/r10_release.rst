.. ---------------------------------------------------------------------------
.. r10_release.rst  Release 1.1 from a clean checkout: SIGNOFF PASS
.. ---------------------------------------------------------------------------

=================================================
r10  Release 1.1 from a clean checkout
=================================================

r10 is the clean build of commit 119e7b5 (RTL of commit 17a3996, flow of commit 4bbc82c, later commits
documents and records only). It ran in a fresh clone with an empty build folder at the pinned 8 threads,
beside a 4-thread flow trial in another folder (r11): ``make signoff`` (63.5 minutes), then ``make
views`` and ``make views-trial``, and beside them ``signoff run signoff/sarmiento_dpc.toml --release
--out build/release``.

Repeatability
=============

Every database of r10 up to the routed one is byte for byte that of the release run r08 (synth.v,
floorplan.odb, global.odb, placed.odb, scan_chains.txt, cts.odb, port_hold.odb, grt.odb and routed.odb
compared with cmp), and eco.odb, final.odb, final.v and final.def are byte for byte those that r09's ECO
wrote on a copy of r08's routed database. The flow thus repeats exactly at 8 threads through the ECO.

The ECO stage found the one slew miss of r08 and sized its driver up, as in r09::

    eco: routed setup 0.079 ns (0 endpoints under 0), hold 0.015 ns (0 under 0), 1 slew or capacitance misses, 0 antenna nets, 0 clock nets over the fanout limit
    eco: place12052 sg13g2_buf_1 to sg13g2_buf_2 for u_line_store.u_line_buf1.u_macro/A_DIN[52]
    eco: detailed route left 0 markers
    eco: after repair, flow extraction: setup 0.074 ns (0 endpoints under 0), hold 0.016 ns (0 under 0), 0 slew or capacitance misses, 0 antenna nets, 0 clock nets over the fanout limit

Sign-off
========

The sign-off command in ``make signoff`` ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels

with signoff/pending empty. DRC took 1,453 s (0 markers; the command notes that density was not
checked), LVS 10 of 10 items. The record check found all 22 figures within 2% of runs/signoff.csv.
That file had been renewed from r09 except timed_endpoints, which a renewal with ``--only`` leaves to
the checks that write it and which still held an earlier build's 43,797; after this run it was renewed
from r10's own database (``--only bench,size,placement,routing,power,slack,exceptions --record`` and
``--only constrained,corners,sdc --record``, 19 and 1 figures), which changed only that row, to
43,852. Every row of the file is now r10's.

==========================================  ====================  ====================
Sign-off figure                             r08                   r10
==========================================  ====================  ====================
Setup slack, slow, typical, fast            +0.078, +1.550,       +0.077, +1.550,
                                            +2.390 ns             +2.390 ns
Hold, slow, typical, fast (both modes)      +0.229, +0.114,       +0.229, +0.115,
                                            +0.015 ns             +0.016 ns
Slew and capacitance misses                 1 pin (0.626 against  none
                                            0.595 ns)
Port skew, clock-pin slew                   0.391 ns, 112 ps      0.392 ns, 112 ps
Clock latency, slow, typical, fast          2.534, 1.594,         2.536, 1.596,
                                            1.075 ns              1.076 ns
Power, clock power                          49.80, 14.97 mW       49.80, 14.97 mW
IR drop                                     1.67% (20.0 mV)       1.67% (20.0 mV)
Placed cells, cell area, utilization        33,224, 0.781 mm2,    33,224, 0.781 mm2,
                                            57.1%                 57.1%
Wire length, vias                           2.454 m, 266,860      2.455 m, 267,251
Mutants, control mutants                    27 of 30, 17 of 20    27 of 30, 17 of 20
==========================================  ====================  ====================

The worst setup path at slow is m_axis_tready to the FIFO entry u_egress.entries[942] (+0.077 ns); the
worst hold at fast is coef_word[30] to u_update.offset_early[14] (+0.016 ns). runs/excerpts/
r10_worst_paths.txt has five paths of each check, mode and corner. The layout pictures of r10 were
later replaced by those of r13 and then of r22.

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
clock_offset    SRAM clocks 0.646 to 0.734 ns early at slow, 0.291 to 0.314 ns at fast
no_topmetal2    0 shapes on TopMetal2 or TopVia2
scan_shift      8 chains of 851 to 893 flops (spread 4.7%), 6,959 flops flushed
final_layout    29 of 29 floorplan verdicts
==============  ===========================================================================

Views and release
=================

``make views`` (4.5 minutes) wrote the twelve views. The SDC views read cleanly in a session with only the views and gave
sign-off's worst slacks; the slow and fast SPEF equal sign-off's but for the date line, and the SRAM
current file is r08's byte for byte. The hand-off check passed 7 of 7 items (files, pins, outline,
topmetal2, edges, corners, sdc). ``make views-trial`` (1.5 minutes) passed, with func setup +0.070 ns at
slow through the model against +0.077 ns in the block. The port arcs of the models and the model errors
of the trial are tabulated in the integration notes, section 8 (scripts/port_arcs.py).

The release run (``signoff run signoff/sarmiento_dpc.toml --release --out build/release``, 8.8 minutes)
ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC left out the kit's extra rules, as a release of over 10,000 cells does, and noted that density
was not checked.

Noticed
=======

- Here the ECO stage repaired and wrote eco.odb itself, so make views did not run it again (in r08,
  which passed routed.odb on by a file copy that keeps its date, it did).

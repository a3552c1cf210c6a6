.. ---------------------------------------------------------------------------
.. r26_release.rst  Release 1.7 from one clean checkout
.. ---------------------------------------------------------------------------

=================================================
r26  Release 1.7 from one clean checkout
=================================================

r26 is the clean build of Release 1.7, commit a83dd6e. It ran in a fresh clone of that commit with an
empty build folder: ``make signoff``, ``make fill-probe``, ``signoff run signoff/sarmiento_dpc.toml
--release --out build/release_120``, ``signoff run signoff/sarmiento_dpc_144.toml --release --out
build/release_144``, ``make views`` and ``make views-trial``. Every step passed. The clone stayed at
a83dd6e throughout.

Build
=====

``make signoff`` (scripts/signoff_all.sh) built the 120 MHz grade at 8 threads beside the grade at 7.
It exited 0 after 7,787 s (about 130 minutes, 23:26 to 01:36 by the clock of the machine). For part of
it the machine also ran r25's work in the working build (the own checks, the views and their trial,
and the worked fill cases), a CI trial of a83dd6e at low priority, and from 01:21 the 120 MHz grade's
release run beside the grade's sign-off run.

Every database equals the working build's, byte for byte (sha256 of synth.v, eco.odb and final.odb):

- the 120 MHz grade's equal r25's (synth.v and eco.odb are also r22's), so Release 1.7's 120 MHz grade
  is r25's layout; its final stage removed the same 28,218 fill shapes along 261 nets;
- the 144 MHz grade's equal r23's second build, so the grade is Release 1.6's layout.

Sign-off
========

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

Both record checks passed 22 of 22 items against the committed rows: the 120 MHz grade's, which r25's
run wrote again unchanged, and the grade's of r23. The figures equal those runs': setup +0.0110 and
+0.0454 ns at slow, hold +0.0015 and +0.0477 ns at fast, 50.92 and 61.86 mW. The script's time and
memory figures for each run are given in the next table.

===================  ==========  =================================  ==========================
Configuration        Time        Process group peak (5 s samples)   Largest single process
===================  ==========  =================================  ==========================
sarmiento_dpc        2,016 s     6.98 GB                            7.50 GB
sarmiento_dpc_144    2,506 s     8.36 GB                            8.88 GB
===================  ==========  =================================  ==========================

Every own check passed on both databases, 7 of 7 each, with the lines of r25 and r23, for example::

    CHECK clock_offset PASS SRAM clock early by 0.680 to 0.742 ns at slow, 0.289 to 0.319 ns at fast
    CHECK scan_shift PASS lengths 904 852 860 871 905 876 886 872, spread 5.9% (at most 10%)
    CHECK scan_shift PASS lengths 887 870 862 928 899 889 886 897, spread 7.1% (at most 10%)

Fill probe
==========

``make fill-probe`` ran on the clone's 120 MHz database after its sign-off run and passed with r25's
figures to the last digit: setup at slow +0.010997 ns bare and +0.047746 ns with the fill grounded,
hold at fast +0.001533 and +0.017872 ns, every slack at least 0.

Release runs
============

Both release runs ran in the same clone on the same databases::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

The 120 MHz grade's took 975 s (largest process 7.5 GB) and the grade's 1,129 s (9.3 GB). Under
``--release`` the sign-off command leaves the kit's extra DRC rules out for a block of over 10,000
cells (its note), which the runs of ``make signoff`` held. Each record check passed 22 of 22 items.

Views and trial
===============

``make views`` took 520 s. The hand-off check passed 8 of 8 items on each database, the grade's spare
view listing 444 cells and the 120 MHz grade's none. The grade's LEF comparison with the 120 MHz
grade's printed::

    lef_compare: antenna figures differ on 64 of 66 pins, for example clk
    lef_compare: obstructions equal
    CHECK lef_compare PASS outline, 66 pin names, layers, shapes and positions equal

Against the working build's views (r25's for the 120 MHz grade, r23's for the grade), every view of
both grades is equal byte for byte but final.gds and the two SPEF views. Those differ in dates alone:
the SPEF views in their date line, and the GDS in the dates of its library and structure records
(every other record equal, compared record by record).

``make views-trial`` took 192 s and passed on both sets of views::

    views_trial: top func slow worst setup 0.2764 ns, worst hold 0.4634 ns     (120 MHz)
    views_trial: top func fast worst setup 2.4543 ns, worst hold 0.1487 ns     (120 MHz)
    views_trial: top func slow worst setup 0.2883 ns, worst hold 0.5283 ns     (144 MHz)
    views_trial: top func fast worst setup 2.1567 ns, worst hold 0.1785 ns     (144 MHz)

CI
==

A CI trial (``.ci/run`` with an empty HOME, at low priority) passed in 583 s on a clean clone of
a83dd6e, beside the builds of this run. The commits after a83dd6e change documents and run records only.

Not run
=======

No density probe and no grade fill probe were run in the clone. r25 ran the density probe on the
120 MHz grade's GDS, which the clone's equals but for dates, and r23 ran both probes on the grade's
database, which the clone's equals byte for byte.

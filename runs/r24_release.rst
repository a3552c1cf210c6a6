.. ---------------------------------------------------------------------------
.. r24_release.rst  Release 1.6 from one clean checkout
.. ---------------------------------------------------------------------------

=================================================
r24  Release 1.6 from one clean checkout
=================================================

r24 is the clean build of Release 1.6, commit bcaae24. It ran in a fresh clone with an empty build
folder: ``make signoff``, ``signoff run signoff/sarmiento_dpc.toml --release --out build/release_120``,
``signoff run signoff/sarmiento_dpc_144.toml --release --out build/release_144``, ``make views`` and
``make views-trial``. Every step passed.

The clone was made at commit b5f846e and fast-forwarded to bcaae24 while ``make signoff`` ran, after
the 120 MHz grade's build and about two minutes into its sign-off run, and before the grade's build
ended. The three commits between change runs/signoff.csv's and tb/pending's rows of the 144 MHz grade
(the figures of r23's second build, and the two open items removed), scripts/density_probe.sh and the
specification. No build stage reads any of them, the 120 MHz grade's rows are the same in both, and
every other step ran at bcaae24.

Build
=====

``make signoff`` (scripts/signoff_all.sh) built the 120 MHz grade at 8 threads beside the grade at 7, as
in r21. It exited 0 after about 108 minutes (20:18 to 22:06 by the clock of the machine); the 120 MHz
grade's GDS was written after 39 minutes and the grade's after 60. For part of it the machine also ran
r23's work in the working build (the grade's sign-off run, own checks, views and probes) and a CI trial
of commit 778c45b at low priority.

Every database equals the working build's, byte for byte (sha256 of synth.v, eco.odb and final.odb):

- the 120 MHz grade's equal r22's, so Release 1.6's 120 MHz grade is r22's layout;
- the 144 MHz grade's equal r23's second build.

Sign-off
========

The sign-off runs of ``make signoff`` ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

Both record checks passed 22 of 22 items against the committed rows: the 120 MHz grade's of r22 and the
grade's of r23. The figures equal those runs': setup +0.0110 and +0.0454 ns at slow, hold +0.0015 and
+0.0477 ns at fast, 50.92 and 61.86 mW. The script's time and memory figures for each run are given in
the next table.

===================  ==========  =================================  ==========================
Configuration        Time        Process group peak (5 s samples)   Largest single process
===================  ==========  =================================  ==========================
sarmiento_dpc        1,507 s     7.05 GB                            7.57 GB
sarmiento_dpc_144    2,250 s     8.94 GB                            9.46 GB
===================  ==========  =================================  ==========================

Every own check passed on both databases, 7 of 7 each, with the lines of r22 and r23, for example::

    CHECK scan_shift PASS lengths 904 852 860 871 905 876 886 872, spread 5.9% (at most 10%)
    CHECK scan_shift PASS lengths 887 870 862 928 899 889 886 897, spread 7.1% (at most 10%)
    CHECK clock_offset PASS SRAM clock early by 0.844 to 0.945 ns at slow, 0.358 to 0.388 ns at fast

Release runs
============

Both release runs ran in the same clone at bcaae24, on the same databases, beside the own checks::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

The 120 MHz grade's took 743 s; under ``--release`` the sign-off command leaves the kit's extra DRC
rules out for a block of over 10,000 cells (its note), which the runs of ``make signoff`` held.
The grade's took 1,187 s (largest process 8.6 GB), with the same note. Each record check passed 22 of
22 items.

Views and trial
===============

``make views`` took 630 s. The hand-off check passed 8 of 8 items on each database, the grade's spare
view listing 444 cells and the 120 MHz grade's none. The grade's LEF comparison with the 120 MHz
grade's printed::

    lef_compare: antenna figures differ on 64 of 66 pins, for example clk
    lef_compare: obstructions equal
    CHECK lef_compare PASS outline, 66 pin names, layers, shapes and positions equal

``make views-trial`` took 151 s and passed on both sets of views::

    views_trial: top func slow worst setup 0.2764 ns, worst hold 0.4634 ns     (120 MHz)
    views_trial: top func fast worst setup 2.4543 ns, worst hold 0.1487 ns     (120 MHz)
    views_trial: top func slow worst setup 0.2883 ns, worst hold 0.5283 ns     (144 MHz)
    views_trial: top func fast worst setup 2.1567 ns, worst hold 0.1785 ns     (144 MHz)

The grade's figures equal r23's in the working build.

Not run
=======

No fill or density probe was run in the clone: r23 ran them on the same databases in the working
build (the 144 MHz grade's passed; the 120 MHz grade's fill probe failed, with no target covering it).

.. ---------------------------------------------------------------------------
.. r21_release.rst  Release 1.5: every step from one clean checkout
.. ---------------------------------------------------------------------------

=================================================
r21  Release 1.5 from one clean checkout
=================================================

r21 is the clean build of commit d9d18a4, whose runs/signoff.csv holds the grade's figures as r20
recorded them. In a fresh clone with an empty build folder it ran, one after another, ``make signoff``,
``make views``, ``make views-trial`` and ``signoff run signoff/sarmiento_dpc_144.toml --release --out
build/release_144``, all at d9d18a4. Every step passed. This is the run that r20 could not be: there
the grade's record check compared against an earlier build's figures, and the release run ran at a
later commit.

Build
=====

``make signoff`` (scripts/signoff_all.sh) built Release 1.3 at 8 threads beside the grade at 7, as in
r20. For the first 10 minutes a CI run at low priority shared the machine (the trial of commit
46ed2f0's ``make ci``, which runs three parts at a time); nothing else ran beside it. Release 1.2's
route took 1,082 s, the grade's 1,540 s, its ECO repair 763 s and its sizing step 781 s.

Every database is the same as in earlier builds, byte for byte (sha256):

- synth.v and final.odb of sarmiento_dpc and sarmiento_dpc_eco1 equal r15's, so Release 1.3 is rebuilt
  unchanged;
- synth.v and final.odb of sarmiento_dpc_144 equal r20's.

The GDS files have r20's size and differ from r20's only in the date words of their BGNLIB and BGNSTR
records (1,320 bytes in the grade's file, found by a record-by-record comparison in Python that was not
kept); the sign-off runs below read r21's. The grade's stages
printed the lines of r20 (spares, tree-stage pads, enable taps, decap swaps, ECO repair and the
SRAM pad), for example::

    fill: 8033 of 8033 sg13g2_fill_4 swapped for sg13g2_decap_4, 8419 um2 of Activ added
    eco: after repair, flow extraction: setup 0.014 ns (0 endpoints under 0), hold 0.044 ns (0 under 0)

Sign-off
========

The three sign-off runs ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

The grade's record check passed 22 of 22 items against the rows committed in c8af4bb. Its figures equal
r20's: setup +0.0791 ns at slow, hold +0.0432 ns at fast, 61.145 mW, 21,465 synthesized cells.
Release 1.3's ECO database gave setup +0.1141 ns, hold +0.0759 ns and 51.04 mW, as in r15.

All three databases passed every own check, 7 of 7 each. The grade's lines equal r20's, for example::

    CHECK clock_offset PASS SRAM clock early by 0.647 to 0.917 ns at slow, 0.296 to 0.395 ns at fast
    CHECK final_layout PASS 29 of 29 floorplan and 9 of 9 spare verdicts hold
    CHECK power_phases PASS idle 7.9% (at most 15%), partial 61.0% (at most 65%)

``make signoff`` exited 0 after 7,713 s (128.6 minutes). The script's time and memory figures for each
sign-off run are given in the next table.

===================  ==========  =================================  ==========================
Configuration        Time        Process group peak (5 s samples)   Largest single process
===================  ==========  =================================  ==========================
sarmiento_dpc        1,954 s     7.32 GB                            7.83 GB
sarmiento_dpc_eco1   2,023 s     8.06 GB                            8.52 GB
sarmiento_dpc_144    2,733 s     8.22 GB                            8.74 GB
===================  ==========  =================================  ==========================

The grade's sign-off run spent 2,680 s in its drc check. The heaviest flow stages were the grade's ECO
sizing step (4.54 GB) and ECO repair (4.47 GB), and its route (3.87 GB).

Views and trial
===============

``make views`` took 886 s. The hand-off check passed 8 of 8 items on each database, the grade's spare
view listing 444 cells and Release 1.3's none. The grade's LEF comparison with Release 1.3's printed::

    lef_compare: antenna figures differ on 60 of 66 pins, for example clk
    lef_compare: obstructions equal
    CHECK lef_compare PASS outline, 66 pin names, layers, shapes and positions equal

``make views-trial`` took 309 s and passed on all three sets of views. For the grade it gave the
figures of r20::

    views_trial: block func slow worst setup 0.0791 ns, worst hold 0.1747 ns
    views_trial: top func slow worst setup 0.4095 ns, worst hold 0.5329 ns
    views_trial: block func fast worst setup 2.1825 ns, worst hold 0.0432 ns
    views_trial: top func fast worst setup 2.1806 ns, worst hold 0.1706 ns

Release run
===========

``signoff run signoff/sarmiento_dpc_144.toml --release --out build/release_144`` ran last, in the same
clone at the same commit, on the same databases::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

It took 942 s.

Fill probe of Release 1.3
=========================

Release 1.3's fill had never been probed. After the release run, ``make eco-fill-probe`` (the probe of
``make grade-fill-probe``, scripts/fill_probe.sh, on the ECO's database) timed r21's ECO database,
Release 1.3's 120 MHz grade, with its 692,333 fill shapes as grounded metal at every corner and mode.
It took 146 s and failed, so the target exits 2. Its summary and the failing path are in
runs/excerpts/r21_fill_probe_120.txt::

    Corner   Mode   Check         Bare    Grounded  Difference Ends < 0
    slow     func   setup    +0.114118   -0.034326   -0.148444        1
    slow     func   hold     +0.223944   +0.254760   +0.030816        0
    fast     func   hold     +0.075878   +0.064979   -0.010899        0
    FAIL fill_probe: negative slack with the fill grounded, slow func setup -0.034326 ns

The one endpoint under 0 is the enable of u_gate_b, a coarse clock gate near the root, from rp_valid, a
register at the tree's full depth (3.01 ns of insertion at slow). This is the kind of path that revision A
of the 144 MHz grade missed by 0.293 ns in r19's probe, and revision B closed with fill keep-outs and an
earlier clock. The probe's bare figures equal sign-off's at all 12 corners and modes. Every other corner
and mode stayed at least 0 with the fill grounded; hold at fast fell by 0.011 ns to +0.065 ns.

Grounded fill bounds the delay from above: the fill is drawn floating, and its real coupling is smaller.
No target of the 120 MHz grade covers the fill, since specification section 11.4 sets one for revision
B only. So Release 1.3 stays signed off, and the figure is listed as a weakness of the 120 MHz grade (release
notes, section 2.6).

A trial, ``make eco-keepout-trial`` (scripts/keepout_trial.tcl, then the probe), then applied revision
B's keep-out rule (flow/fill_keepout.tcl: fill within 2 um of the wires of setup paths under 0.35 ns at
slow, on Metal2 to TopMetal1 and their neighbouring levels) to a copy of the same database, with the paths timed on sign-off's slow SPEF. It removed 26,123 of the 692,333 fill
shapes (273 endpoints, 278 nets), changed nothing else, and the probe on the copy passed::

    slow     func   setup    +0.114118   +0.140560   +0.026442        0
    fast     func   hold     +0.075878   +0.070891   -0.004987        0
    PASS fill_probe: every slack with the fill grounded is at least 0

Both were first run by hand with the same commands and settings, and then through the two make
targets, with equal figures. The trial's copy is no release: no sign-off run, DRC, density probe or
GDS was made of it. It shows that a change of the 120 MHz grade's fill alone would close the probe's
miss, with no routing change.

What was not done
=================

- The grade's density and fill probes were not run again. The fill probe read r19's build 4, whose
  final.odb equals r21's, and the density probe read r20's GDS, which differs from r21's only in date
  stamps.
- No timing excerpt was written again, since the databases equal r20's:
  runs/excerpts/r20_worst_paths.txt and runs/layout_routed_144.png stand for r21 too.

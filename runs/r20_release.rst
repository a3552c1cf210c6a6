.. ---------------------------------------------------------------------------
.. r20_release.rst  Release 1.5: clean build with revision B of the grade
.. ---------------------------------------------------------------------------

=================================================
r20  Release 1.5 from a clean checkout
=================================================

r20 is the clean build of commit dd2c16b: Release 1.3 as the 120 MHz grade, and revision B of
sarmiento_dpc_144 (specification, section 11) as the 144 MHz grade. It ran in a fresh clone with an
empty build folder: ``make signoff``, then ``make views`` and ``make views-trial``. The grade's recorded
figures were then renewed from this build, and ``signoff run signoff/sarmiento_dpc_144.toml --release``
ran on the same databases at commit c8af4bb, which changes runs/signoff.csv and documents only.
An attempt on commit e65b68e was stopped after 31 minutes, when the SRAM lead of revision B's third
build turned out over the window (runs/r19_revision_b.rst).

Build
=====

``make signoff`` (scripts/signoff_all.sh) built Release 1.3 at 8 threads beside the grade at 7. Release
1.2's route took 1,064 s and the grade's 1,412 s, its ECO repair 662 s and its sizing step 723 s. Every
database of Release 1.3 equals r15's byte for byte (sha256 of synth.v and final.odb of sarmiento_dpc and
sarmiento_dpc_eco1). The grade's synth.v, placed.odb, cts.odb and port_hold.odb equal those of r19's
build 3, and its eco.odb and final.odb those of r19's build 4. The grade's stages printed::

    spares: 12 clusters on a grid of 4 x 3, 548.5 x 487.6 um, 348 spares and 96 tie cells
    pad_registers_beside_gates: 6 registers of clknet_4_2_0_clock_free_regs_far_0, earliest 1.838 ns
        against 2.650 ns, behind 7 pad buffers
    pull_enable_registers: u_egress.window_active ... from 2.659 to about 2.029 ns
    pull_enable_registers: u_repair.arriving ... from 2.693 to about 2.018 ns
    fill: 8029 of 8029 sg13g2_fill_4 swapped for sg13g2_decap_4, 8414 um2 of Activ added
    fill: 45522 of 81605 sg13g2_fill_8 swapped for sg13g2_decap_8 + sg13g2_fill_1, 66417 um2 of Activ added
    eco: routed setup -0.591 ns (12 endpoints under 0), hold 0.048 ns
    eco: after repair, flow extraction: setup 0.014 ns, hold 0.044 ns
    eco: no stream port register leads the mean by more than 0.3 ns, nothing to pad
    eco: 3 pad buffers for early SRAM clocks
    eco: after repair, flow extraction: setup 0.079 ns (0 endpoints under 0), hold 0.043 ns
    fill: 54026 fill shapes removed within 2.0 um of the thinnest paths' wires

Sign-off
========

The three sign-off runs ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL sarmiento_dpc_144 (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels
            fail excepted_endpoints: 14202, recorded as 14204 (within 0.02)

The grade's rows of runs/signoff.csv at dd2c16b were those of r19's build 2, and its count of endpoints
under exceptions differed from this build's by two. Every other figure lay within 2%, and every other
check passed. ``make signoff`` therefore exited 2 after 116 minutes, with other work sharing the machine
for most of that time. A ``--record`` run of the grade on this build's databases (out of the make
signoff folder) renewed the rows, committed as c8af4bb, and the release run below compared against
them.

The grade's figures, against revision A's run r18, are set out in specification section 11.7. Its
worst paths are in runs/excerpts/r20_worst_paths.txt. The worst setup at slow is
shadow_mean_limit[7] to u_stats.row_sum[19] at +0.0791 ns, followed by the reset tree's recovery
checks of gain[4] and others at +0.084 ns, and the worst hold is +0.0432 ns at fast.

The time and memory of each sign-off run, measured by the script, are given in the next table.

===================  ==========  =================================  ==========================
Configuration        Time        Process group peak (5 s samples)   Largest single process
===================  ==========  =================================  ==========================
sarmiento_dpc        1,717 s     7.20 GB                            7.59 GB
sarmiento_dpc_eco1   1,987 s     8.34 GB                            8.60 GB
sarmiento_dpc_144    2,450 s     8.44 GB                            8.75 GB
===================  ==========  =================================  ==========================

The heaviest flow stages were the grade's ECO sizing step (4.47 GB), ECO repair (4.38 GB) and route
(3.81 GB), and Release 1.2's route (3.57 GB).

Own checks
==========

All three databases passed every own check, 7 of 7 each. The grade's lines were::

    CHECK clock_offset PASS SRAM clock early by 0.647 to 0.917 ns at slow, 0.296 to 0.395 ns at fast
    CHECK final_layout PASS 29 of 29 floorplan and 9 of 9 spare verdicts hold; 12 clusters, 348 logic
          spares and 96 tie cells, worst register 514.3 um from a cluster centre (reach 720 um)
    CHECK gating_share PASS 98.7% of 7053 flip-flops behind 251 clock gates, 24 spare flip-flops left out
    CHECK power_phases PASS idle 7.9%, partial 61.0% of full-load cell power 48.98 mW
    CHECK scan_shift PASS lengths 881 888 880 877 878 885 885 879, spread 1.2%
    CHECK reset_xcheck PASS, CHECK no_topmetal2 PASS

Probes
======

The density probe ran on this build's GDS (``make grade-density-probe``) and every rule of the block
passed, TopMetal2's excepted: Activ 35.22% with its 800 um windows at 33.64 to 37.16%, GatPoly 24.55%,
Metal1 to Metal5 at 37.94, 36.05, 37.82, 43.98 and 50.34% (Metal2's windows 26.97 to 47.68%), TopMetal1
39.75%. The fill probe ran on r19's build 4, whose final.odb equals this build's, and passed at every
corner (setup +0.078 ns at slow with the fill grounded, hold +0.043 ns at fast).

Views and release
=================

``make views`` took 13.8 minutes and wrote 13 views of each database, the spare-cell view new among
them. The hand-off check passed 8 of 8 items on each (the grade's spare view lists 444 cells, Release
1.3's none), and the grade's LEF comparison with Release 1.3's passed::

    lef_compare: antenna figures differ on 60 of 66 pins, for example clk
    lef_compare: obstructions equal
    CHECK lef_compare PASS outline, 66 pin names, layers, shapes and positions equal

``make views-trial`` passed on all three sets of views in 5.4 minutes. For the grade it gave::

    views_trial: block func slow worst setup 0.0791 ns, worst hold 0.1747 ns
    views_trial: top func slow worst setup 0.4095 ns, worst hold 0.5329 ns
    views_trial: block func fast worst setup 2.1825 ns, worst hold 0.0432 ns
    views_trial: top func fast worst setup 2.1806 ns, worst hold 0.1706 ns

``signoff run signoff/sarmiento_dpc_144.toml --release --out build/release_144`` then ran in the same
clone, moved to commit c8af4bb (runs/signoff.csv and documents only), on the same databases::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

It took 938 s, and its largest process held 9.04 GB.

CI on a clean clone of commit dd2c16b with an empty HOME passed in 22.0 minutes (real time), while the grade's ``--record`` run and ``make views`` shared the
machine.

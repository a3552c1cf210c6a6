.. ---------------------------------------------------------------------------
.. r18_release.rst  Release 1.4 from a clean checkout: three configurations pass
.. ---------------------------------------------------------------------------

=================================================
r18  Release 1.4 from a clean checkout
=================================================

r18 is the clean build of commit a204805: Release 1.3 (Release 1.2's RTL and flow with ECO 1) as the
120 MHz grade, and sarmiento_dpc_144 as the 144 MHz grade. It ran in a fresh clone with an empty build
folder: ``make signoff``, then ``make views``, ``make views-trial`` and ``signoff run
signoff/sarmiento_dpc_144.toml --release --out build/release_144``. Two attempts came before it, and both
are recorded here.

Attempts before the release build
=================================

**Commit ac421ad, the last commit before this run, stopped after 14 minutes.** While
it built, the ECO's sizing step was run alone on r17's repaired database with one change: the
registers on the net that the step pads join the pad chain when they lead the mean by as much as the
port registers. That is where the four configuration registers of r17 sat (u_config.packet_aborted and
u_config.receive_count[2:0], 1.883 ns against a mean of 2.774 ns at slow). The trial gave the same
setup (+0.004 ns) and hold (+0.056 ns) on the flow's extraction, and flop insertion at slow of 2.465 to
3.161 ns, against 1.832 to 3.161 ns in r17 and Release 1.3's 2.357 to 3.359 ns. The launch slacks of the
four registers were 2.06 to 2.81 ns and their capture slacks 3.72 to 4.89 ns at slow, so a clock 0.9 ns
later leaves every path from them more than 1 ns of setup slack. The change was committed as 01a0861 (flow/sarmiento_dpc/eco.tcl), and this build was
stopped so that the release would carry it.

**Commit 01a0861, make signoff failed.** The build of all three databases took the times of r15 and r17
(grade: route 1,185 s, ECO repair 530 s, sizing step 502 s). The three sign-off runs then ran side by
side, and the machine ran out of memory: the kernel killed a python3 process of 8.1 GB resident, while
about 13 KLayout, 3 Magic and 5 OpenROAD processes of the three runs were under way. The ECO's run log
ends after its rtl check, without a verdict, and ``make signoff`` exited 2 after 92 minutes. The other two
runs ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

and the own checks of all three databases passed (7 of 7 each). Commit a204805 moved the schedule into
scripts/signoff_all.sh: the sign-off runs of Release 1.2 and of the ECO start one after the other as
soon as Release 1.3 is built, and the grade's run starts beside them once the grade is built, so that at
most two runs are under way at a time, each with ``-j 8``. The figures below are those of the release
build; this attempt's databases were equal to them (same sha256).

Build
=====

``make signoff`` (scripts/signoff_all.sh) built Release 1.3 at 8 threads beside the grade at 7. Release
1.2's stages took the times of r15 (route 845 s), the ECO stage followed, and the grade's stages took
route 1,002 s, ECO repair 444 s and the sizing step 415 s. Every database equals its counterpart of
r15 byte for byte (sha256 of synth.v and final.odb of sarmiento_dpc and sarmiento_dpc_eco1). The
grade's synth.v, placed.odb, cts.odb, port_hold.odb, grt.odb and routed.odb equal r17's, its repair
step printed the same lines as r17's, and its eco.odb equals the one that the trial of the new sizing
step wrote from r17's repaired database (sha256). The sizing step printed::

    eco: routed setup -0.034 ns (1 endpoints under 0), hold 0.056 ns (0 under 0), ...
    eco: u_config.packet_aborted$_DFF_PN0_ on clknet_4_2_0_clock_free_regs_far_0, 1.883 ns against
         a mean of 2.774 ns, joins the pad chain
    (the same for u_config.receive_count[0], [1] and [2], 1.882 to 1.883 ns)
    eco: 6 registers of clknet_4_2_0_clock_free_regs_far_0, earliest 1.882 ns against a mean of
         2.774 ns, behind 8 pad buffers
    eco: 4 cells on the worst paths sized up
    eco: 8 new cells, 4 resized or moved, 33886 locked; 18 nets to route
    eco: detailed route left 0 markers
    eco: after repair, flow extraction: setup 0.004 ns (0 endpoints under 0), hold 0.056 ns (0 under 0)

The final clock reports (flow extraction) give the grade's flop insertion at slow as 2.465 to 3.161 ns
(mean 2.702 ns, 7,028 flops) and at fast as 1.071 to 1.475 ns, against Release 1.3's 2.357 to 3.359 and
1.030 to 1.623 ns. The stream port registers lie within -0.072 and +0.076 ns of the mean at slow, and
the SRAM leads and the branch figures equal r17's (specification, section 10.6).

Sign-off
========

The sign-off runs of sarmiento_dpc and sarmiento_dpc_eco1 ran one after the other from the end of
Release 1.3's build, and the grade's beside them from the end of its build. They ended::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

with tb/pending empty. DRC took 1,429 s (sarmiento_dpc), 1,514 s (sarmiento_dpc_eco1) and 1,480 s (sarmiento_dpc_144), 0 markers each, and LVS passed
10 of 10 items on each. Each record check passed 22 of 22 figures against runs/signoff.csv. The grade's
figures equal r17's to the digits that the record keeps: setup +0.004548 ns at slow (typical +1.484,
fast +2.153), hold +0.056228 ns at fast (slow +0.231, typical +0.146), port skew 0.374 ns, clock-pin
slew 136 ps at typical, IR drop 1.27% (15.3 mV), 61.12 mW (clock 18.19 mW), 21,465 synthesized and
33,901 placed cells, 794,168 um2 of cells, 2.443 m of wire, mutants 27 of 30 and 17 of 20, and coverage
100% of lines and 99.7% of branches. The grade's faults passed 3 of 3.

runs/excerpts/r18_worst_paths.txt lists the grade's worst paths. Against r17's, the padded registers
show in the hold lists: u_config.packet_length[1] to u_config.receive_count[1] at +0.075 ns at fast
(the block's worst hold stays +0.056 ns, on another path), and host_wdata[48] to u_config.control[0]
moved from +0.094 to +0.078 ns. The worst setup paths at slow are r17's within 2 ps. The worst of
them, whose +0.0045 ns sign-off reads as the grade's setup slack, is u_repair.arriving to
u_gate_b.u_cell, the enable of band B's clock gate. The path that the sizing step mended,
u_stats.msq_mean[3] to u_stats.row_sum[19], follows at +0.038 ns.

Own checks
==========

The own checks of the three databases ran side by side after the sign-off runs, and all passed, 7 of 7
on each. Release 1.2's and the ECO's gave r15's figures to the digit shown.

==============  ==================================  ==================================================
Check           Release 1.2 and the ECO             144 MHz grade
==============  ==================================  ==================================================
reset_xcheck    0 unknown control outputs in the    the same
                RTL and netlist runs (29,760
                cycles each)
power_phases    full load 41.54 mW of cell power,   full load 48.97 mW of cell power at 6.944 ns,
                partial 61.7%, idle 9.6%; with the  partial 61.0%, idle 7.8%; with the SRAMs partial
                SRAMs partial 56.4% of 50.90 mW     55.8% of 60.20 mW (estimate)
                (estimate)
gating_share    98.7% of 6,959 flops, 250 gates     98.7% of 7,053 flops, 251 gates
clock_offset    SRAM clocks 0.689 to 0.733 ns       0.641 to 0.987 ns early at slow (window 0.6 to
                early at slow, 0.293 to 0.316 ns    1.0), 0.295 to 0.409 ns at fast (window 0.26 to
                at fast                             0.43)
no_topmetal2    0 shapes on TopMetal2 or TopVia2    the same
scan_shift      8 chains of 851 to 893 flops        8 chains of 877 to 888 flops (spread 1.2%),
                (spread 4.7%), 6,959 flushed        7,053 flushed
final_layout    29 of 29 floorplan verdicts         the same
==============  ==================================  ==================================================

The clock_offset check also prints the insertion delay over every edge-triggered clock pin on
sign-off's parasitics, the SRAMs' included: 1.610 to 3.270 ns at slow for the grade and 1.941 to 3.485 ns
for Release 1.3. The earliest pins there are SRAM clocks, which lead by design, so the aim of
specification 10.6 is judged on the flops of the flow's clock report (section Build).

``make signoff`` took 88.1 minutes (5,287 s) from the empty build folder, against 72.1 for Release 1.3
alone in r15 and 92 for the failed attempt with three runs side by side.

Views and release
=================

``make views`` (13.4 minutes) wrote the twelve views of each of the three databases, and the hand-off
check passed 7 of 7 items on each. The grade's LEF comparison with the ECO's LEF printed::

    lef_compare: macro sarmiento_dpc, size 2214.24 BY 1485.54, 66 pins, 198 pin shapes
    lef_compare: antenna figures differ on 58 of 66 pins, for example clk
    lef_compare: obstructions equal
    CHECK lef_compare PASS outline, 66 pin names, layers, shapes and positions equal

The grade's func SDC view keeps r17's reference arrivals at u_egress.entries[371] (slow 2.5136 to
2.7782 ns, mean 2.6414 ns), since the padded registers are no reference. ``make views-trial`` (4.8
minutes) passed on all three sets of views, every port timed through the model. Its worst slacks
(ns) are given in the next table.

======================  ======================  ======================
Case                    Release 1.2 and ECO     144 MHz grade
======================  ======================  ======================
func setup, slow        +0.110 (block +0.114)   +0.316 (block +0.0045)
func setup, fast        +2.410 (block +2.414)   +2.149 (block +2.153)
func hold, slow         +0.560 (block +0.224)   +0.578 (block +0.231)
func hold, fast         +0.192 (block +0.076)   +0.197 (block +0.056)
shift setup, slow/fast  +20.747 / +22.602       +20.261 / +22.489
shift hold, slow/fast   +0.378 / +0.094         +0.509 / +0.197
======================  ======================  ======================

The trial's slacks through the grade's model equal r17's to the digits of integration notes section 12.

The release run of the grade's configuration (9.9 minutes,
``signoff run signoff/sarmiento_dpc_144.toml --release --out build/release_144``) ended::

    PASS  drc          3 of 3 items passed, 559 s
    PASS  faults       3 of 3 items passed, 31 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sarmiento_dpc_144: 32 passed; not applicable: rebuilt, levels

Its DRC left out the kit's extra rules, as a release of over 10,000 cells does, and noted that density
was not checked (the density rules stay out of the configuration, as for Release 1.3).

runs/layout_routed_144.png is the grade's routed layout from this build, written by ``make
grade-picture`` (scripts/layout_picture.py).

Release 1.4
===========

Release 1.4 is commit a204805 as built here. Its 120 MHz grade is Release 1.3's databases, equal byte for
byte to r15's, and its 144 MHz grade is sarmiento_dpc_144, whose sign-off figures are runs/signoff.csv's
rows of sarmiento_dpc_144 (written by r17; the record check found all 22 within 2% here). Later commits
change documents and run records only.

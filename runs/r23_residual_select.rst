.. ---------------------------------------------------------------------------
.. r23_residual_select.rst  The 144 MHz grade closed with speed change 7
.. ---------------------------------------------------------------------------

=====================================================
r23  The 144 MHz grade closed with speed change 7
=====================================================

r23 laid out the 144 MHz grade again from the RTL of r22, with a seventh speed change in its patch and
the grade's branch corrections measured on r22's build. It ran in the working build folder at the
pinned 7 threads. The 120 MHz grade was not laid out again: its ECO stage was run again with the new
clock-slew step, which found nothing to size, and its eco.odb and final.odb are byte for byte those of
r22 (sha256), so r22's sign-off run and own checks stand for it.

Changes
=======

r22's grade missed setup by 0.319 ns on eleven bits of u_stats.residual, from u_correct.product through
the saturation of y(s+1), one subtraction and the clamp (6.0 ns of logic), with the capture clock
0.29 ns ahead of the launch clock. Two changes went into one build (commit 9b005a1):

- Speed change 7 (specification, section 10.4). The corrector gives the statistics unit the rounded
  product's 16 bits and its saturation bit apart. The residual stage forms each term for both values
  of y(s+1), the product's bits and 0xFFFF, clamps each, and the saturation bit selects last. The
  saturation's decode and its fan-out to 16 bits (0.6 ns in r22's path) no longer lie ahead of the
  subtraction. Synthesis gave 21,929 cells, against 21,807 in r22. The lockstep comparison with the
  120 MHz RTL passed 39 runs equal at every edge, the grade's model check and case check passed, and
  its bench passed 12 of 12 runs.
- Branch corrections. The launch register lies on u_gate_a's branch and the capture register on
  u_gate_upd's. r22's grade, built with r16's corrections, came out with u_gate_a 0.081 ns behind the
  mean and u_gate_upd 0.029 ns ahead at slow. The corrections are now r22's measurement: u_gate_a
  +0.023, u_gate_b -0.048, u_gate_upd +0.022, free +0.005 ns.

The first build's tree stage read +0.033 ns of setup (r22: -0.244 ns) and global route -0.107 ns
after repair (r22: -0.445 ns), on u_stats.row_sum[20]. The routed database missed by 0.538 ns on the
enable of u_gate_b (10 endpoints), which the ECO's repair closed.

Builds
======

The first build was signed off with ``--record``::

    SIGNOFF FAIL sarmiento_dpc_144 (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, levels, record
    fail slew/func/typ_1p20V_25C: 177.21 ps (at most 150), u_egress.reply_age_ok$_DFF_PN1_/CLK; 2 of 7363 pins over

Setup was +0.045 ns at slow and hold +0.048 ns at fast. The two pins over the limit, and a clock gate's
clock pin at 141 ps, sat on two leaf nets of the tree that drive registers beside their driver and also
a trunk repeater about 410 um away: clkbuf_4_12_0_clock_free_regs (0.32 pF in sign-off's typical
extraction) and clknet_4_12_0_clk_b_regs_trunk_0_0_buffer's net, both sg13g2_buf_8. The three pins
read 1.47 to 1.69 times their typical slew at slow.

The ECO's repair now sizes up the driver of every clock net with a pin over eco_clock_slew_ns at slow,
0.19 ns, which stands for 112 to 129 ps at typical (commit b5f846e). Tried on the first build's final
database with sign-off's slow extraction, the step sized both drivers to sg13g2_buf_16 and left no pin
over. The earlier stages do not read the setting, so their hashes were written anew by hand and make
began at the ECO stage of both grades.

The second build's ECO printed::

    eco: 3 clock pins over 0.190 ns of slew at slow
    eco: clknet_4_12_0_clk_b_regs_trunk_0_0_buffer sg13g2_buf_8 to sg13g2_buf_16 for _28680_/CLK at 0.245 ns of slew
    eco: clkbuf_4_12_0_clock_free_regs sg13g2_buf_8 to sg13g2_buf_16 for u_egress.reply_age_ok$_DFF_PN1_/CLK at 0.298 ns of slew
    eco: after repair, flow extraction: setup -0.036 ns (1 endpoints under 0), hold 0.075 ns (0 under 0), ...
    eco: after repair, 0 clock pins over 0.190 ns of slew at slow

and its sizing step sized six cells on the worst paths (-0.036 to +0.041 ns) and padded two SRAM
clocks. The figures of both builds are given in the next table (flow extraction with sign-off's
capacitance scale, slow corner for setup and fast for hold).

=============================================  =====================  =====================
Stage                                          First build            Second build
=============================================  =====================  =====================
Tree stage                                     +0.033 ns              the first build's
Global route, after repair                     -0.107 ns              the first build's
Routed                                         -0.538 ns, 10 ends     the first build's
ECO repair                                     +0.008 ns, hold        -0.036 ns, 1 end,
                                               +0.075 ns              hold +0.075 ns
ECO sizing step                                +0.045 ns (4 cells),   +0.045 ns (6 cells),
                                               hold +0.048 ns         hold +0.048 ns
=============================================  =====================  =====================

Sign-off
========

The second build's run, with ``--record`` (2,023 s, largest process 9.1 GB), ended::

    SIGNOFF PASS sarmiento_dpc_144: 31 passed; not applicable: rebuilt, levels, record

runs/signoff.csv holds its figures under sarmiento_dpc_144, and tb/pending is empty. The worst paths
of each mode and corner are in runs/excerpts/r23_worst_paths_144.txt. The main figures are given in
the next table, beside r22's.

=============================  ======================  ======================
Figure                         r22                     r23
=============================  ======================  ======================
Setup, slow / typical / fast   -0.319 / +1.915 /       +0.045 / +1.485 /
                               +2.398 ns               +2.153 ns
Hold, slow / typical / fast    +0.211 / +0.079 /       +0.146 / +0.085 /
                               +0.0056 ns              +0.048 ns
Static IR drop                 0.63% (7.6 mV)          0.70% (8.4 mV)
Clock slew, port skew          80 ps, 0.339 ns         79 ps, 0.267 ns
Power at full load             61.26 mW                61.86 mW
Cells, synthesized / placed    21,807 / 34,650         21,929 / 34,783
DRC, LVS, antenna              clean                   clean
=============================  ======================  ======================

The residual path, now from the product register (which synthesis names corrected_raw) to
u_stats.residual, has +0.158 ns at slow, against r22's -0.319 ns. The worst path is
u_stats.mean_magnitude[0] to u_stats.row_sum[20], inside the statistics unit.

The mutant score of the grade's default draw is 26 of 30 and 17 of 20 (bars 26 and 14). Besides r22's
three survivors of the first group, u_correct.product_first stuck at 1 survives. It is the same
mutation as survivor 10 of the 120 MHz grade's draw, which runs/r06_tests.rst shows cannot change an
output; r22's draw of the grade did not hold it.

Own checks, probes and views
============================

Every own check passed on the second build's database, 7 of 7; among its lines::

    CHECK power_phases PASS idle 8.1% (at most 15%), partial 61.6% (at most 65%) of full-load cell power 49.67 mW
    CHECK clock_offset PASS SRAM clock early by 0.844 to 0.945 ns at slow, 0.358 to 0.388 ns at fast
    CHECK scan_shift PASS lengths 887 870 862 928 899 889 886 897, spread 7.1% (at most 10%)
    CHECK final_layout PASS 29 of 29 floorplan and 9 of 9 spare verdicts hold; worst register 511.6 um from a cluster centre

``make grade-fill-probe`` passed: with the metal fill grounded, setup at slow is +0.015 ns in mode func
(-0.030 ns against the bare layout) and hold at fast +0.064 ns, and every slack of both modes at the
three corners stays at least 0. Its bare figures equal sign-off's. ``make grade-density-probe`` passed
every density rule of the block: Activ 35.27% (the 800 um windows 33.64 to 37.07%), and Metal1 to
TopMetal1 within their bounds; TopMetal2 stays the chip's. Its first attempt stopped with an unreadable
report, because klayout took the relative report folder from the GDS's folder; the script now makes
the folder absolute (commit d417a2f).

``make grade-views`` wrote 13 views, and the hand-off check passed 8 of 8 items (444 spare cells). The
LEF comparison with the 120 MHz grade's passed::

    lef_compare: antenna figures differ on 64 of 66 pins, for example clk
    lef_compare: obstructions equal
    CHECK lef_compare PASS outline, 66 pin names, layers, shapes and positions equal

The views' reference pin is u_config.packet_crc[6]$_DFF_PN1_/CLK, whose late arrival is 2.7229 ns at
slow and 1.1489 ns at fast, against the registers' mean of 2.5927 and 1.0936 ns. ``make
grade-views-trial`` passed: worst func setup through the model +0.288 ns at slow and +2.157 ns at fast,
hold +0.528 and +0.179 ns, against the block's own +0.045 and +2.153 ns setup and +0.146 and +0.048 ns
hold.

Fill probe of the 120 MHz grade
===============================

r22's 120 MHz database had not been probed. ``make fill-probe`` timed it with its 692,738 fill shapes
as grounded metal and failed (runs/excerpts/r23_fill_probe_120.txt)::

    slow     func   setup    +0.010997   -0.260550   -0.271547        8
    fast     func   hold     +0.001533   +0.006762   +0.005229        0
    FAIL fill_probe: negative slack with the fill grounded, slow func setup -0.260550 ns

The worst endpoint is the enable of u_gate_a from u_reset_sync.second_stage, the kind of path that
Release 1.3's probe failed on by 0.034 ns (r21). Every other corner and mode stayed at least 0.
``make keepout-trial`` then applied the 144 MHz grade's keep-out rule to a copy of the database: it
removed 28,218 fill shapes along 261 nets of 184 setup endpoints under 0.35 ns, and the probe on the copy
passed, with setup +0.048 ns at slow and hold +0.018 ns at fast with the fill grounded. The copy is no
release. No target of the 120 MHz grade covers the fill (specification, section 11.4 sets one for the
144 MHz grade), so the grade stays signed off and the figure is listed as a weakness (release notes,
section 8.5).

Not run
=======

ECO 1's material and the 120 MHz grade's layout were not touched. The first build's database was not
kept.

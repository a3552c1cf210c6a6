.. ---------------------------------------------------------------------------
.. r16_grade_builds.rst  144 MHz grade: triage, first builds, speed changes
.. ---------------------------------------------------------------------------

=================================================
r16  144 MHz grade, first builds
=================================================

r16 took Release 1.3's function to 6.944 ns (specification, section 10). Every build ran the grade's
flow block (flow/sarmiento_dpc_144) in the grade's own build folder at the pinned 7 threads, beside
Release 1.3's rebuild at 8 threads. Build 3 is commit 28f91d2; the triage and builds 1 and 2 ran on
uncommitted states of the same files, which the text describes.

Triage of Release 1.3 at 6.944 ns
=================================

Release 1.3's routed database (r15, the ECO's) was timed with the grade's constraints on the flow's
extraction at slow: WNS -0.955 ns, TNS -306.3 ns, 1,501 endpoints under zero. By class::

    -0.955    12  u_correct -> u_update      (1.33 ns of it in two hold delay cells)
    -0.809    19  store_read_lane -> u_repair
    -0.785     1  rp_valid -> u_gate_b gate enable
    -0.739    16  shadow_shift_gain -> gain_new
    -0.681    11  u_correct -> u_stats
    -0.538  1386  m_axis_tready -> u_egress
    -0.464     8  u_egress -> m_axis_tdata

Most of these carried Release 1.3's hold cells and repair buffers, so only the m_axis_tready cone, whose
1,386 endpoints are the FIFO entries' data pins, was taken as a speed change before a build at the
grade's period (change 1, the skid register).

Build base144: Release 1.3's RTL at 6.944 ns
============================================

Synthesis and placement of the ECO's RTL with the grade's settings (not kept; it was the flow's first
run of the grade): 28,002 cells, placed WNS -0.396 ns with ideal clocks, all of it the SRAM read before
the clock offset. After the clock tree, on placement parasitics::

    worst slack max -0.331   (9 endpoints u_correct.product -> u_stats.residual)
                    -0.219   (2 endpoints round_index -> u_stats.residual)
                    -0.071   (21 endpoints m_axis_tready -> u_egress)

The residual path held a chain of 17 rebuffer cells (1.75 ns) that setup repair had strung on one net.
Change 2 (the residual terms without y(s+1) registered a cycle early) followed from it.

Build 1: change 1
=================

After the tree, m_axis_tready was gone from the violators, and the residual was worse::

    worst slack max -1.166   (round_index -> u_stats.residual, through 24 rebuffer cells, 2.5 ns)
                    -0.989   (11 endpoints u_correct.product -> u_stats.residual)

Setup repair had inserted 170 buffers, in chains of up to 26 (chain lengths 1: 76, 2: 7, 3: 2, 7, 15,
25, 26). A trial on this database removed the chains and repaired again: its first version passed the
instances to remove_buffers as objects, which stripped every buffer, the clock tree included (WNS
-410 ns), and with names the trial went from -1.166 to -1.005 ns, -0.956 ns after repair_design and
a setup repair without buffering. The flow now does that in the grade (buffer_chain_limit 4, in
flow/cts.tcl and flow/grt.tcl; 0 keeps Release 1.3's flow as it was).

Build 2: changes 1 and 2
========================

Placement showed the flag-level products next::

    u_stats.level_off[17]   -0.736   (10 endpoints, average_next * level_factor in one cycle)
    SRAM read               -0.396   (ideal clocks)

Change 3 (the module average taken at E+4 and each level formed as two registered partial products)
followed, and the build was stopped at its tree stage.

Build 3: changes 1 to 3, commit 28f91d2
=======================================

The SRAM clock lead was aimed at 0.90 ns, the middle of the grade's window. The stages gave::

    tree            setup +0.053   hold +0.105   (21 chained buffers removed)
    global route    setup -0.176   hold +0.099   overflow 0
    routed          setup -0.246 (28 endpoints)  hold +0.077
    ECO stage       setup +0.005   hold +0.080   one SRAM data driver sized up, 0 markers

The clock reports on the final database (flow extraction) gave these figures against Release 1.3's.

=================================  ======================  ======================
Figure, slow corner                Release 1.3 (r15)       Build 3
=================================  ======================  ======================
Flop insertion delay               2.357 to 3.359 ns       2.404 to 3.283 ns
Branch means apart                 0.047 ns                0.259 ns
Worst skew on a data path          0.775 ns                0.604 ns
SRAM lead, drivers and captures    0.649 to 0.740 ns       0.717 to 0.962 ns
SRAM lead at fast                  0.293 to 0.316 ns       0.313 to 0.433 ns
=================================  ======================  ======================

The tree was balanced with Release 1.3's branch corrections, which belong to another tree: u_gate_upd
came out 0.143 ns early and u_gate_b 0.116 ns late. Its own measurement (sign-off minus estimate, less
the same over all flops) gave u_gate_a -0.058, u_gate_b +0.010, u_gate_upd -0.002 and free +0.017 ns,
which the grade's setup now holds. Two macros got less lead than aimed, because no tap within 300 um
gave more; the grade's taps may now lie 450 um away.

A copy of build 3 was signed off with the grade's configuration (its paths pointed at the copy). Every
check but drc passed before the copy was left: setup at slow +0.0049 ns (u_correct.product[35] to
u_stats.residual[10]), hold at fast +0.0795 ns, frozen 4 of 4 (ports, pins, pin order, outline equal to
Release 1.3's), lvs, ir, power, equiv, gatesim and mutants (27 of 30 and 16 of 20 caught). The own checks passed
but one: clock_offset failed with the SRAM lead at 0.789 to 0.912 ns at slow and 0.335 to 0.399 ns at
fast, below both windows' lower edges. Power was 9.1% idle and 60.7% partial of 49.51 mW full load.

The lockstep comparison written for review finding R25 then showed that change 2, with its registers in
dpc_stats, misses edges while the statistics clock is gated (R29), so build 3's RTL is not the grade's.
Build 4 (r17) has the fixes of R25 and R29 and the grade's own branch corrections.

Release 1.3 rebuilt
===================

The flow edits of this run (buffer_chain_limit, the chain removal in kit.tcl, cts.tcl and grt.tcl, and
the own checks' variables) changed the inputs of every Release 1.3 stage, so make rebuilt both of its
levels from synthesis. synth.v and final.odb of sarmiento_dpc and of sarmiento_dpc_eco1 came out equal
to r15's byte for byte (sha256). The two GDS files differ in 852 bytes of their headers' time stamps,
and KLayout's LayoutDiff found their layouts equal.

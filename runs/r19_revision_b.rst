.. ---------------------------------------------------------------------------
.. r19_revision_b.rst  144 MHz grade revision B: builds 1 to 4, probes
.. ---------------------------------------------------------------------------

=================================================
r19  144 MHz grade, revision B closure
=================================================

r19 built revision B of the 144 MHz grade (specification, section 11) at the pinned 7 threads. Each
build started from revision A's synthesis, floorplan and global placement (run r18), whose inputs the
revision does not change, and ran the stages from the scan stage on. Builds 2 and 3 ran in working
trees of commits acbdc12 to e65b68e; build 4 is build 3 with the ECO sizing step of commit dd2c16b,
which the release build of r20 runs from the start.

Build 1
=======

Build 1 placed clusters at a reach of 300 um, before the reach of section 11.2 was derived (40
clusters). A sign-off run of structure and equiv alone on its placed database stopped in Yosys: a tie
cell and its net had the same name (spare_c00_tie0), which no Verilog reader takes. The nets became
spare_cNN_tieK_net, and structure, equiv and gatesim then passed with the spares present. The build
was stopped when the reach of 720 um was set; on the way, the route stage stopped on ``lsort
-stable`` (Tcl 8.6 has no such option) and the enable step moved no register, because it compared
slack in ns with slack in seconds.

Build 2
=======

Build 2 has 12 clusters at the reach of 720 um, the decap cells, keep-outs on Metal2 to Metal5 and an
enable margin of 0.6 ns. The stages gave::

    spares          12 clusters, 348 spares, 96 tie cells; farthest register 515.4 um
    tree            setup +0.035   hold +0.100   6 registers beside a gate behind 7 pads;
                    window_active and arriving 0.151 and 0.106 ns earlier
    global route    setup -0.311   hold +0.142
    route           8,032 decap_4 and 45,520 decap_8; 0 markers
    routed          setup -0.593 (7 endpoints)   hold +0.072
    ECO repair      setup +0.025   hold +0.068

The ECO stage first stopped on the 348 spare outputs, which carry no net and so no parasitics, and its
sizing step on the spare flops, whose clock pins have no arrival. Both scripts now leave the spares out
(design review R33). Sign-off with --record then passed 29 checks and failed grid and ir: 840 supply
pins of the spares were on no net, because global_connect skips a dont_touch cell (R32). LVS passed all
the same, since the cells' rails abut the row's. The run took 35.4 minutes with 8 cores, its largest
process held 9.07 GB and the process group, sampled every 5 s, 8.73 GB. Its figures are the grade's
rows of runs/signoff.csv at the release commit (setup +0.025216 ns, hold +0.06849 ns, power 61.103 mW).

Build 3
=======

Build 3 connects the spares' supplies before marking them dont_touch, raises the enable margin to
1.0 ns and keeps fill off TopMetal1 too. The tree stage moved window_active and arriving 0.551 and
0.506 ns earlier and request_delay[1] by 0.130 ns::

    tree            setup +0.035   hold +0.100
    global route    setup -0.186   hold +0.140
    routed          setup -0.591 (12 endpoints)   hold +0.048
    ECO repair      setup +0.014   hold +0.044

The routed misses were the coarse gates' enables, as in revision A's builds. The ECO repair closed them.
The own clock check then failed on the sign-off extraction::

    CHECK clock_offset FAIL SRAM clock 0.648 to 1.009 ns early at slow, planned 0.6 to 1.0

u_line_buf1's clock led its registers by 1.009 ns, where the tree stage's estimate had given 0.93 ns.

Build 4
=======

The ECO sizing step now puts one pad buffer in front of the clock buffer of each SRAM that leads its
registers by more than 0.97 ns at slow, and then sizes the worst paths up. On build 3's repaired
database it gave::

    eco: u_coef_store.u_coef_bank0.u_macro clock 0.997 ns ahead, one pad buffer in front of ...
    eco: u_coef_store.u_coef_bank1.u_macro clock 0.983 ns ahead, one pad buffer in front of ...
    eco: u_line_store.u_line_buf1.u_macro clock 1.015 ns ahead, one pad buffer in front of ...
    eco: 3 cells on the worst paths sized up
    eco: after repair, flow extraction: setup 0.079 ns (0 endpoints under 0), hold 0.043 ns

A sign-off run of parasitics, slack and clocks alone passed (setup +0.079137 ns, hold +0.043242 ns),
and the own clock check passed with the SRAM clocks 0.647 to 0.917 ns early at slow and 0.296 to 0.395
ns at fast.

Fill probe
==========

``make grade-fill-probe`` grounds every fill shape of a final database and times it at every corner
(specification, section 11.4). The worst slack at slow in mode func, bare and grounded, is given in the
next table. Every other corner and mode stayed at least 0 with the fill grounded in every row.

=================================================  ==========  ==========  ========
Database and fill                                  Bare        Grounded    Ends < 0
=================================================  ==========  ==========  ========
Revision A (r18), fill as drawn                    +0.004548   -0.292596   11
Revision A, keep-out 2 um on Metal3 to Metal5      +0.004548   -0.084912   1
Revision A, keep-out 2 um on Metal2 to Metal5      +0.004548   -0.055620   1
Build 2, keep-out 2 um on Metal2 to Metal5         +0.025216   -0.006867   1
Build 2, keep-out 2 um on Metal1 to Metal5         +0.025216   -0.003755   1
Build 2, keep-out 4 um on Metal2 to Metal5         +0.025216   -0.002013   1
Build 3, keep-out 2 um on Metal2 to TopMetal1      +0.014369   +0.040481   0
Build 4, keep-out 2 um on Metal2 to TopMetal1      +0.079137   +0.077613   0
=================================================  ==========  ==========  ========

The keep-outs took fill within 2 um of the wires of the setup paths under 0.35 ns at slow (292 to 513
endpoints). The one endpoint left under 0 after build 2 was the enable of u_gate_b from window_active,
whose bare slack the fill could not spare, and build 3's earlier clock closed it. A wider spacing from
all other metal was tried first on revision A's ECO database and left out: at 1.2 um Metal1's fill fell
from 585,000 to 24,000 um2 and Metal2's from 694,000 to 553,000 um2, which puts both under the kit's 35%.
The probe's bare figures equalled sign-off's r18 figures at all 12 corners and modes on revision A.

Density probe
=============

``make grade-density-probe`` ran the kit's density deck on revision A's GDS, where Activ at 32.92% was
the only miss (TopMetal2 excepted), and on build 3's, where every rule passed: Activ 35.22% with its
800 um windows at 33.64 to 37.16%, GatPoly 24.55%, Metal1 37.92%, Metal2 36.09% (windows 27.03 to
47.68%) and Metal3 37.93%. The decap cells and the keep-outs together took Metal1 from revision A's
44.89% and Metal2 from 37.29%. Build 4's GDS is probed in the release record, r20.

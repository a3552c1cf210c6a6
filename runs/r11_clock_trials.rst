.. ---------------------------------------------------------------------------
.. r11_clock_trials.rst  Two clock-tree trials and a density probe
.. ---------------------------------------------------------------------------

=================================================
r11  Clock-tree trials and a density probe
=================================================

r11 holds two trials of the clock tree and one probe of the release layout's density. The trials
started from r08's placed database (the same as r10's) in a scratch folder, ran the flow from the tree
stage to the final database at 4 threads beside the release run r10 (the flow pins 8, so their figures
are not those that a clean build at 8 threads gives), and were judged with the project's clock report
on the flow's extraction and with the sign-off command's clocks, slack, electrical and power checks.

r11a: branch corrections measured again
=======================================

On r10, built with the per-branch corrections measured on the frozen RTL, the branch means lie 0.228 ns
apart at slow. r11a measured the corrections again on r08 (the balanced means of cts.log against
final_clock_slow.rpt: u_gate_a -0.141, u_gate_b +0.053, u_gate_upd +0.157, free -0.050 ns, against
-0.072, -0.036, +0.171, -0.035 before) and removed clock buffers that the balance leaves without a load
(10 here). Its results:

====================================================  ====================  ====================
Figure                                                r10                   r11a
====================================================  ====================  ====================
Branch means apart, slow (clock report)               0.228 ns              0.062 ns
Setup, hold at sign-off                               +0.077, +0.016 ns     +0.054, +0.032 ns
Hold delay cells (tree stage, global route) 642, 450              658, 397
Port skew at sign-off                                 0.392 ns              0.557 ns, FAIL
====================================================  ====================  ====================

The clocks check failed on port skew::

    fail port_skew/func/slow_1p08V_125C/clk: 0.55658 ns (at most 0.5), in_data[15]$_DFF_PN0_/CLK at 3.138, mean 2.582; 4 of 1813 port registers over

The four are ingress registers (in_data) at the west. Their clock comes through the same buffers in
r10 and r11a, and the difference is one net: the output of clknet_4_6_0_clock_free_regs_trunk_buffer_0
at (823, 393) um, which drives four far-load buffers, one at (1106, 30) um beside the reset synchronizer
and three 360 to 390 um north of it beside the ingress. The trunk step had placed one repeater toward
the centre of all four loads, so the net is a star of about 1 mm in two directions. Extracted, it is
0.168 pF in r10 and 0.411 pF in r11a, routed otherwise; the far-load buffer's stage then took
0.758 ns against 0.252 ns, and the ingress registers came 0.52 ns late.
Any routing change can do the same to such a net, so the cause is the trunk step, not the corrections.

r11b: repeaters for each group of far loads
===========================================

r11b groups the loads of each clock net by place (each group within 300 um of its first load) and gives
each group that lies more than 300 um from the driver its own repeaters toward the group's centre
(flow/clock_tools.tcl, repeat_clock_trunks). The root trunks of u_gate_b, u_gate_upd and the free
branch now get one chain for each of their two far loads, and many leaf nets one repeater per far
group. The corrections were r11a's. Its results, with the sign-off command's clocks, slack, electrical
and power checks (all four passed):

====================================================  ====================  ====================
Figure                                                r10                   r11b
====================================================  ====================  ====================
Setup, hold at sign-off                               +0.077, +0.016 ns     +0.139, +0.017 ns
Port skew, clock-pin slew at typical                  0.392 ns, 112 ps      0.304 ns, 79 ps
Power, clock power                                    49.80, 14.97 mW       50.98, 16.06 mW
Pad buffers of the balance                            429                   534
Hold delay cells (tree stage, global route) 642, 450              648, 484
Branch means apart, slow (clock report)               0.228 ns              0.205 ns
====================================================  ====================  ====================

The new trunks changed the tree, and with it the estimate's error on two branches: measured on r11b,
the corrections are u_gate_a -0.121, u_gate_b -0.076, u_gate_upd +0.156 and free +0.011 ns. u_gate_a's
and u_gate_upd's stayed within 0.02 ns of r11a's, u_gate_b's and the free branch's moved by 0.13 and
0.06 ns, so the branches that r11a balanced on the old tree came out 0.205 ns apart on the new one.
A clean build of the flow with the grouped trunks and r11b's corrections (r12,
runs/r12_grouped_trunks.rst) took them: its branch means came out 0.047 ns apart.

Density probe of r10
====================

The sign-off configuration leaves the kit's density rules out (the command's DRC notes that density
was not checked). A configuration outside the repository that includes the project's and adds
``[decks] density = true`` ran ``--only drc`` on r10's GDS (1,394 s) and failed 10 of 13 items. The
kit's density table for the block's whole area (3,289,342 um2):

==========  ========  ===============
Layer       Density   Kit's bounds
==========  ========  ===============
Activ       32.86%    35 to 55%
GatPoly     24.47%    at least 15%
Metal1      27.54%    35 to 60%
Metal2      26.95%    35 to 60%
Metal3      30.36%    35 to 60%
Metal4      34.35%    35 to 60%
Metal5      33.99%    35 to 60%
TopMetal1   41.68%    25 to 70%
TopMetal2   0%        25 to 70%
==========  ========  ===============

The 800 x 800 um window rules failed on Metal1 (4 windows), Metal2 (6) and Metal3 (1) under 25%.
TopMetal2 belongs to the chip and stays empty, so TM2.c cannot pass in the block, and the global rules
are the chip's to judge over the whole die; the window rules are local, and a chip fill cannot reach
inside the macro. The flow's fill is OpenROAD's density_fill with the platform's rules (2 x 5 um
shapes, 1.2 um apart and 1.0 um from other metal), where the kit's deck allows fill from 1 to 5 um
wide, 0.42 um apart and 0.42 um from other metal. No denser fill was tried, and the density rules stay
out of the sign-off configuration.

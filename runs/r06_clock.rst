.. ---------------------------------------------------------------------------
.. r06_clock.rst  Balanced clock branches and hold margins from measurement
.. ---------------------------------------------------------------------------

=========================================================
r06  Balanced clock branches, measured hold margins
=========================================================

r06 starts from r05's placed database (build of commit 0121b13, RTL 3c17330; synthesis, floorplan,
placement and scan were not run again) and runs the tree, input-port hold, global route, detailed route,
ECO and final stages with the clock and repair changes below, 8 threads, one OpenROAD session at a time.
The sign-off command was run for slack and clocks only (``signoff run signoff/sarmiento_dpc.toml --only
slack,clocks --out build/so_clock``), with its own extraction of every corner, and the own check
clock_offset on that extraction. DRC, LVS, power and the other checks were not run on r06.

The stages were run by ``make cts port_hold grt`` and ``make route eco final``. Every stage of the
Makefile hashes the whole of flow/sarmiento_dpc/setup.tcl, so an edit of its clock and repair settings
would have rerun synthesis and placement; the hash files of synth, floorplan, place and scan were
rewritten for the edited file and their outputs touched (those stages read none of the edited settings),
so that make started from r05's placed.odb.

Diagnosis on r05
================

- The branches were not balanced. On the sign-off extraction at slow the branch means were u_gate_a
  2.940, u_gate_b 2.560, u_gate_upd 2.779 and free 2.642 ns (0.381 ns apart); inside each branch the
  registers behind fine gates with deep trees of their own trailed the rest by up to 0.9 ns.
- The tree builder moves the driver of every root net it is given to the middle of that net's tree. It
  took the free branch's root buffer from beside the clk pin to (1,330, 726) um, so that the clk net ran
  730 um unbuffered from the pin (0.22 pF extracted, 0.32 pF in global route's estimate). Global route
  put the free branch 0.42 ns late at fast against the extraction, the gated branches 0.02 to 0.18 ns.
- That error made the global-route hold picture wrong by up to 0.44 ns in both directions on paths
  between the free and the gated branches, and the blanket 0.20 ns margin on top padded every short
  path: 4,336 hold cells at global route.
- Each repair stage's estimate against sign-off, endpoint by endpoint on the same netlist (hold at
  fast; sarmiento-dpc specification, section 7.3): placement 99th percentile +0.121 ns, global route +0.144
  ns (99.9th +0.287), input ports at fast alone +0.195 ns (95th). The input-port stage read the SDC
  before its parasitics, so the SDC's reference register for the input budgets was picked from arrivals
  without wires (rp_data[2], where sign-off picks u_egress.entries[835]); that moved port slack by up
  to 0.12 ns against sign-off.

Changes
=======

- flow/cts.tcl: the root buffers are held in place through the tree builder and put back beside the
  pin; the free branch's trunk then gets repeaters like the others (2 on clock_free).
- flow/cts.tcl, flow/clock_tools.tcl: branch balance (specification, section 7.1). Fine gates whose
  registers all trail their branch's 75th-percentile arrival by 0.15 ns or more take their clock from an
  earlier buffer of the branch within 300 um (9 gates); subtrees whose latest register leads that
  arrival by 0.10 ns or more get pad buffers (sg13g2_buf_2) in front of their driver; then each
  branch's mean, with the correction measured on the previous routed build, is brought to the latest
  mean with pad buffers at the coarse gate's CLK pin or in front of the free root buffer. 312 pad
  buffers in all.
- flow/cts.tcl: SRAM clock taps keep the nearest of up to four tries and trim the offset with the clock
  buffer's size and pad buffers, aiming at 0.70 ns within 0.02 ns on placement parasitics.
- flow/sarmiento_dpc/setup.tcl: hold_margin 0.05 to 0.12, port_hold_margin_ns 0.20 to 0.21,
  route_hold_margin 0.20 to 0.15, each from the measured percentile (setup.tcl and specification,
  section 7.3); the balance settings and the per-branch corrections.
- flow/port_hold.tcl: the SDC is read again after the parasitics, as sign-off reads it.
- flow/clock_report.tcl: per-branch arrival (min, mean, max) and, for every pair of branches with
  register paths, the skew of each endpoint's worst path, the distance between the means, the worst hold
  and setup slack and the skew that the paths can carry; an ideal-clock mode on a database without a
  tree gives the skew budget (specification, section 7.2). It reads the SDC again after the parasitics.

Builds
======

Three builds were routed. The first (r06a) had the branch balance without the pulls of late gates and
without corrections, hold_margin 0.12, port_hold_margin_ns 0.20 and route_hold_margin 0.15. Balanced to
0.095 ns on placement parasitics, it came out with u_gate_upd 0.28 ns behind the mean at sign-off slow,
and two SRAM clocks outside 0.6 to 0.8 ns (0.558 and 0.824, clock_offset FAIL). The second (r06b) added
the pulls, the corrections measured on r06a and the SRAM trim; its branch means at sign-off slow were
0.081 ns apart and clock_offset passed (0.620 to 0.742 ns). The third (r06c) is the committed flow: the
corrections measured on r06b and port_hold_margin_ns 0.21 from r06b's port figure; it built the same
tree as r06b. The figures below are r06c's unless stated.

==========================================  ====================  ====================  ==========
Figure                                      r05                   r06a                  r06b
==========================================  ====================  ====================  ==========
Hold cells (tree, input ports, global       557, 33, 4,336        795, 2, 357           656, 5, 273
route)
Branch means apart, sign-off slow           0.381 ns              0.370 ns              0.081 ns
Arrival span, sign-off slow                 2.285 to 3.518 ns     2.438 to 3.829 ns     2.339 to
                                                                                        3.319 ns
Port skew, sign-off slow                    0.473 ns              0.260 ns              0.327 ns
Setup slow, hold fast, sign-off             +0.132, +0.064 ns     +0.164, +0.022 ns     +0.192,
                                                                                        +0.063 ns
==========================================  ====================  ====================  ==========

Before and after
================

Arrivals are the latest rising arrival at each register's clock pin; skew is capture minus launch. The
branch figures come from flow/clock_report.tcl: at the tree stage on placement parasitics, at global
route on its parasitics, and on the sign-off extraction (build/so_clock/parasitics). Clock power is
report_power's clock group at slow on global-route parasitics with its default activity (the sign-off
power check, which simulates the workload, was not run on r06; r05's was 14.55 mW).

==========================================  ====================  ====================
Figure                                      r05                   r06
==========================================  ====================  ====================
Register arrival span, slow, tree stage     2.120 to 3.348 ns     2.223 to 3.250 ns
Register arrival span, slow, global route   2.249 to 3.606 ns     2.329 to 3.193 ns
                                            (1.357)               (0.864)
Register arrival span, slow, sign-off       2.285 to 3.518 ns     2.337 to 3.291 ns
                                            (1.233)               (0.954)
Branch means, slow, sign-off (a, b, upd,    2.940, 2.560, 2.779,  2.712, 2.715, 2.627,
free)                                       2.642 ns              2.707 ns
Branch means apart, global route, slow      0.509, 0.493 ns       0.253, 0.091 ns
and fast
Branch means apart, sign-off, slow and      0.381, 0.165 ns       0.088, 0.025 ns
fast
Largest skew on a path between two          1.118, 0.854 ns       0.728, 0.312 ns
branches, global route, slow and fast
Largest skew on a path between two          0.932, 0.529 ns       0.707, 0.293 ns
branches, sign-off, slow and fast
Hold cells: tree, input ports, global       557, 33, 4,336        656, 10, 273
route                                       (4,926 in all)        (939 in all)
Clock power, global route, slow             8.87 mW               9.52 mW
Clock nets, pad buffers                     2,721, none           3,034, 312
Port skew, sign-off, slow, typical, fast    0.473, 0.363,         0.316, 0.182,
                                            0.298 ns              0.115 ns
Clock-pin slew at typical                   104 ps                107 ps
SRAM clock offset, slow (own check)         0.630 to 0.783 ns     0.611 to 0.742 ns
Setup slack, slow: tree, global route       +0.027, +0.101 ns     +0.064, +0.017 ns
after repair
Hold slack, fast: tree, global route        -0.003, +0.164 ns     +0.108, +0.144 ns
after repair
Setup slack, sign-off slow, typical, fast   +0.132, +2.070,       +0.251, +2.056,
                                            +2.733 ns             +2.705 ns
Hold slack, sign-off fast, typical, slow    +0.064, +0.092,       +0.074, +0.134,
                                            +0.074 ns             +0.231 ns
==========================================  ====================  ====================

The tree-stage and global-route slacks are the stages' own reports (both corners in one session, test
pins free); the sign-off slacks are the same in both modes. The hold cells fell by 81%, 3,987 cells,
with the same total power on the estimate (41.2 mW), as the clock group rose by 0.65 mW (7%) with the
pad buffers and trunk repeaters and the combinational group fell by 0.7 mW. Global route's own setup
figure after repair fell to +0.017 ns (r06b: +0.132 ns; read again from grt.odb in a session of its own,
u_stats.residual[3] at -0.006 ns), while sign-off setup rose to +0.251 ns; the worst setup path at slow is again the gate enable
line_waiting_age[0] to _27634_. The worst hold path at fast is now the SRAM input
u_coef_store.u_coef_bank0 A_DIN[3] (+0.074 ns), whose SRAM clock leads its registers by the least,
0.611 ns; the cross-branch paths of r05, u_correct.xa_data to u_update.error_magnitude and timeout to
u_repair.release_count, are no longer among the five worst.

Skew between communicating branches
===================================

At fast on the sign-off extraction, the largest skew (later capture) of any endpoint's worst path
against the hold budget of specification section 7.2:

==========================  ========  ==========  ==========
Launch to capture           Budget    r05         r06
==========================  ========  ==========  ==========
free to u_gate_a            0.227     0.259       0.155
free to u_gate_b            0.273     0.261       0.172
free to u_gate_upd          0.307     0.243       0.232
u_gate_a to free            0.527     0.147       0.208
u_gate_a to u_gate_b        0.177     -0.044      -0.005
u_gate_a to u_gate_upd      0.175     0.286       0.196
u_gate_b to free            0.192     0.353       0.068
u_gate_b to u_gate_a        0.255     0.171       0.095
u_gate_upd to u_gate_a      0.366     0.270       0.135
==========================  ========  ==========  ==========

In r06 one pair, u_gate_a to u_gate_upd, is over its budget, by 0.021 ns, against three in r05 (by
0.032, 0.111 and 0.161 ns). The excess lies inside the branches (u_gate_upd's registers behind its fine
gates); the two branches' means are 0.019 ns apart at fast.

Hold margins re-measured
========================

The measurement of section 7.3 of the specification on r06's second and final builds gave for the
placement estimate 0.114 and 0.107 ns (99th percentile), for global route 0.146 and 0.135 ns (99.9th:
0.184 and 0.166, against 0.287 in r05), and for the input ports 0.208 and 0.133 ns (95th), all within
the margins 0.12, 0.15 and 0.21 ns.

Stage times of r06c: cts 306 s, port_hold 55 s, grt 90 s (390 s in r05, which repaired 4,336 hold
cells), route 830 s, eco 31 s, final 26 s.

Open after this run
===================

- The registers behind the fine gate _27637_ (shadow_shift_offset, shadow_target, shadow_settle) trail
  the free branch's mean by 0.4 to 0.6 ns at slow: that gate's own tree is five levels deep and no
  earlier buffer of the free branch lies within 300 um of it. They set the latest arrival.
- clock_branch_correction_ns comes from the previous routed build; r06c's own measurement gives
  u_gate_a -0.048, u_gate_b -0.046, u_gate_upd +0.154 and free -0.032 ns, for the next change of the
  tree. A change of the RTL or the placement moves these figures, so they are to be measured again then.
- A planned RTL change gives each coarse gate's enable a flop beside the gate. The gate-input pad
  buffers (four at u_gate_b, two at u_gate_upd, none at u_gate_a, the latest
  branch) give those enables about 0.4 and 0.2 ns more time at slow.
- DRC, LVS, power, IR drop, the other own checks and the whole sign-off command were not run on r06,
  and the lockup latches were not counted.

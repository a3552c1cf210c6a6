.. ---------------------------------------------------------------------------
.. r05_make_signoff.rst  make signoff from a clean checkout, timing closed
.. ---------------------------------------------------------------------------

===================================================
r05  make signoff from a clean checkout
===================================================

``make signoff`` was run in a fresh clone of commit 0121b13 with an empty build folder and 8 threads,
nothing else running beside it but a CI run of ``.ci/run`` in another clone for its first seven minutes.
The clone was moved to commit cfadfe4 before the own checks ran; that commit changes only the floorplan
check (scan chains through the AND in front of scan_out), which no stage reads. The flow is that of
commit 30aff40, the RTL that of commit 3c17330. The whole run took 64.7 minutes.

Changes against r04
===================

- port_hold: a stage after the tree that loads the fast corner alone, once for each mode's SDC, and
  gives each input with less than 0.20 ns of hold slack the least delay cell that meets it in place of
  its input buffer, with up to two more behind it. Here it changed 22 inputs in func (5 cells added)
  and 5 scan_in pins in shift (1 added); scan_in[0] started at -0.189 ns.
- repair_design at the tree and at global route buffers nets longer than 400 um: 1,233 buffers on 836
  nets at the tree.

Stages
======

=========================  ==========  ==============================================================
Stage                      Time (s)    Notes
=========================  ==========  ==============================================================
synth                      24
floorplan, place, scan     75          8 chains of 865 and 866 flops, 304 lockup latches
cts                        132         28 trunk repeaters, 557 hold cells, setup +0.027 ns, hold -0.003
                                       ns on placement parasitics
port_hold, func and shift  198
grt                        390         setup -0.619 ns before repair, +0.101 ns after; 4,336 hold
                                       cells, hold +0.164 ns; no overflow
route                      984         5 antenna nets after the first route, none after one repair
                                       round
eco, final, gds            76          flow extraction: setup +0.441 ns, hold +0.050 ns
=========================  ==========  ==============================================================

Sign-off
========

The sign-off command ended SIGNOFF FAIL with 27 checks passed; lock was not applicable in the clone,
which lies outside the project's folder. Its failures were the pending rows for setup at slow and for
capacitance, since nothing failed under them any more, and record, whose figures had moved (setup slack
+0.132 against -0.582 ns, cell area 0.834 against 0.816 mm2, 11 exceptions against 12). DRC (0
markers, 1,542 s), LVS (10 of 10 items), antenna, hold, slew and capacitance passed.

==========================================  ====================  ====================
Sign-off figure                             r04                   r05
==========================================  ====================  ====================
Setup slack, slow, typical, fast            -0.009, +1.983,       +0.132, +2.070,
                                            +2.672 ns             +2.733 ns
Hold func, slow, typical, fast              +0.040, +0.049,       +0.074, +0.092,
                                            -0.007 ns             +0.064 ns
Hold shift, slow, typical, fast             +0.040, +0.011,       +0.074, +0.092,
                                            -0.028 ns             +0.064 ns
Antenna nets over 200                       0                     0
Capacitance and slew                        8 and 6 pins over     met
Port skew                                   0.432 ns              0.473 ns (limit 0.5)
Clock-pin slew at typical                   105 ps                104 ps
Clock latency, slow, typical, fast          2.51 ns at slow       2.564, 1.582, 1.037 ns
Power, clock power                          57.09, 14.58 mW       57.71, 14.55 mW
IR drop                                     0.95%                 0.87% (10.5 mV)
Placed cells, cell area, utilization        35,172, 0.810 mm2     36,486, 0.834 mm2, 58.7%
Wire length, vias                           2.456 m               2.469 m, 282,456
==========================================  ====================  ====================

The worst setup path at slow is a clock-gating check, line_waiting_age[0] to the gate _27634_
(+0.132 ns); the worst hold is u_correct.xa_data[4] to u_update.error_magnitude[4] at fast (+0.064
ns). runs/excerpts/r05_worst_paths.txt has five paths for each check, mode and corner.

Own checks
==========

reset_xcheck passed (no unknown output in the netlist, with scan_out gated), as did gating_share
(98.8% of 6,926 flops behind 242 gates), clock_offset (SRAM clocks 0.630 to 0.783 ns early at slow),
no_topmetal2 and scan_shift (eight chains of 865 and 866 flops flushed). power_phases failed: partial
load 66.8% of the full-load cell power of 48.21 mW (limit 65%), idle 7.2%. final_layout failed on
scan_chains and scan_ends: the floorplan check followed chain links through at most six repeaters, and
this database has more between some stages (input buffer, port hold cells, long-net repeaters, hold
cells). With the bound at 32 (commit 08da560) it passes on the same database, 29 of 29 verdicts.

Sign-off again on the same build
================================

signoff/pending lost its setup and capacitance rows and reset_xcheck's row (commit 08da560), and
runs/signoff.csv was renewed from this build by ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,record --record`` (commit f32e9b5). The whole
sign-off command was then run from the project's folder on the same build with those files, and its
last line was::

    SIGNOFF PASS sarmiento_dpc: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of the make signoff run above (setup +0.13171 ns, hold +0.063865 ns, power
57.708 mW, 43,762 timed endpoints), and lock and record passed.

``make views`` on this build wrote the LEF, Liberty at slow and fast, SPEF, netlist, SDC and GDS, with
the antenna areas of commit 7d193f4 on all 64 signal pins of the LEF.

What follows
============

The partial-load power ratio is the one target that stays open; its causes are in signoff/pending.

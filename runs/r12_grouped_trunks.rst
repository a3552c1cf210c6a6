.. ---------------------------------------------------------------------------
.. r12_grouped_trunks.rst  Clean build of the grouped-trunk clock tree
.. ---------------------------------------------------------------------------

=================================================
r12  Clean build of the grouped-trunk clock tree
=================================================

r12 is ``make signoff`` from a fresh clone of commit 1af5fde with an empty build folder at 8 threads
(55.0 minutes). The commit adds to Release 1.1's flow what the trial r11b tried: clock trunk repeaters
for each group of far loads (flow/clock_tools.tcl, repeat_clock_trunks), the removal of clock buffers
that the balance leaves without a load, branch corrections measured on r11b (u_gate_a -0.121, u_gate_b
-0.076, u_gate_upd +0.156, free +0.011 ns) and a current date on the ECO stage's copy. runs/signoff.csv
held r11b's figures.

Result
======

The sign-off command ended::

    SIGNOFF FAIL sarmiento_dpc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

with the one failure in the record check::

    fail excepted_endpoints: 15780, recorded as 15778 (within 0.02)

Every other check passed, DRC (1,403 s) and LVS among them, and so did every own check. The record had
come from the 4-thread trial, and a count must match exactly; r10's build, whose tree differs, counted
15,780 too. runs/signoff.csv was then written from r12 (``--only bench,size,placement,routing,power,
slack,exceptions,constrained,corners,sdc --record``), and the flow goes on to r13 with the denser fill.

Up to the placed database (synth.v, floorplan.odb, global.odb, placed.odb, scan_chains.txt) r12 is r10
byte for byte; from the tree on it differs, as the flow does.

==========================================  ====================  ====================
Sign-off figure                             r10                   r12
==========================================  ====================  ====================
Setup slack, slow, typical, fast            +0.077, +1.550,       +0.114, +1.578,
                                            +2.390 ns             +2.414 ns
Hold, slow, typical, fast                   +0.229, +0.115,       +0.224, +0.136,
                                            +0.016 ns             +0.076 ns
Port skew, clock-pin slew at typical        0.392 ns, 112 ps      0.250 ns, 72 ps
Clock latency, slow, typical, fast          2.536, 1.596,         2.608, 1.641,
                                            1.076 ns              1.107 ns
Power, clock power                          49.80, 14.97 mW       51.04, 16.11 mW
IR drop                                     1.67% (20.0 mV)       1.65% (19.8 mV)
Placed cells, cell area, utilization        33,224, 0.781 mm2,    33,502, 0.785 mm2,
                                            57.1%                 57.2%
Wire length, vias                           2.455 m, 267,251      2.468 m, 268,398
==========================================  ====================  ====================

====================================================  ====================  ====================
Clock tree and own checks                             r10                   r12
====================================================  ====================  ====================
Branch means apart, slow (clock report)               0.228 ns              0.047 ns
Trunk repeaters, balance pad buffers                  57, 429               111, 538
Hold delay cells (tree stage, global route) 642, 450              674, 184
SRAM clock offset, slow                               0.646 to 0.734 ns     0.689 to 0.733 ns
Partial-load, idle power (own check)                  60.9%, 8.8%           61.7%, 9.6%
Scan chains, lockup latches                           851 to 893, 244       851 to 893, 244
====================================================  ====================  ====================

The corrections measured on r11b held: the branch means, 0.205 ns apart in r11b, came out 0.047 ns
apart, and global route's hold repair added 184 delay cells where r10's added 450. Hold at fast rose
from +0.016 to +0.076 ns, setup at slow from +0.077 to +0.114 ns, port skew fell from 0.392 to 0.250 ns
and the clock-pin slew from 112 to 72 ps. The price is 1.14 mW of clock power (+7.6% of it, +2.5% of the
block), which raises the partial-load ratio by 0.8 points to 61.7% against the 65% limit.

The worst setup path at slow is still m_axis_tready to a FIFO entry (u_egress.entries[905], +0.114 ns).
The worst hold at fast is now timeout[11] to u_repair.release_count[11] (+0.076 ns), a path between the
bands.

.. ---------------------------------------------------------------------------
.. r14_eco1.rst  ECO 1 on Release 1.2's database: cases, edit, routing, sign-off
.. ---------------------------------------------------------------------------

=================================================
r14  ECO 1, settling count restart
=================================================

r14 developed ECO 1 (specification, section 9.1) on a copy of r13's build folder, whose databases are
those that ``make signoff`` rebuilds for Release 1.2 (commit 2b2a10c). Each step below ran in that
folder at the pinned 8 threads; the final database of the last ECO run is the one that runs/signoff.csv
records under sarmiento_dpc_eco1.

Cases first
===========

The cases of the change were written from the specification's new text, first as
two runs of their own, and run on Release 1.2's RTL and on the patched RTL. Release 1.2's RTL failed
both, and the defects run, whose expected flags the change moves::

    settle_restart   ERROR: edge 8901: reply beat 22: got data 0006 ..., expected data 0002 ...
    settle_saturate  ERROR: edge 545042: reply beat 16: got data 0006 ..., expected data 0002 ...
    defects          ERROR: edge 34587: reply beat 80: got data d76b ..., expected data 576b ...

The first is the STATUS read after an open-belt line with statistics clear at a count equal to SETTLE
(STATUS[2] set where the change clears it), the second the STATUS read after the line with statistics
clear at a count of 255, the third a table read whose flag bit Release 1.2 sets three lines early. On
the patched RTL all fourteen runs passed. The same stimuli through Release 1.2's model gave byte-equal
stimulus files, and Release 1.2's RTL passed their Release 1.2 expectations, so each failure comes from
the change alone.

The sign-off bench allows twelve runs, so the two runs were joined to the defects run, each part
starting with its own reset; the generator checks that each part's replies are those that it gives
alone. The review that followed found that the regenerated defects part read back four defects
unflagged (design review, R21); its SETTLE write went from 6 to 3, after which its table reads equal
Release 1.2's. The joined run fails on Release 1.2's RTL at its first output line judged too early::

    defects  FAIL  BENCH FAIL: 10 errors, first: edge 32499: line 13 position 0: got data 7ead ...,
                   expected data 7fb0 ...

and the configuration's fault release_settling_count, which reverts the RTL patch in the copy, must
fail the bench at every sign-off run.

Changed logic
=============

The patched copy synthesises to 21,371 cells against Release 1.2's 21,138: ABC maps the whole flat
design again, so the two netlists differ far from the change, and no structural comparison of them
finds it. eco/eco1_changes.tcl instead elaborates each module of a patched file from both RTLs and
compares them register by register::

    changed u_stats.settle_count[0] ... changed u_stats.settle_count[7]
    module dpc_stats (u_stats): 5408 points, 8 unproven

The edit (eco/eco1.tcl) stops unless these are exactly the eight bits that it changes. The resynthesised
netlist is files.synth of the ECO's configuration, against which equiv proves the edited layout.

Edit and placement
==================

The count's clock gate _27507_ is enabled by the NOR _26816_ of the full count (_10309_) and the
inverted end of an open-belt line. u_stats.statistics_enable drives 7 of its 8 loads, so the new loads
go on its buffered copy net12397 (5 loads, 7 after the edit). Ten cells were added and legalized with
every released cell locked::

    eco1_statistics_buffer   sg13g2_buf_2   at (1494.24, 873.18), 1.00 um from its load
    eco1_settle_next_0       sg13g2_and2_1  at (1500.96, 869.40), 3.84 um from its load
    ...
    eco1_settle_full         sg13g2_and2_1  at (1463.52, 861.84), 1.92 um from its load
    eco1: 10 cells added, 33499 released cells locked

Routing
=======

Twenty nets were routed: the eight D nets and _10309_, whose terminals changed, net12397, and the ten
new nets. The first attempts did not converge or rewrote the clock tree:

=====================================================  ==================================================
Attempt                                                Result
=====================================================  ==================================================
Released database as read                              3,824 router violations after the first iteration
                                                       (3,453 Metal1 spacing), 3,815 after the second,
                                                       all on clock nets at their pins; stopped
The same from routed.odb, before the metal fill        3,824 and 3,815: the fill is not the cause
Clock nets' non-default rules taken off                16, 6, 8, 0 violations in 3.7 minutes; sign-off's
                                                       frozen check counted 592 rerouted nets, the clock
                                                       nets whose tapered pin segments lost their mark
Rules put back after routing                           The router had written every clock net back
                                                       without its taper marks
Rules' spacing set to the layers' own while routing    0 violations; every clock net written back with
                                                       its rule on the tapered pin segments (604 nets
                                                       differ from Release 1.2's DEF)
Spacing as above, and the clock nets' wires kept       0 violations; 590 clock nets given their released
aside as unattached copies and put back                wires back; 14 released nets differ (the ten
                                                       touched ones and four neighbours near the new
                                                       cells)
=====================================================  ==================================================

The CTS rules double the spacing of the clock nets, and the released wires step down to the default
rule at each pin (tapered segments). Read back from the database, the router holds the tapered
segments to the doubled spacing, so it flags them against the rails and pins, and it writes back every
net that it reads. The last row is the ECO stage as committed. New wires keep the kit's spacing from
the clock wires, and the doubled spacing is not held for them; sign-off's DRC passes.

Sign-off runs
=============

========  ===================================================================================================
Run       Result
========  ===================================================================================================
s1        rtl, structure, equiv and crossings could not read the netlist: a cell and a net were both named
          eco1_settle_full, which Yosys refuses. The nets were renamed.
s2        28 passed; power and ir could not find the workload run, whose name now carries the case folder of
          the copy (the workload is given by its plusargs since); goals failed on nets_rerouted 592 (at most
          40) with the rules taken off; record had no rows
s3        SIGNOFF PASS, 31 passed (``--record``: 20 figures written to runs/signoff.csv under sarmiento_dpc_eco1)
========  ===================================================================================================

s3 ended::

    PASS  frozen       6 of 6 items passed, 192 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 11 s
    SIGNOFF PASS sarmiento_dpc_eco1: 31 passed; not applicable: rebuilt, levels, record

with ``cells_added=10 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25``. equiv proved
the edited layout against the resynthesised patched RTL (6 of 6 items), rtl against the patched RTL,
and both faults failed the bench as they must: the bank assertion planted in the copy, and Release
1.2's settling count put back into it. The own checks on the ECO's database all passed, with the
figures of r13 to the digit shown (runs/r13_release.rst), the reset simulation running the patched RTL.
The figures against Release 1.2's database (r13) are given in the next table.

==========================================  =====================  ====================
Figure                                      r13 (Release 1.2)      r14 (ECO 1)
==========================================  =====================  ====================
Cells added, removed, resized, moved        not applicable         10, 0, 0, 0
Nets rerouted                               not applicable         25: the edit's 20 and
                                                                   neighbours that the
                                                                   router moved
Setup slack, slow, typical, fast            +0.114145, +1.577674,  +0.114118, +1.577676,
                                            +2.413985 ns           +2.413959 ns
Hold, slow, typical, fast                   +0.223944, +0.13574,   equal,
                                            +0.075869 ns           +0.075878 ns at fast
Port skew                                   0.24966 ns             0.24963 ns
Clock-pin slew at typical                   72.3 ps                72.3 ps
Power, clock power                          51.0404, 16.1115 mW    51.0406, 16.1116 mW
IR drop                                     1.65% (19.8 mV)        1.65% (19.8 mV)
DRC markers, LVS                            0, pass                0, pass
Synthesised cells, placed cells             21,138, 33,502         21,371, 33,512
Cell area, utilization                      784,652 um2, 57.18%    784,743 um2, 57.19%
Wire length, vias                           2.4677 m, 268,398      2.4680 m, 268,443
==========================================  =====================  ====================

The worst paths are those of r13 (runs/excerpts/r13_worst_paths.txt): the edit's paths, from the
settling count and statistics_enable to the count's D pins and its clock gate's enable, are short and
none is near the worst. The ECO stage takes 3.7 minutes, of which detailed routing is most; the
sign-off run of the ECO's configuration took 26 minutes, 25 of them in DRC.

Views
=====

``make eco-views`` wrote the twelve views of the ECO's database, and its hand-off check passed 7 of
7 items; ``make eco-views-trial`` passed. Against Release 1.2's views of the same build, the LEF is
equal byte for byte, the SDC and SRAM current views differ in their title line only, and the four
Liberty views differ in 17, 12, 58 and 46 values by at most 0.06 ps and in the area by 0.25 um2
(integration notes, section 11). The first views run stopped because the own checks' scripts kept
their work under build/checks whatever the database, so the ECO's power check had put its activity
where Release 1.2's SRAM current view reads it; they now keep it under the checks folder of their
database.

Not checked
===========

The ECO region was not simulated at gate level with delays; gatesim ran both netlists with the bench's
runs without delays. The restored clock wires are guarded by their count of segments and vias, not by
a shape comparison; sign-off's routing, DRC and LVS checks passed on the result.

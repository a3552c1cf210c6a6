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

The cases of the change were written from the specification's new text by a second author, first as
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
s3        see below
========  ===================================================================================================

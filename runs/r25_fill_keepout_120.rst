.. ---------------------------------------------------------------------------
.. r25_fill_keepout_120.rst  The 120 MHz grade's fill kept away from its thinnest paths
.. ---------------------------------------------------------------------------

=================================================================
r25  The 120 MHz grade's fill kept away from its thinnest paths
=================================================================

r25 ran the 120 MHz grade's final stage again, in the working build folder, with the fill keep-out
rule that the 144 MHz grade's final stage already held (specification, section 11.4). Nothing before
the final stage changed, so the stages from synthesis to the ECO were not run again: their databases
are r22's. The 144 MHz grade was not built again (see "Not run").

Cause
=====

The 120 MHz grade's final stage drew density fill beside every wire. On r22's final database, which
Release 1.6 holds, ``make fill-probe`` timed the block with its 692,738 fill shapes as grounded metal
and lost 0.272 ns of setup at slow, to -0.261 ns on 8 endpoints, the first the enable of the coarse
gate u_gate_a from u_reset_sync.second_stage (run r23, runs/excerpts/r23_fill_probe_120.txt). Release
1.5 had stated -0.034 ns for the same probe on its 120 MHz layout. The new layout's thinnest setup
paths at slow are the coarse gates' enables, long wires that the fill beside and above them loads.

Change
======

Commit a83dd6e sets the rule in the block's setup (flow/sarmiento_dpc/setup.tcl), which the 144 MHz
grade's setup sources, and takes the grade's own copy of the same three settings out. After the ECO,
the final stage collects the nets of every setup path under 0.35 ns at slow on the ECO's slow
extraction, draws the fill, and removes every fill shape on Metal2 to TopMetal1 within 2 um of one of
those nets' wires, on the wire's layer or the layers above and below it (flow/final.tcl,
flow/fill_keepout.tcl). The rule reaches every endpoint under 0.35 ns, not only the eight that failed.

The final stage's log::

    fill: 184 setup endpoints under 0.35 ns at slow, 261 nets on their paths
    fill: 28218 fill shapes removed within 2.0 um of the thinnest paths' wires

The new final.odb is byte for byte the copy that ``make keepout-trial`` wrote in r23 (sha256
635f6f58...), since both apply the same rule to the same ECO database; the trial read sign-off's slow
extraction and the final stage reads the ECO's, and both found the same 261 nets. The trial's
material moved to eco/ (eco/keepout.mk, eco/keepout_trial.tcl) and runs at commit 29798f0.

Stage hashes
============

The setup file is an input of every stage, but only the final stage reads the three settings. The
stored input hashes of the stages from synthesis to the ECO were rewritten by hand for the new setup
files of both grades, after a comparison showed that the setup files were the only inputs that had
changed; their databases stayed r22's and r23's. The release run r26 built every stage of both grades
from an empty build folder.

Results
=======

Sign-off (``signoff run signoff/sarmiento_dpc.toml --record``, 8 cores, 1,573 s, largest process 7.5
GB) ended SIGNOFF PASS with 30 checks passed and frozen, rebuilt, levels and record not applicable.
Its figures equal r22's, and runs/signoff.csv did not change: setup +0.010997 ns at slow, hold
+0.001509 ns, 50.924 mW, 21,561 synthesized cells. The sign-off extraction leaves the floating fill
out (specification, section 11.4), so the keep-outs change no sign-off figure.

``make fill-probe`` passed (runs/excerpts/r25_fill_probe_120.txt): 664,520 fill shapes tied to ground,
net capacitance at typical 389.854 pF bare and 427.334 pF grounded (431.697 pF in r23)::

    Corner   Mode   Check         Bare    Grounded  Difference Ends < 0
    slow     func   setup    +0.010997   +0.047746   +0.036749        0
    slow     func   hold     +0.230440   +0.280339   +0.049899        0
    typical  func   setup    +1.671574   +1.646932   -0.024642        0
    fast     func   hold     +0.001533   +0.017872   +0.016339        0
    PASS fill_probe: every slack with the fill grounded is at least 0

Every corner and mode is at least 0 with the fill grounded, against -0.261 ns before and the -0.034 ns
that Release 1.5 stated. The worst grounded path at slow is the residual path of the bare timing,
u_correct.product[34] to u_stats.residual[2]. Its slack rose with the fill grounded, because the
grounded fill delays its capture clock more than its data. Neither figure bounds the path's setup with
floating fill from below: floating fill loads each wire less than grounded fill, and the worst case,
the data loaded as by grounded fill and the capture clock as by none, is not timed by the probe.

That case was timed once by hand, as a worked case with no kept test. A short script wrote a slow SPEF
whose clock nets (every net with a clock pin on it, by OpenSTA: 3,445 nets on the 120 MHz grade and
3,366 on the 144 MHz grade's r23 database) came from the probe's bare extraction and every other net
from its grounded one, and scripts/fill_probe.tcl timed it in mode func; the converse SPEF, clock nets
grounded and the rest bare, was timed at fast for hold. The bare and grounded SPEFs timed in the same
sessions gave the probe's own figures to the last digit::

    Grade     Corner  Check  Bare       Grounded   Data grounded, clocks bare  Clocks grounded, data bare
    120 MHz   slow    setup  +0.010997  +0.047746  -0.010795 (2 endpoints)
    120 MHz   fast    hold   +0.001533  +0.017872                              +0.012582
    144 MHz   slow    setup  +0.045434  +0.015193  -0.003739 (1 endpoint)
    144 MHz   fast    hold   +0.047710  +0.063985                              +0.051681

On the 120 MHz grade the worst mixed path is the residual path, u_correct.product[34] to
u_stats.residual[2]; on the 144 MHz grade u_stats.msq_value[1] to u_stats.row_sum[20]. Both are below
0 and above the -0.034 ns that Release 1.5 stated for grounded fill. This is listed as a weakness
(release notes, section 9.4).

The density probe on the new GDS (runs/excerpts/r25_density_120.txt, 816 s) passed every metal rule:
Metal2 37.13% and Metal3 38.59% over the block (the kit's bound is 35 to 60%), every 800 um window of
Metal1 to Metal5 at 30.12% or more. The Activ global rule fails at 32.89% against 35%, as on every
120 MHz layout since r13: that grade has no decap cells, and the chip's fill covers it (integration
notes, section 1). TopMetal2 is excepted, since it belongs to the chip.

The own checks ran twice. The first run timed the clock offset on a nominal extraction of its own:
the stage hashes had been rewritten after the sign-off run wrote its parasitics, which left final.odb
newer than them, and the checks take sign-off's parasitics only when they are newer than the database.
final.odb's sha256 was unchanged (635f6f58...), so the parasitics' dates were set anew and the checks
run again: 7 of 7 passed, with r22's figures (SRAM clocks 0.680 to 0.742 ns early at slow and 0.289 to
0.319 ns at fast, partial load 62.6%, gating 98.7%, chains 852 to 905 flops, final layout 29 of 29).

``make block-views`` wrote the 13 views, and the hand-off check passed 8 of 8 items. Against
Release 1.6's views of r22 (sha256), final.gds differs, the two SPEF views differ in their date line
alone, and the LEF, the netlist, the four Liberty views, the two SDC views and the SRAM current file
are equal. ``make block-views-trial`` passed: worst func setup through the model +0.276 ns at slow and
+2.454 ns at fast, hold +0.463 and +0.149 ns, against the block's own +0.011 and +2.453 ns setup and
+0.230 and +0.0015 ns hold.

Not run
=======

The 144 MHz grade's layout was not built again in the working folder. Its setup file lost the three
keep-out settings that it now takes from the block's, with the same values, so its stages read the
same settings as before; r26 rebuilt it from an empty build folder and compared its databases with
r23's.

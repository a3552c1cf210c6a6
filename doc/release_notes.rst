.. ---------------------------------------------------------------------------
.. release_notes.rst  Releases of the block and their known weaknesses
.. ---------------------------------------------------------------------------

=============================
sarmiento-dpc release notes
=============================

1. Releases
===========

sarmiento-dpc is released as one hard macro on IHP SG13G2 in two speed grades with the same function,
outline and pins: the 120 MHz grade (8.333 ns) and the 144 MHz grade, sarmiento_dpc_144 (6.944 ns).
Each release is one commit, built by one run in a fresh clone with an empty build folder: ``make
signoff``, then ``make views``, ``make views-trial`` and a run of the sign-off command with
``--release`` on the release's own configuration (sarmiento_dpc up to Release 1.2, sarmiento_dpc_eco1
in Release 1.3, sarmiento_dpc_144 in Release 1.4 and 1.5, and both sarmiento_dpc and sarmiento_dpc_144
in Release 1.6 and 1.7). A configuration is signed off only where the sign-off command ends SIGNOFF PASS.

The releases are listed in the next table.

=======  ========  ===  ==================================  ============  ================================
Release  Commit    Run  Configurations                      Clock         Sign-off
=======  ========  ===  ==================================  ============  ================================
1.0      109c60d   r08  sarmiento_dpc                       120 MHz       SIGNOFF OPEN, and SIGNOFF FAIL
                                                                          under ``--release``
1.1      119e7b5   r10  sarmiento_dpc                       120 MHz       SIGNOFF PASS
1.2      2b2a10c   r13  sarmiento_dpc                       120 MHz       SIGNOFF PASS
1.3      5a3423c   r15  sarmiento_dpc, sarmiento_dpc_eco1   120 MHz       SIGNOFF PASS
1.4      a204805   r18  sarmiento_dpc, sarmiento_dpc_eco1,  120 and       SIGNOFF PASS
                        sarmiento_dpc_144                   144 MHz
1.5      d9d18a4   r21  sarmiento_dpc, sarmiento_dpc_eco1,  120 and       SIGNOFF PASS, and the grade
                        sarmiento_dpc_144 (revision B)      144 MHz       under ``--release``
1.6      bcaae24   r24  sarmiento_dpc, sarmiento_dpc_144    120 and       SIGNOFF PASS, and both under
                                                            144 MHz       ``--release``
1.7      a83dd6e   r26  sarmiento_dpc, sarmiento_dpc_144    120 and       SIGNOFF PASS, and both under
                                                            144 MHz       ``--release``
=======  ========  ===  ==================================  ============  ================================

Releases 1.4 and 1.5 hold Release 1.3 as their 120 MHz grade, and Release 1.5 holds revision B of the
144 MHz grade (section 7). The 120 MHz grade's figures are those of Release 1.3's release run r15 (the
ECO's database), which r18, r20 and r21 rebuilt byte for byte, and Release 1.2's r13 figures equal
them at the precision shown but for size.

Release 1.6 holds the RTL with three functional changes after Release 1.5 (section 8). Both grades
are new layouts of it: the 120 MHz grade of run r22, and the 144 MHz grade of run r23 with a seventh
speed change. r24 rebuilt both byte for byte from a clean clone of commit bcaae24. ECO 1's material,
which the RTL no longer needs, stays in eco/ and runs at commit d9d18a4, Release 1.5.

Release 1.7 keeps Release 1.6's RTL and layouts up to the ECO, and the 120 MHz grade's final stage
keeps its metal fill away from the thinnest setup paths, as the 144 MHz grade's does (section 9).

2. Known weaknesses
===================

The weaknesses below were found by the runs, the checks or by reading, and are not closed. They are
those of Release 1.5's databases, and no check of either grade was open in r21. Sections 8.5 and 9.4
give those of Release 1.6's and Release 1.7's layouts, and which of the ones below still hold.

2.1 The 144 MHz grade
---------------------

- Revision B's setup slack at slow is +0.079 ns at sign-off (runs r20 and r21), on shadow_mean_limit[7] to
  u_stats.row_sum[19], with recovery checks of the reset tree next at +0.084 ns, and its hold at fast
  +0.043 ns (runs/excerpts/r20_worst_paths.txt). In revision A (r18) they were +0.0045 ns, on u_repair.arriving to the enable of
  u_gate_b, and +0.056 ns.
- The tree stage's placement estimate misjudges the coarse gates' enables by 0.7 to 1.9 ns against the
  routed slack (design review R34). The enable margin of 1.0 ns and the earlier clocks of window_active
  and arriving close the probe's path, but the routed enables still miss before the ECO, whose setup
  repair closes them, and in_valid (a stream port register) and u_reset_sync.gate_stage are left to
  that repair. The step takes the tap nearest the wanted arrival, which can move a register further
  than its input slack less 0.3 ns allows (window_active: 0.63 ns for 0.551 ns wanted).
- The tree stage aims the SRAM clocks at 0.90 ns of lead, and routing moves them by up to 0.08 ns. In
  revision B the ECO's sizing step put one pad buffer in front of three SRAM clocks that led by 0.983 to
  1.015 ns, a clock edit after routing.
- The grade's clock-pin slew at typical is 131 ps of the 150 ps limit in revision B (revision A: 136 ps,
  Release 1.3: 72 ps).
- Revision B's flop insertion at slow spreads over 0.908 ns (2.247 to 3.155 ns), wider than revision
  A's 0.696 ns because of the earlier enable registers, though still under Release 1.3's 1.002 ns.
- The grade's SRAM window was first set at 0.8 to 1.0 ns at slow. After review finding R26 it is set by
  the read alone (0.6 to 1.0 ns). u_line_buf2 leads by about 0.65 ns at slow and relies on delay cells
  for A_DIN hold.
- A mutant of the grade's split flag-level product (level_low never loaded) survives the sign-off bench,
  whose cases keep the flag factors' low bits at zero. The lockstep comparison's stimulus with odd
  factors catches it. The locked bench cannot take that case.
- The grade's ECO repair leaves out buffer removal, because repair_timing stopped there with a
  segmentation fault (runs/r17_grade_closure.rst).
- The spares cover the changes of specification 11.2, not a change of when the skid register loads
  (448 um from the nearest cluster, in m_axis_tready's cone) nor a statistics restart on object lines,
  which needs u_gate_upd's enable (design review R37 and R38). The reach of 720 um rests on the
  placement wire estimate at nominal RC, and the spare check assumes every spare unused, so the first
  metal-only change must list the spares that it takes.
- The spare cells, decap cells and fill keep-outs were not tried in an actual metal-only ECO.

2.2 ECO 1
---------

- ECO 1 restarts the settling count only on an open-belt line with statistics off. A time with
  statistics off that holds only dark, object or misframed lines leaves the count, and the next
  open-belt line with statistics on is judged at once (design review, R24). The change follows its
  specification there. Restarting on any line would need the shadow bit of CONTROL.statistics.
- The ECO's router holds the tapered pin segments of the released clock wires to the clock rules'
  doubled spacing when it reads them back, so the ECO stage sets the rules' spacing to the layers' own
  while it routes. The 25 rerouted nets keep the kit's spacing from clock wires, not the doubled one.
  The clock nets' wires are kept aside and put back, guarded by their count of segments and vias only.
- The settling count's cases make the defects run about 646,000 cycles long, and its 4.5 MB of case
  files are written at build time from the patched generator rather than kept. The defects run's
  SETTLE write went from 6 to 3 so that it judges from the same line as before (design review, R21).

2.3 Function and RTL
--------------------

- A pixel next to a strong defect (a dead pixel) is flagged at the first judged line, because its
  statistics were gathered against the defect before the defect was flagged. It clears by hysteresis
  only after several open-belt lines. A pixel with no other neighbour never clears: a row-end pixel
  beside a flagged pixel (p = 0 beside p = 1, p = 63 beside p = 62) or a pixel between two flagged
  pixels has no counted neighbour once flagged, so specification section 3.6 skips it and it keeps its
  flag. It is then output as a repair until a reset or a TABLE_WRITE clears the flag.
- The host request from the configuration unit to the coefficient store is combinational, and the
  repair unit takes the ingress's in_index and in_first across the bands without a register at each
  end.
- The configuration unit holds a whole TABLE_READ reply (448 flops).
- The three coarse clock gates are held open during reset so that gated registers take their reset in a
  simulation that starts with the reset asserted.

2.4 Timing and clock tree
-------------------------

- The 120 MHz grade's setup slack at slow is +0.114 ns, on m_axis_tready, which reaches the 1,728 FIFO
  entry data pins through the tail register's select. It is that grade's thinnest margin and rests on
  the 4.2 ns input budget of that port.
- The flow's slew repair keeps 20% inside the limits on its own estimate, and in r08 one SRAM input
  still ended over its limit at sign-off. The ECO stage sizes such a driver up after routing (r09,
  r10). The margin itself was not changed.
- The branch balance rests on per-branch corrections of the placement estimate that are measured on a
  routed build of the same tree. They held for u_gate_a and u_gate_upd within 0.02 ns, but u_gate_b's
  and the free branch's moved by up to 0.13 ns when the tree changed (runs/r11_clock_trials.rst), so a
  change of the tree or the RTL needs one build to measure them again before the branches meet.
- The platform's layer resistances, with which the flow estimates routed wires, are three to five times
  the technology LEF's on Metal2 and Metal3, so global route reads long wires slow
  (runs/r04_trunks_and_antennas.rst).
- In mode shift the stream ports have no budget in the limits, so the shift SDC bounds them with
  set_max_delay of one period. In mode func scan_in is bounded the same way, and scan_out, held low by
  test_mode, carries no path.
- The timing models keep one arc optimistic at the top, rst_n's setup in both modes (integration notes,
  section 8).

- pull_late_gates (flow/clock_tools.tcl), which takes a late fine gate's clock from an earlier tap,
  multiplies the enable's setup slack by 1e9, although OpenSTA's property is already in ns, so its cut
  to that slack less 0.3 ns never binds. This was found by reading while revision B's enable step was
  written. It is left as it is, because a fix would move Release 1.3's tree.

2.5 Verification
----------------

- Six mutants survive the default draw, and five survive a second draw, where the score is one under
  its bar. Each was worked through the RTL by reading and none can change an output, but no tool proved
  it (runs/r06_tests.rst).
- The internal checks of tb/tb_internal_checks.sv (SRAM read register, FIFO, statistics fields, reply
  age) run in ``make bench`` and CI only, because the sign-off bench must not reach inside the design.
- Two placements that had been reported to give different chain orders could not be reproduced
  (runs/r06_repeat.rst). r07, r08 and r10 gave identical databases through routing, as did r12 and r13.

2.6 Power, fill and density
---------------------------

- The power figures come from a zero-delay simulation, so glitch power is left out. The SRAM figures
  rest on the Liberty's state-dependent tables and are estimates.
- The grouped trunks and the balance cost 1.14 mW of clock power against Release 1.1 (+2.5% of the
  block), and the partial-load ratio rose from 60.9% to 61.7% of the 65% limit.
- The sign-off configuration leaves the kit's density rules out, since TopMetal2's rule belongs to the
  chip. Revision B of the 144 MHz grade passes every other rule, Activ included (35.22%, its 800 um windows 33.64 to 37.16%), with decap
  cells in place of fill (``make grade-density-probe``, run r20). The 120 MHz grade still reads 32.9%
  of Activ against 35% (r13's probe), with no decap cells.
- The fill is floating metal 0.6 um from signal wires, and the sign-off extraction leaves it out. For
  the 144 MHz grade, revision B keeps fill 2 um away from the thinnest paths, and the fill probe
  grounds every fill shape and times every corner (``make grade-fill-probe``). Grounding bounds setup
  but not hold, and no figure includes the coupling that floating fill adds between two signal wires
  (design review R36).
- The 120 MHz grade (Release 1.3) keeps its fill as drawn, with no keep-outs. Probed in r21 with every
  fill shape grounded, its setup at slow fell from +0.114 to -0.034 ns on one endpoint, the enable of
  the coarse gate u_gate_b from rp_valid, and hold at fast from +0.076 to +0.065 ns; every other corner
  and mode stayed at least 0 (runs/r21_release.rst, runs/excerpts/r21_fill_probe_120.txt). Grounded
  fill is the upper bound on its delay, and no target of that grade covers fill. On a copy of the
  database, revision B's keep-out rule removed 26,123 fill shapes and the probe then passed (setup
  +0.141 ns at slow, hold +0.071 ns at fast), but that copy has no sign-off run, DRC or density
  figure, and the released GDS keeps its fill as drawn.

2.7 Build
---------

- ``make signoff`` runs at most two sign-off runs side by side, each with 8 cores. In r20 each run's
  process group peaked at 7.2 to 8.4 GB resident (sampled every 5 s, largest single process 7.6 to 8.7
  GB), and the heaviest flow stages, the grade's ECO and route, at 4.5 and 3.8 GB; r21 gave 7.3 to 8.2
  GB (largest process 7.8 to 8.7 GB), 4.5 and 3.9 GB. Two runs and two
  builds side by side therefore need about 26 GB; the build machine has 15 cores and 47 GB, on which
  three runs side by side ran out of memory in r18. The 5 s sampling can miss short peaks.
- CI ran its parts one after another until commit 46ed2f0 and took 21.5 minutes on commit d9d18a4,
  over the 20-minute aim. Since 46ed2f0 ``make ci`` runs them three at a time in one make; a clean clone
  of d9d18a4 with that Makefile and an empty HOME passed in 9.9 minutes at low priority while ``make
  signoff`` ran beside it, and a clean clone of commit 0eab897 in
  9.8 minutes on the idle machine.

3. Releases 1.0 and 1.1
=======================

Release 1.0 was commit 109c60d, built by run r08 (runs/r08_release.rst). ``make signoff`` ended SIGNOFF
OPEN and the run under ``--release`` ended SIGNOFF FAIL, on one SRAM input pin over its slew limit. The
ECO stage now repairs such a pin by sizing its driver up (r09).

Release 1.1 was commit 119e7b5, built by run r10 (runs/r10_release.rst), with the verdicts of Release
1.2 (section 4). Its main figures are given in the next table (runs/r10_release.rst gives the rest).

=================================  ==========
Figure                             r10
=================================  ==========
Setup slack at slow                +0.077 ns
Hold slack at fast                 +0.016 ns
Port skew                          0.392 ns
Power at full load                 49.80 mW
=================================  ==========

4. Release 1.2
==============

Release 1.2 is commit 2b2a10c, built by run r13 (runs/r13_release.rst) from a clean checkout with an
empty build folder. Its steps ended as given in the next table.

====================================================  ===================================================
Step                                                  Result
====================================================  ===================================================
``make signoff``                                      SIGNOFF PASS in 57.6 minutes, every own check passed
``make views`` and its hand-off check                 7 of 7 items passed, 4.6 minutes
``make views-trial``                                  passed
``signoff run signoff/sarmiento_dpc.toml --release``  SIGNOFF PASS
====================================================  ===================================================

Release 1.2 stays the base of Release 1.3 and stays buildable, because the committed RTL and flow are
its own. ``make signoff`` rebuilds its database before the ECO, and r15 did so with the same figures.

5. Release 1.3
==============

5.1 ECO 1
---------

Release 1.3 is Release 1.2 (commit 2b2a10c, run r13) with ECO 1, a functional change made as a
production block takes one after hand-off. An open-belt line with statistics off now restarts the
settling count, so that flags are not judged at once on statistics that stood still (specification,
sections 3.7 and 9.1). The change is held as patches in eco/, which make applies to a copy, and
eco/eco1.tcl edits Release 1.2's final database. runs/r14_eco1.rst records how the ECO was developed,
failing runs included, and runs/eco1_region.png shows its region in Release 1.2's layout and in the
ECO's.

5.2 Build and sign-off
----------------------

Release 1.3 is commit 5a3423c, built by run r15 (runs/r15_release.rst) from a clean checkout with an
empty build folder. ``make signoff`` rebuilt Release 1.2's database, applied the patches of eco/ to a
copy, resynthesised it to find the changed registers (the eight bits of the settling count), ran
eco/eco1.tcl on Release 1.2's final database, ran the sign-off command on both configurations side by
side, and ran the own checks on both databases. Its steps ended as given in the next table.

=========================================================  =============================================
Step                                                       Result
=========================================================  =============================================
``make signoff``                                           SIGNOFF PASS on sarmiento_dpc and
                                                           sarmiento_dpc_eco1, every own check passed on
                                                           both databases, 72 minutes at 8 threads
``make views`` and its hand-off check                      twelve views of each database, 7 of 7 items
                                                           passed on each
``make views-trial``                                       passed on both
``signoff run signoff/sarmiento_dpc_eco1.toml --release``  SIGNOFF PASS
=========================================================  =============================================

The chip's owner swaps the GDS, netlist, SPEF and Liberty views. The LEF, pins, constraints and SRAM
currents do not change (integration notes, section 11). The commits that followed left Release 1.3's
databases as they were, and r18 rebuilt them byte for byte from commit a204805.

5.3 Exit criteria
-----------------

The specification's four exit criteria and the evidence of r15 for each are given in the next table.

=====  =====================================  ===========================================================  =====
No.    Exit criterion                         Evidence                                                     State
=====  =====================================  ===========================================================  =====
1      Idle, partial-load and full-load       Own power_phases check on the routed netlists of r15,        met
       power from the testbench's three       Release 1.2's and the ECO's alike: full load 41.54 mW of
       workload phases, marked as estimates   standard-cell power (50.90 mW with the SRAMs, estimate),
       where they rest on the SRAM models     partial load 61.7% and idle 9.6% of it. Standard-cell
                                              figures come from a zero-delay simulation of the workload,
                                              and figures with the SRAMs are estimates from the macro's
                                              Liberty
2      Measured latency and the CRC drop      Latency beyond one line period 45 cycles against 48 in the   met
       path pass in the testbench             workload run (sign-off goal
                                              bench_latency_beyond_line_cycles, r15, both
                                              configurations). Packets with a bad CRC are dropped and
                                              counted in the config run, which passes with the other
                                              eleven runs in r15's bench checks
3      Outline, edges and layers unchanged    Own floorplan and layout check on both of r15's databases    met
       from RTL freeze                        (outline, pin edges, layers, macro places), the sign-off
                                              goal die_area_um2 at 3,289,342 um2, and nothing on
                                              TopMetal2 (own GDS check and sign-off's layer check)
4      GDS, LEF, netlist, Liberty at slow     ``make views`` on r15 wrote them for Release 1.2's           met
       and fast and a per-macro SRAM          database and for the ECO's, with SPEF and self-contained
       current for IR delivered               SDC, and its hand-off check passed (7 of 7 items). ``make
                                              views-trial`` linked the views in a fresh session with a
                                              small top netlist and timed every port (integration notes,
                                              sections 9 and 10)
=====  =====================================  ===========================================================  =====

6. Release 1.4
==============

6.1 The 144 MHz grade
---------------------

The 144 MHz grade hardens Release 1.3's function at 6.944 ns (specification, section 10). Its RTL is the
committed RTL with ECO 1's patch and then a speed patch (grade/grade144_rtl.patch), applied by make to a
copy, so that Release 1.2's and Release 1.3's databases still rebuild byte for byte (shown in run r16).
The speed patch holds six changes, each called for by a timing report and none adding a cycle of
latency:

- a skid register at the output stream, so that m_axis_tready no longer reaches the FIFO's 1,728 entry
  data pins
- the statistics' residual terms, formed a cycle early
- the flag-level products, formed a cycle early
- a reset stage of the coarse clock gates' own
- an enable register of the coarse clock gates' own
- the release time-out's compare, formed from the count's next value

The grade's LEF boundary equals Release 1.3's (the sign-off command's frozen check and the project's
LEF comparison), so a chip floorplanned for the 120 MHz macro takes the 144 MHz one by swapping views
(integration notes, section 12). The grade's flow block, flow/sarmiento_dpc_144, sources the released
scripts and sets what the period changes, and holds its own clock tree settings (branch corrections
measured on the grade's routed tree, SRAM lead of 0.90 ns). runs/r16_grade_builds.rst and
runs/r17_grade_closure.rst record how the grade was closed, failed builds included.

6.2 Build and sign-off
----------------------

Release 1.4 is commit a204805, built by run r18 (runs/r18_release.rst) from a clean checkout with an
empty build folder. It holds Release 1.3 as the 120 MHz grade and sarmiento_dpc_144 as the 144 MHz
grade. ``make signoff`` rebuilt Release 1.2's and the ECO's databases equal to r15's byte for byte, and
built the grade beside them, equal to r17's database through the ECO's repair step. The ECO's sizing
step now pads the four configuration registers that r17 left early along with the two port registers,
so the flop insertion spread at slow fell from 1.33 to 0.70 ns. The sign-off runs are scheduled by
scripts/signoff_all.sh, at most two at a time with 8 cores each, because three side by side ran the
machine out of memory in the second attempt of r18. The steps ended as given in the next table.

========================================================  ==============================================
Step                                                      Result
========================================================  ==============================================
``make signoff``                                          SIGNOFF PASS on sarmiento_dpc,
                                                          sarmiento_dpc_eco1 and sarmiento_dpc_144 (31,
                                                          32 and 32 checks), own checks 7 of 7 on each
                                                          of the three databases, 88 minutes
``make views`` and its hand-off check                     twelve views of each database in 13.4
                                                          minutes, 7 of 7 items passed on each, and the
                                                          grade's LEF comparison with Release 1.3's
                                                          passed
``make views-trial``                                      passed on all three sets of views
``signoff run signoff/sarmiento_dpc_144.toml --release``  SIGNOFF PASS (32 checks, record 22 of 22)
========================================================  ==============================================

The chip's owner moves from 120 MHz to 144 MHz by swapping the views, whose LEF differs from Release
1.3's only in the pins' antenna figures, and keeps the floorplan, the pin access and the power grid
(integration notes, section 12). Later commits change documents and run records only.

6.3 Exit criteria
-----------------

For the 144 MHz grade, run r18 gives the same kinds of evidence as r15 gives for Release 1.3 (section
5.3). They are given in the next table.

=====  =====================================  ===========================================================  =====
No.    Exit criterion                         Evidence                                                     State
=====  =====================================  ===========================================================  =====
1      Power from the three workload phases   Power from the workload's three phases at 6.944 ns: full     met
                                              load 48.97 mW of standard-cell power (60.20 mW with the
                                              SRAMs, estimate), idle 7.8% and partial load 61.0%
2      Latency and the CRC drop path          Latency 45 cycles, and the CRC drop path in the config run   met
3      Outline, edges and layers              Outline, pins and layers equal to Release 1.3's (frozen      met
                                              check, LEF comparison, own layout and GDS checks)
4      Views delivered                        The twelve views, with the hand-off check passing 7 of 7     met
                                              items
=====  =====================================  ===========================================================  =====

7. Release 1.5
==============

Release 1.5 is commit d9d18a4, built by run r21 from a clean clone with an empty build folder, with
every step of the release in that clone at that commit. It holds Release 1.3 as the 120 MHz grade,
rebuilt byte for byte, and revision B of the 144 MHz grade (specification, section 11). Run r20 had
built the same databases from commit dd2c16b (runs/r20_release.rst).

7.1 Revision B of the 144 MHz grade
-----------------------------------

Revision B rebuilds the grade from the same RTL, speed patch, constraints and outline. It adds twelve
clusters of spare cells, each of 29 logic cells with 8 tie cells of its own, so that a later change can
be made in the metal layers alone. Decap cells in place of fill bring the block's Activ density to
35.22%, and every density rule of the kit passes but TopMetal2's, which belongs to the chip. Metal fill
is kept 2 um away from the wires of the thinnest setup paths, and the fill probe, which grounds every
fill shape, passes at every corner. The tree stage pads the registers beside a clock gate that the
ECO's sizing step padded in revision A, and gives the registers of the coarse gates' enables earlier
clocks. The ECO's sizing step delays an SRAM clock that routing left over the window. The closure runs
are recorded in runs/r19_revision_b.rst, and the figures against revision A in specification section
11.7.

7.2 Build and sign-off
----------------------

The evidence of r21 (runs/r21_release.rst) is given in the next table. Every step ran in one clone of
commit d9d18a4 with an empty build folder.

========================================================  ==============================================
Step                                                      Result
========================================================  ==============================================
``make signoff`` from an empty build folder               128.6 minutes, exit 0; SIGNOFF PASS on
                                                          sarmiento_dpc (31 checks), sarmiento_dpc_eco1
                                                          (32) and sarmiento_dpc_144 (32, record 22 of
                                                          22); own checks 7 of 7 on each database;
                                                          synth.v and final.odb of Release 1.3 equal to
                                                          r15's, and of the grade equal to r20's, byte
                                                          for byte
``make views`` and its hand-off check                     886 s; 13 views of each database with the
                                                          hand-off check passing 8 of 8 items on each
                                                          (the grade's spare-cell view lists 444 cells),
                                                          and the grade's LEF comparison with Release
                                                          1.3's passed (antenna figures differ on 60 of
                                                          66 pins)
``make views-trial``                                      passed on all three sets of views (309 s)
``signoff run signoff/sarmiento_dpc_144.toml --release``  SIGNOFF PASS (32 checks, record 22 of 22, 942 s)
Density and fill probes                                   not run again: every density rule passes but
                                                          TopMetal2's on r20's GDS, which differs from
                                                          r21's only in date stamps, and setup and hold
                                                          stay at least 0 at every corner with the fill
                                                          grounded on r19's build 4, whose final.odb
                                                          equals r21's
========================================================  ==============================================

In r20, from commit dd2c16b, the grade's run had failed its record check alone, because the recorded
figures then came from an earlier build (14,204 endpoints under exceptions against 14,202). Commit
c8af4bb recorded them again from r20's databases, and r21 compared against those rows.

8. Release 1.6
==============

Release 1.6 is commit bcaae24, built by run r24 from a clean clone with an empty build folder. It holds
the RTL with three functional changes after Release 1.5, the 120 MHz grade's layout of run r22 and the
144 MHz grade's layout of run r23, which r24 rebuilt byte for byte.

8.1 Functional changes
----------------------

The RTL after Release 1.5 holds three functional changes, each called for by a case that failed on
the RTL before it (specification, section 9.1):

- ECO 1's settling count restart, which Release 1.3 held as a patch and a database edit, is now in the
  committed RTL, model and cases. ECO 1's material in eco/ runs at commit d9d18a4.
- A line that starts while a released line is output is judged as usual. Before, every line at a
  period from T + 1 to T + 2,088 started inside its predecessor's release window and made no flag
  decisions, so dead pixels were never flagged. The released line's flag fetch holds 64 flags (was 8),
  so that it reads every column before the next line writes it back, and an assertion checks this at
  every write-back (the release run's release_band part).
- A reply that is ready when a line's last beat is loaded into the output register takes its turn
  after that beat. Before, a receiver that left samples in the FIFO at every line end starved every
  reply for as long as lines came (the readback run's reply_backlog part). With m_axis_tready always
  high, every reply leaves at the edge it left at before.

The testbench is the locked one, unchanged. Both new parts fail on Release 1.5's RTL and pass on the
current RTL of both grades, and the lockstep comparison of the grades passes on 39 runs.

8.2 Layouts
-----------

Both grades were laid out again from the current RTL in a working build folder: the 120 MHz grade in
run r22 (runs/r22_turns_and_flags.rst) and the 144 MHz grade in run r23 (runs/r23_residual_select.rst),
after r22's layout of the grade had missed setup by 0.319 ns on the residual path. The flow changed on
the way:

- buffer chains of four or more are removed in both grades;
- the ECO's timing repair runs without buffer removal and rebuffering (both stopped the tool), and its
  sizing step holds for both grades and also keeps a cell that raises the total negative slack;
- both grades' branch corrections were measured again on a build of this RTL;
- the ECO sizes up the driver of any clock net with a pin over 0.19 ns of slew at slow, after the
  grade's first r23 build failed sign-off's clock-pin slew limit on two pins (177 ps at typical).

The 144 MHz grade's speed patch holds a seventh change (specification, section 10.4): the residual is
formed and clamped for both values of the saturated product, and the saturation selects last. It keeps
the function, and the lockstep comparison with the 120 MHz RTL passes 39 runs at every edge. The
residual path went from -0.319 to +0.158 ns at slow.

8.3 Build and sign-off
----------------------

The evidence of r24 (runs/r24_release.rst) is given in the next table.

The steps ran in one clone of commit bcaae24 with an empty build folder (the clone was fast-forwarded
to it from b5f846e while the builds ran; the commits between touch no build input, runs/r24_release.rst).

========================================================  ==============================================
Step                                                      Result
========================================================  ==============================================
``make signoff`` from an empty build folder               about 108 minutes, exit 0; SIGNOFF PASS on
                                                          sarmiento_dpc (31 checks) and
                                                          sarmiento_dpc_144 (32), record 22 of 22 on
                                                          each; own checks 7 of 7 on each database;
                                                          synth.v, eco.odb and final.odb of both grades
                                                          equal to r22's and r23's, byte for byte
``signoff run signoff/sarmiento_dpc.toml --release``      SIGNOFF PASS (31 checks, 743 s)
``signoff run signoff/sarmiento_dpc_144.toml --release``  SIGNOFF PASS (32 checks, 1,187 s)
``make views`` and its hand-off check                     630 s; 13 views of each database with the
                                                          hand-off check passing 8 of 8 items on each
                                                          (the grade's spare-cell view lists 444 cells),
                                                          and the grade's LEF comparison with the 120 MHz
                                                          grade's passed (antenna figures differ on 64
                                                          of 66 pins)
``make views-trial``                                      passed on both sets of views (151 s)
Density and fill probes                                   not run in the clone; run by r23 on the same
                                                          databases: the grade passed both, the 120 MHz
                                                          grade's fill probe failed (section 8.5)
========================================================  ==============================================

8.4 Figures
-----------

The main figures of both grades are given in the next table, from r24's sign-off runs.

==============================  =====================================  =====================================
Figure                          120 MHz grade                          144 MHz grade
==============================  =====================================  =====================================
Setup at slow, hold at fast     +0.011 ns, +0.0015 ns                  +0.045 ns, +0.048 ns
Fill grounded (own probe)       setup -0.261 ns at slow, no target     setup +0.015 ns at slow, every slack
                                (r23)                                  at least 0 (r23)
Density (own probe)             not probed                             every rule but TopMetal2's (r23)
Static IR drop                  1.23%                                  0.70%
Clock-pin slew, port skew       68 ps, 0.331 ns                        79 ps, 0.267 ns
Power at full load              50.92 mW                               61.86 mW
Cells, synthesized / placed     21,561 / 33,794                        21,929 / 34,783 (444 spares)
Scan chains                     852 to 905 flops                       862 to 928 flops
==============================  =====================================  =====================================

8.5 Weaknesses of Release 1.6
-----------------------------

- Thin margins. The 120 MHz grade closes with +0.011 ns of setup at slow and +0.0015 ns of hold at
  fast; the 144 MHz grade with +0.045 ns of setup at slow (+0.015 ns with its fill grounded) and
  +0.048 ns of hold at fast.
- The ECO's timing repair sizes, swaps pins and clones only. Rebuffering stopped with RSZ-0074 where a
  net's global route reached too few pins (net11220, _04183_), which a fresh global route did not
  mend.
- The 144 MHz grade's tree left two leaf nets (clkbuf_4_12_0_clock_free_regs and the net of
  clknet_4_12_0_clk_b_regs_trunk_0_0_buffer) that drive registers beside their driver and a trunk
  repeater about 410 um away. The ECO's clock-slew step sized their drivers up after routing; the tree
  stage itself does not bound the slew of such nets. The step's limit of 0.19 ns at slow rests on the
  ratio of slow to typical slew on that build's three slowest pins (1.47 to 1.69).
- The 120 MHz grade's fill has no keep-outs, and its setup at slow with every fill shape grounded is
  -0.261 ns on 8 endpoints (the enable of u_gate_a first), against +0.011 ns bare (``make
  fill-probe``, run r23). The 144 MHz grade's keep-out rule, tried on a copy of the database, closed it
  (+0.048 ns). Grounded fill bounds the delay from above, since the fill is drawn floating, and no
  target of the 120 MHz grade covers it.
- Both grades' branch corrections rest on one build of this RTL each.
- The 144 MHz grade's default mutant draw keeps four survivors in its first group (26 of 30, at the
  bar): r22's three and u_correct.product_first stuck at 1, the same mutation as the 120 MHz grade's
  survivor 10, which runs/r06_tests.rst shows cannot change an output.
- The ECO's sizing step padded two SRAM clocks of the 144 MHz grade (u_coef_bank0 and u_coef_bank3,
  which led by 0.984 and 0.978 ns), a clock edit after routing, as in revision B.
- Weaknesses of section 2 that concern the RTL, the verification, power and the build still hold.
  Those that quote a database's figures (sections 2.1, 2.4 and 2.6) are Release 1.5's.

9. Release 1.7
==============

Release 1.7 is commit a83dd6e, built by run r26 from a clean clone with an empty build folder. It holds
Release 1.6's RTL and both grades' layouts up to the ECO. The 120 MHz grade's final stage now keeps
its metal fill away from the thinnest setup paths (run r25), and the 144 MHz grade is Release 1.6's
layout, which r26 rebuilt byte for byte.

9.1 Metal fill of the 120 MHz grade
-----------------------------------

The 120 MHz grade's final stage applies the keep-out rule of the specification's section 11.4, which
only the 144 MHz grade's held before: after the ECO it removes every fill shape on Metal2 to TopMetal1
within 2 um of the wires of a setup path under 0.35 ns at slow, on the wire's layer and the layers
above and below it. On the 120 MHz grade it removes 28,218 fill shapes along 261 nets of 184 setup
endpoints (runs/r25_fill_keepout_120.rst). The rule is set once in the block's setup, which the
144 MHz grade's setup sources with the same values as before.

Sign-off leaves floating fill out of its extraction, so every sign-off figure of the 120 MHz grade
equals Release 1.6's. With every fill shape grounded, the fill probe passes at every corner: setup
+0.048 ns at slow and hold +0.018 ns at fast, where Release 1.6's layout gave -0.261 ns of setup at
slow and Release 1.5's -0.034 ns. The kit's density rules pass on every metal layer (Metal2 37.13%,
every 800 um window of Metal1 to Metal5 at 30.12% or more); Activ stays at 32.89% against the global
35%, as on every 120 MHz layout, and the chip's fill covers it. The keep-out trial of Release 1.6,
which applied the rule to a copy, is no longer needed; it stays in eco/ and runs at commit 29798f0.

9.2 Build and sign-off
----------------------

The evidence of r26 (runs/r26_release.rst) is given in the next table. The steps ran in one clone of
commit a83dd6e with an empty build folder.

========================================================  ==============================================
Step                                                      Result
========================================================  ==============================================
``make signoff`` from an empty build folder               7,787 s, exit 0; SIGNOFF PASS on
                                                          sarmiento_dpc (31 checks) and
                                                          sarmiento_dpc_144 (32), record 22 of 22 on
                                                          each; own checks 7 of 7 on each database;
                                                          synth.v, eco.odb and final.odb of both grades
                                                          equal to r25's and r23's, byte for byte
``make fill-probe`` on the 120 MHz grade                  passed, with r25's figures
``signoff run signoff/sarmiento_dpc.toml --release``      SIGNOFF PASS (31 checks, 975 s)
``signoff run signoff/sarmiento_dpc_144.toml --release``  SIGNOFF PASS (32 checks, 1,129 s)
``make views`` and its hand-off check                     520 s; 13 views of each database with the
                                                          hand-off check passing 8 of 8 items on each,
                                                          and the grade's LEF comparison with the 120 MHz
                                                          grade's passed (antenna figures differ on 64
                                                          of 66 pins)
``make views-trial``                                      passed on both sets of views (192 s)
Density probe                                             not run in the clone; run by r25 on the 120 MHz
                                                          grade's GDS (equal but for dates) and by r23
                                                          on the grade's
========================================================  ==============================================

9.3 Figures
-----------

The figures of both grades are those of section 8.4, which r26's sign-off runs repeated, but for the
fill and density probes of the 120 MHz grade (run r25):

==============================  =====================================  =====================================
Figure                          120 MHz grade                          144 MHz grade
==============================  =====================================  =====================================
Fill grounded (own probe)       setup +0.048 ns at slow, hold +0.018   setup +0.015 ns at slow, every slack
                                ns at fast, every slack at least 0     at least 0 (r23)
                                (r25)
Density (own probe)             every metal rule; Activ 32.89%         every rule but TopMetal2's (r23)
                                against 35% (r25)
==============================  =====================================  =====================================

9.4 Weaknesses of Release 1.7
-----------------------------

- The weaknesses of section 8.5 still hold, but for the 120 MHz grade's fill, which section 9.1
  closes.
- The fill probe's figures bound no path's setup from below. With the keep-outs, the 120 MHz grade's
  setup at slow rose from +0.011 ns bare to +0.048 ns with the fill grounded, because the grounded fill
  delays the capture clock of the worst path more than its data. Floating fill loads each wire less
  than grounded fill. The worst case, data loaded as by grounded fill and the capture clock as by none,
  was timed once as a worked case in run r25 and reads -0.011 ns of setup at slow on the 120 MHz grade
  (2 endpoints of the residual path) and -0.004 ns on the 144 MHz grade (1 endpoint), below 0 on both;
  the converse for hold reads +0.013 and +0.052 ns at fast. The fill probe does not time these cases,
  and no figure includes floating fill itself or its crosstalk.
- The 120 MHz grade's Activ density is 32.89% against the kit's global 35%: it has no decap cells, and
  the chip's fill must cover it.

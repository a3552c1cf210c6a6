.. ---------------------------------------------------------------------------
.. r22_turns_and_flags.rst  Both grades laid out from the RTL with reply turns
.. ---------------------------------------------------------------------------

=====================================================
r22  Both grades from the RTL with reply turns
=====================================================

r22 laid out both grades from the committed RTL, which now holds ECO 1's settling count, the judged
successors of released lines with their 64-flag fetch, and the reply turn (specification, section
9.1). It ran in the working build folder at the pinned 8 and 7 threads, the two grades side by side.
A stage was run again only where its inputs changed: after a setting that no earlier stage reads, the
earlier stages' hashes were written anew by hand and their databases kept, so that make started at
the first stage that reads it. The builds are deterministic at a fixed thread count, so a clean
checkout rebuilds the same databases, but no clean-checkout build of these commits was made.

RTL states
==========

The RTL changed three times while the builds ran, each time from a finding of the testbench or the
review (design review, section 7). The layouts of each state are listed in the next table.

=====  ===========================================  =========================================================
State  RTL                                          Layouts
=====  ===========================================  =========================================================
1      first version of both changes                120 MHz: 40 buffers in series on u_stats.residual[5]
                                                    from setup repair, -1.285 ns at global route; stopped
                                                    in detailed route. 144 MHz: stopped in detailed route
                                                    for R42 (turn taken at the skid register's load)
2      grade's turn at the output register's load   120 MHz with buffer_chain_limit 4: 34 buffers in chains
                                                    removed at the tree stage (+0.039 ns there); stopped at
                                                    global route for R44
3      turn without an idle cycle (port_held)       both stopped after the tree stage, when the reply buffer
                                                    was found to drop the start bit
4      reply buffer with the start bit              the builds below
=====  ===========================================  =========================================================

Flow changes
============

The builds of state 4 stopped four times in the ECO stage or missed there, and each stop gave one
change to the flow (commits 25cc35b to d693bd5):

- ``buffer_chain_limit 4`` now holds for both grades (state 1's 40-buffer chain).
- The ECO's setup repair stopped at its first move with RSZ-0074 in both grades::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place11220/X' and net
      'net11220' at grid (1177200, 982800): found route to 1 pins, expected 2

  Leaving out buffer removal, routing every net globally again first, and setting Steiner-tree
  estimates did not help. Keeping the net and its cells untouched let the 120 MHz repair finish at
  -0.012 ns, but the 144 MHz grade's sizing step then stopped on a dont_touch cell. The repair now runs
  with ``-skip_buffer_removal -skip_buffering`` (sizing, pin swaps and cloning only), and the sizing
  step of 30 rounds holds for both grades.
- The sizing step also keeps a stronger cell that leaves the worst slack and raises the total, for
  parallel endpoints. On the 144 MHz grade it still sized three cells only.
- The 120 MHz grade's branch corrections were measured on its state-4 build: u_gate_upd had come out
  0.147 ns ahead of the mean at slow with r11b's corrections, so the residual path from
  u_correct.product (free branch) to u_stats.residual (u_gate_upd) missed by 0.018 ns after the
  ECO. The tree stage was run again with the new corrections.

The figures of the final builds are given in the next table (flow extraction with sign-off's
capacitance scale, slow corner for setup and fast for hold).

=============================================  =====================  =====================
Stage                                          120 MHz                144 MHz
=============================================  =====================  =====================
Global route, after repair                     +0.146 ns              -0.445 ns (residual)
Routed                                         -0.115 ns, 2 ends      -0.307 ns, 15 ends
ECO repair                                     +0.011 ns, hold        -0.330 ns, 11 ends
                                               +0.002 ns
ECO sizing step                                nothing to size        -0.308 ns (3 cells)
=============================================  =====================  =====================

Sign-off
========

The sign-off runs ended::

    SIGNOFF PASS sarmiento_dpc: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL sarmiento_dpc_144 (not signed off): 30 passed; failed: slack, record; not applicable: rebuilt, levels

The 120 MHz run used ``--record`` (1,774 s, largest process 7.1 GB), and runs/signoff.csv holds its
figures. The 144 MHz run failed its slack check alone among the timing checks::

    fail setup/func/slow_1p08V_125C: -0.31865 ns (at least 0), u_correct.product[36]$_DFF_PN0_/Q to
    u_stats.residual[2]$_DFF_PN0_/D; 11 of 15263 endpoints miss, by 2.493 ns in all

and its record check, whose rows are still revision B's of r20. Both now stand in tb/pending, and a
second run of the grade with them listed ended::

    SIGNOFF OPEN sarmiento_dpc_144 (not signed off): 30 passed; open: slack, record; not applicable: rebuilt, levels

The worst paths of each mode and corner are in runs/excerpts/r22_worst_paths_120.txt and r22_worst_paths_144.txt. The main figures are given in the
next table.

=============================  ======================  ======================
Figure                         120 MHz                 144 MHz
=============================  ======================  ======================
Setup, slow / typical / fast   +0.011 / +1.672 /       -0.319 / +1.915 /
                               +2.453 ns               +2.398 ns
Hold, slow / typical / fast    +0.230 / +0.086 /       +0.211 / +0.079 /
                               +0.0015 ns              +0.0056 ns
Static IR drop                 1.23% (14.8 mV)         0.63% (7.6 mV)
Clock slew, port skew          68 ps, 0.331 ns         80 ps, 0.339 ns
Power at full load             50.92 mW                61.26 mW
Cells, synthesized / placed    21,561 / 33,794         21,807 / 34,650
DRC, LVS, antenna              clean                   clean
=============================  ======================  ======================

The 144 MHz path is the residual of section 3.6: the corrector's product, its rounding and saturation
(y(s+1)), then one subtraction and the clamp, in 6.0 ns of logic, and its capture clock at
u_stats.residual 0.29 ns ahead of the launch clock at u_correct.product. An o21ai_1 on it drives
0.049 pF (0.74 ns). Revision B's build of the same logic (r20) closed at +0.079 ns elsewhere, so the
placement of the new netlist is what moved it. Neither the tree stage's estimate (+0.047 ns at the
tree stage of state 1) nor the repair at global route (-0.445 ns) closed it, and the ECO's repair,
without rebuffering, could not.

Own checks and views
====================

Every own check passed on both databases, 7 of 7 each. The 120 MHz grade's lines were::

    CHECK power_phases PASS idle 9.5% (at most 15%), partial 62.6% (at most 65%) of full-load cell power 41.42 mW
    CHECK clock_offset PASS SRAM clock early by 0.680 to 0.742 ns at slow, 0.289 to 0.319 ns at fast
    CHECK scan_shift PASS lengths 904 852 860 871 905 876 886 872, spread 5.9% (at most 10%)

and the 144 MHz grade's::

    CHECK power_phases PASS idle 8.2% (at most 15%), partial 61.0% (at most 65%) of full-load cell power 49.07 mW
    CHECK clock_offset PASS SRAM clock early by 0.809 to 0.967 ns at slow, 0.334 to 0.403 ns at fast
    CHECK scan_shift PASS lengths 878 856 928 890 901 888 888 889, spread 7.8% (at most 10%)
    CHECK final_layout PASS 29 of 29 floorplan and 9 of 9 spare verdicts hold; worst register 515.5 um from a cluster centre

``make views`` wrote 13 views of each database, and the hand-off check passed 8 of 8 items on each
(the grade's spare-cell view lists 444 cells). Its first run stopped at the 120 MHz grade's SRAM
current view, because it was started beside the own checks, whose power simulation writes the
activity that the view reads; the second, after the own checks, passed. The grade's LEF comparison
with the 120 MHz grade's passed::

    lef_compare: antenna figures differ on 64 of 66 pins, for example clk
    lef_compare: obstructions equal
    CHECK lef_compare PASS outline, 66 pin names, layers, shapes and positions equal

``make views-trial`` passed on both sets of views: every port was timed through the models in a fresh
session with a small top netlist. Worst func setup through the model at slow was +0.276 ns on the
120 MHz views and +0.869 ns on the 144 MHz views, against the blocks' own +0.011 and -0.319 ns.

Not run
=======

No clean-checkout ``make signoff``, no ``--release`` run and no fill or density probe was run on these
layouts. The 144 MHz grade's views are written from a database that misses setup.

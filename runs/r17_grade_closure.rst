.. ---------------------------------------------------------------------------
.. r17_grade_closure.rst  144 MHz grade: builds 4 and 5, ECO sizing, sign-off
.. ---------------------------------------------------------------------------

=================================================
r17  144 MHz grade, closure
=================================================

r17 continued r16 in the same build folder at the pinned 7 threads. Build 4 is commit b039bdd with the
RTL patch of 844460d (the fixes of review findings R25 and R29 and the grade's own branch corrections).
Build 5 is commit c569b46 through routing and its ECO repair step; its sizing step ran with the ECO
script of 60e919a, which is the database that this record and runs/signoff.csv give.

Build 4
=======

The tree with the grade's corrections reached setup +0.056 ns and hold +0.118 ns on placement
parasitics, and SRAM leads of 0.847 to 0.942 ns on its estimate. Routed, five endpoints missed, four of
them at the coarse gates, whose clock arrives near the root while their enables come from registers
at the tree's full depth::

    -0.255  u_reset_sync.second_stage -> u_gate_a GATE   (through eight reset-tree buffers)
    -0.234  rp_valid -> u_gate_b GATE                     (rp_valid sits by the egress, east)
    -0.195  u_reset_sync.second_stage -> u_gate_b GATE
    -0.104  u_reset_sync.second_stage -> u_gate_upd GATE
    -0.082  u_repair.release_count -> u_repair.window_lead (16-bit compare, 2 endpoints)

The ECO stage stopped in its setup repair::

    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(...)

Changes 4, 5 and 6 of specification 10.4 followed (a reset stage of the gates' own, gate_b_hold, and
release_one), and the grade's ECO repair now leaves buffer removal out (eco_setup_options).

Build 5
=======

The stages gave::

    tree            setup +0.035   hold +0.100   SRAM lead 0.676 to 0.942 ns (estimate)
    global route    setup -0.284   hold +0.149   overflow 0, 16 chained buffers removed
    routed          setup -0.236 (5 endpoints)   hold +0.057
    ECO repair      setup -0.034 (1 endpoint)    hold +0.056

The routed misses were in_valid to u_gate_b's enable (-0.236 ns), the new gate_stage to u_gate_a
(-0.074 ns), shadow_mean_limit to u_stats.row_sum (-0.036 ns) and the reply word into the egress
(-0.026 ns, 2 endpoints). After the repair one path remained, and a sign-off run of slack alone gave
the same figure::

    fail setup/func/slow_1p08V_125C: -0.033916 ns, u_stats.msq_mean[3]$_DFF_PN0_/Q to
         u_stats.row_sum[19]$_DFF_PN0_/D; 1 of 15132 endpoints miss

and its clocks check failed on two stream port registers::

    fail port_skew/func/slow_1p08V_125C/clk: 0.84782 ns (at most 0.5), pkt_valid$_DFF_PN0_/CLK at
         1.793, mean 2.641; 2 of 67 port registers over
    fail port_skew/func/typ_1p20V_25C/clk: 0.54114 ns (at most 0.5)

pkt_valid and pkt_abort hang, with four more configuration registers, on a far-load buffer whose net
also feeds a clock gate. The tree's subtree balance judges a subtree by its latest register, which lies
behind that gate, so the six were never padded.

ECO sizing step
===============

Both misses were mended on the routed database by a second ECO session (FLOW_ECO_STEP=size), which make
now runs after the repair, on the repaired database and its own extraction. Its development took four
tries on build 5:

- Sizing the slowest stage of the worst path inside the repair session read +0.010 ns on that
  session's parasitics and -0.034 ns again after routing.
- In a session of its own, sizing the slowest stage each round without checking the result took the
  path to -0.592 ns after 16 cells, because each stronger cell loaded its driver more than it gained.
- Keeping a stronger cell only where it raises the worst slack took the path from -0.034 to +0.040 ns
  on the session's parasitics with four cells (place12147, place12429, rebuffer18386 and _18396_).
  Sign-off then read it at +0.040 ns (u_stats.msq_mean[3] to u_stats.row_sum[19]), and the worst
  setup slack at slow, +0.005 ns, on another path: u_repair.arriving to the enable of u_gate_b
  (runs/excerpts/r17_worst_paths.txt).
- The stream port registers more than 0.3 ns ahead of the mean are moved behind pad buffers. The first
  run gave the pad buffers and their nets the same names, and the session could not read its own
  SPEF back (STA-1652, pin clock_skew_pad_7:10 not found); with distinct names, pkt_valid and pkt_abort
  went behind eight sg13g2_buf_2 pads.

The final step printed::

    eco: 2 registers of clknet_4_2_0_clock_free_regs_far_0, earliest 1.883 ns against a mean of
         2.774 ns, behind 8 pad buffers
    eco: 4 cells on the worst paths sized up
    eco: 8 new cells, 4 resized or moved, 33886 locked; 18 nets to route
    eco: after repair, flow extraction: setup 0.004 ns (0 endpoints under 0), hold 0.056 ns

Clock tree
==========

The final database's clock reports (flow extraction) give these figures against Release 1.3's.

=================================  ======================  ======================
Figure, slow corner                Release 1.3 (r15)       Build 5, final
=================================  ======================  ======================
Flop insertion delay               2.357 to 3.359 ns       1.832 to 3.161 ns
Branch means apart                 0.047 ns                0.097 ns
Worst skew on a data path          0.775 ns                0.543 ns
Port registers from the mean       -0.125 to +0.204 ns     -0.072 to +0.072 ns
SRAM lead, drivers and captures    0.649 to 0.740 ns       0.629 to 0.996 ns
SRAM lead at fast                  0.293 to 0.316 ns       0.289 to 0.425 ns
=================================  ======================  ======================

The grade's own corrections brought the branch means from 0.259 ns (build 3) to 0.097 ns apart, and the
worst skew on a data path fell by 0.23 ns. The spread of flop insertion did not fall: the four
configuration registers left early on the far-load buffer's net read about 1.83 ns (they are no port
registers, so the sizing step leaves them), while the gated branches' earliest flops read 2.465 ns
or later. Two macros got less SRAM lead than aimed (u_line_buf2 0.629 ns and
u_coef_bank3 0.731 ns at their capture registers), because the tree offered no earlier tap within
450 um; both read with positive slack at sign-off, and their input holds are met by delay cells. The
grade's window (specification 10.2) was set from the read alone after review finding R26; the first
window, 0.8 to 1.0 ns, would have failed both.

Sign-off, own checks and views
==============================

``signoff run signoff/sarmiento_dpc_144.toml --record`` on this database::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed, 1641 s
    PASS  faults       3 of 3 items passed, 37 s
    SIGNOFF PASS sarmiento_dpc_144: 31 passed; not applicable: rebuilt, levels, record

and ``signoff run signoff/sarmiento_dpc_144.toml --release`` on the same database ended ``SIGNOFF PASS
sarmiento_dpc_144: 32 passed`` (record 22 of 22, drc 761 s). The figures were setup +0.004548 ns at
slow (typical +1.484, fast +2.154), hold +0.056 ns at fast, port skew 0.374 ns, clock-pin slew 136 ps at typical, IR drop 1.27% (15.3 mV), 61.12 mW, 21,465 synthesized and
33,901 placed cells, mutants 27 of 30 and 17 of 20, coverage 100% of lines and 99.7% of branches. Its
figures are runs/signoff.csv's rows of sarmiento_dpc_144. runs/excerpts/r17_worst_paths.txt lists the
worst paths. The three faults now fail as they must: the settling-count and SRAM faults once their
copies had the two case stimuli over 1 MB (needs), and the skid-count fault through the lockstep.

The own checks (``make grade-own-checks``) passed, 7 of 7::

    power_phases  idle 7.8% (at most 15%), partial 61.0% (at most 65%) of full-load cell power 48.97 mW
    gating_share  98.7% of 7053 flip-flops behind 251 clock gates
    clock_offset  SRAM clock early by 0.641 to 0.987 ns at slow, 0.295 to 0.409 ns at fast
    scan_shift    lengths 881 888 880 877 878 885 885 879, spread 1.2%

The grade's views (the rules of ``make views`` on this database) passed the hand-off check, 7 of 7
items, and the LEF comparison::

    lef_compare: antenna figures differ on 58 of 66 pins, for example clk
    lef_compare: obstructions equal
    CHECK lef_compare PASS outline, 66 pin names, layers, shapes and positions equal

and the integration trial passed, with func setup through the model +0.316 ns at slow and hold +0.197 ns
at fast (integration notes, section 12).

Not done in this run
====================

Build 5 was not rebuilt from a clean checkout: the clean run of ``make signoff`` on all three
configurations, and ``make views``, ``make views-trial`` and the grade's release run from it, belong to
Release 1.4 and were not run.

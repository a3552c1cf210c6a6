.. ---------------------------------------------------------------------------
.. r07_integration.rst  First build of the changed RTL, tree and chains
.. ---------------------------------------------------------------------------

==========================================================
r07  Integration build of the changed RTL, tree and chains
==========================================================

r07 is the first build that joins the RTL changes for partial-load power (runs/r06_power.rst), the
scan chains ordered by clock branch (runs/r06_repeat.rst) and the balanced clock tree with measured hold
margins (runs/r06_clock.rst). It ran in a fresh clone of commit 0cc34f5 with an empty build folder, with
the flow changes of commit 9486c43 applied to the clone; the flow inputs of every stage then equal those
of commit 008d015 but for comments in flow/sarmiento_dpc/setup.tcl. ``make gds clock-reports picture``
took 27.2 minutes at 8 threads. The sign-off command was then run twice on the build, each with its own
folder: once for the record (``--only bench,size,placement,routing,power,slack,exceptions,record
--record``), which wrote runs/signoff.csv, and once for every other check except drc and lvs. DRC, LVS
and the own checks were not run on r07.

Results
=======

The main figures against r05 are given in the next table. Sign-off figures are the command's own.

======================================  ====================  ====================
Figure                                  r05                   r07
======================================  ====================  ====================
Setup, sign-off slow                    +0.132 ns             +0.078 ns
Hold, sign-off fast                     +0.064 ns             +0.015 ns
Port skew, sign-off                     0.473 ns              0.391 ns
Clock-pin slew, sign-off                104 ps                112 ps
Hold cells (tree, input ports, grt)     557, 33, 4,336        642, 4, 450
Lockup latches                          304                   244
Placed cells, cell area                 36,486, 0.834 mm2     33,224, 0.781 mm2
Power, clock power (sign-off)           57.71, 14.55 mW       49.80, 14.97 mW
IR drop, worse rail                     0.87%                 1.67% (20.0 mV)
Global route, setup and hold            +0.101, +0.164 ns     +0.077, +0.146 ns
Stage time, global route                390 s                 106 s
======================================  ====================  ====================

The electrical check failed on one pin, at slow in both modes::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line_store.u_line_buf1.u_macro/A_DIN[52] 0.6257 ns (at most 0.5952)

The pin is driven by an sg13g2_buf_1 from placement repair (place12052), which a hold delay cell
feeds. The flow repairs slew 20% inside the limits on its own estimate, and that estimate kept the net
inside. Every other check that ran passed: slack, clocks, corners, parasitics, antenna, grid,
macros, ir, structure, crossings, gatesim, rtl, equiv, constrained, exceptions, sdc, routing, placement,
power, bench and size.

At slow on the flow's extraction the branch means lie 0.226 ns apart (u_gate_a 2.492, u_gate_b 2.717,
u_gate_upd 2.561, free 2.567 ns), against 0.088 ns in r06's build of the frozen RTL. The per-branch
corrections in the settings were measured on that build, and the changed RTL moved the branches.

ECO trial
=========

The ECO stage of commit 87ca363 (repair round on) was run on this build's routed database. It first
stopped with ``eco: 9 drivers have no parasitics from flow extraction``. The nine are far-load clock
buffers (clknet_leaf_0_clk_a_far_buffer_0 and eight more) whose loads the tree's balance step moved to
an earlier tap, so their outputs have no load and no wire. Commit 1901361 lets the stage pass a driver
without a load. The stage then judged the database as sign-off did (setup +0.079, hold +0.015 ns, one
slew miss) and repaired it::

    eco: repairing electrical
    eco: 36 new cells, 0 resized or moved, 33222 locked; 72 nets to route (36 wires removed, 0 of them for the router's reading)
    eco: after repair, flow extraction: setup -0.412 ns (60 endpoints under 0), hold 0.015 ns (0 under 0), 1 slew or capacitance misses, 0 antenna nets, 0 clock nets over the fanout limit

repair_design buffered 36 nets instead of resizing the one driver, left the pin over its limit and
cost 0.49 ns of setup. The routing round itself ended clean in 7.2 minutes. Commit 109c60d turns the
repair round off again, so the routed database goes on unchanged, and lists the slew miss in
signoff/pending. The release run (r08) starts from that commit.

Left open
=========

- The slew miss at u_line_buf1 A_DIN[52] (0.626 against 0.595 ns at slow).
- The ECO's electrical repair must resize before it buffers; it was not changed here.
- Nine far-load clock buffers without loads stay in the tree.
- The branch corrections were not measured again on the changed RTL.

.. ---------------------------------------------------------------------------
.. r09_eco_slew.rst  ECO sizing of the driver over its slew limit
.. ---------------------------------------------------------------------------

===============================================
r09  ECO sizing of a driver over its slew limit
===============================================

r07 and the release run r08 left one SRAM input over its slew limit at slow
(u_line_store.u_line_buf1.u_macro/A_DIN[52], 0.626 against 0.595 ns), and the ECO's repair_design
round made it worse in r07. r09 is the second attempt at that miss: the ECO stage's electrical repair
sizes the driver of each pin over its limit up to the next cell of its family instead of calling
repair_design, whose long-wire rule had buffered 36 routed nets for one pin. The stage ran with
eco_repair 1 on the routed database of r07, which is byte for byte r08's, in the r07 build folder
(``make -o`` on the earlier stages, so only eco, final and GDS ran).

The stage's log::

    eco: routed setup 0.079 ns (0 endpoints under 0), hold 0.015 ns (0 under 0), 1 slew or capacitance misses, 0 antenna nets, 0 clock nets over the fanout limit
    eco: place12052 sg13g2_buf_1 to sg13g2_buf_2 for u_line_store.u_line_buf1.u_macro/A_DIN[52]
    eco: 0 new cells, 1 resized or moved, 33221 locked; 2 nets to route (2 wires removed, 0 of them for the router's reading)
    eco: detailed route left 0 markers
    eco: after repair, flow extraction: setup 0.074 ns (0 endpoints under 0), hold 0.016 ns (0 under 0), 0 slew or capacitance misses, 0 antenna nets, 0 clock nets over the fanout limit

The stage took about 7 minutes, nearly all of it the detailed router's passes over the block.

Sign-off
========

The sign-off command was run on the result for placement, antenna, electrical, slack, clocks and
routing, and separately for drc and lvs, each with its own folder. The figures against r08 are given in
the next table.

==========================================  ====================  ====================
Sign-off figure                             r08                   r09
==========================================  ====================  ====================
Slew at u_line_buf1 A_DIN[52], slow         0.626 ns (over)       within its limit
Electrical check                            open on 1 pin         19 of 20 items, the
                                                                  20th the stale pending
                                                                  row
Setup slack, slow, typical, fast            +0.078, +1.550,       +0.077, +1.550,
                                            +2.390 ns             +2.390 ns
Hold slack, slow, typical, fast             +0.229, +0.114,       +0.229, +0.115,
                                            +0.015 ns             +0.016 ns
Port skew, clock-pin slew                   0.391 ns, 112 ps      0.392 ns, 112 ps
Antenna, routing, clocks, placement         pass                  pass
DRC, LVS                                    pass                  pass
==========================================  ====================  ====================

The electrical check's one failure says that nothing fails under the pending slew row any more, so the
row was removed with this record, eco_repair set to 1, and runs/signoff.csv renewed from this database
(``signoff run ... --only bench,size,placement,routing,power,slack,exceptions,record --record``).

DRC (3 of 3 items; the command notes that density was not checked, as in r08) and LVS (10 of 10
items) passed on the result.

Not run
=======

r09 is not a ``make signoff`` from a clean checkout: the release stays r08 at commit 109c60d, with the
slew miss open there. The whole sign-off command, the own checks and the views were not run on r09's
database. A clean ``make signoff`` of the commit that carries this change is the next run; its ECO stage
will make the same repair if the flow repeats as r08 did.

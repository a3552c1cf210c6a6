.. ---------------------------------------------------------------------------
.. r02_first_signoff.rst  First layout to GDS and whole sign-off run
.. ---------------------------------------------------------------------------

=========================================
r02  First GDS and whole sign-off run
=========================================

The RTL of commit 3c17330 (FIFO_DEPTH 96) was taken through scan, clock tree, routing, fill and GDS with
the flow of commit 73b774c, and ``signoff run signoff/sarmiento_dpc.toml`` was run whole, in modes func and
shift at the slow, typical and fast corners, with ``--record``. The ECO, final and GDS stages were rerun
by hand after the first attempt, so the databases are not one clean ``make`` build.

1. Outline and placement
========================

``make outline`` on the FIFO_DEPTH 96 netlist (617,475 um2 of cells) gives a core of 2194.08 x 1462.86 um
and a die of 2214.24 x 1485.54 um. Placed slow-corner WNS moved from +0.194 ns (r01) to +0.246 ns. Scan
stitching split clock groups at 300 um: at 150 um it took 439 lockup latches, at 300 um 288 to 315, for 1%
more wire. The chains hold 865 and 866 flops.

2. First attempt
================

The first routed database failed in its ECO stage. Incremental detailed routing stopped with DRT-1010
on the router's own off-grid jogs at the SRAM and block pins, and with those wires destroyed it reached
330,384 markers and stopped with DRT-1231, so the ECO's repair round was switched off. The
ECO had also extracted parasitics before writing its database, which drops the router's patches, and the
first sign-off run showed::

    fail rules/Min_Area/Metal2: 8163 in .../routing/violations.txt
    fail rules/Min_Area/Metal3: 1123 ...
    fail rules/Min_Area/Metal4: 477 ...

Writing the database before extraction cleared them. One IR feed point lay on no VDD wire and stopped the
drop check, so feed points are now kept only over a strap of their net. A session with two corners
annotated only pin capacitance after extract_parasitics (clk port 0.035 pF against 0.203 pF through a
SPEF), which showed hold at -1.457 ns instead of -0.532 ns, so the flow now reads a SPEF for each corner.

3. Result
=========

Global route had no overflow (21.8% usage) and detailed route converged to no violation. The verdict was
SIGNOFF FAIL with 26 checks passed, among them DRC (0 markers), LVS, routing, IR (0.71%, 8.5 mV), power
(63.84 mW), gatesim, equiv, rtl, crossings, mutants (27 of 30, 17 of 20) and coverage. The failing items
are listed in the next table, each now a row of the pending list.

==================================  ==========================================================
Item                                Figure
==================================  ==========================================================
antenna                             9 nets over a ratio of 200, worst 257.7 (xa_data[11])
setup, func, slow                   -0.204 ns on 3 endpoints (in_index[8] to
                                    store_previous_buffer[1], band A to band B)
hold, func, slow / typ / fast       -0.178 / -0.215 / -0.317 ns (11 / 25 / 213 endpoints),
                                    worst s_axis_tvalid to event_dropped
hold, shift, slow / typ / fast      -0.085 / -0.119 / -0.244 ns (5 / 20 / 194 endpoints)
port skew, func, slow               0.519 ns against 0.5 (event_dropped at 5.474, mean 4.954)
clock-pin slew, typical             465 ps against 150 on 40 of 7,241 clock pins
slew, slow                          3 pins, worst 3.631 ns against 2.507
capacitance, slow                   17 pins, worst 381 fF against 300 (fetch_column[10])
==================================  ==========================================================

The clock tree has an insertion delay of 4.95 ns at slow and 2.08 ns at fast. Its ungated branch starts
with 38 sg13g2_buf_16 delay cells in series that balance it against the gated branches::

     1   19.3665    0.0465    0.2358    0.4803 ^ delaybuf_279_clk/X (sg13g2_buf_16)
     ...
     1   19.3266    0.0295    0.1021    4.2265 ^ delaybuf_316_clk/X (sg13g2_buf_16)
     1   19.9037    0.0296    0.1012    4.3278 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)

The 317 delay cells of the tree draw about 7 mW in every phase, of 22 mW of clock power at full load.
The hold misses at the input ports follow from the late register clock, since the port budgets count
from the mean arrival and allow 0 ns of minimum input delay. The SRAM clock offset after routing is 0.60
to 0.98 ns at slow (mean 0.77) and 0.23 to 0.42 ns at fast. 416 SRAM input pins carry one hold delay cell
each, which the plan allows.

4. What follows
===============

The clock tree is the cause of the hold, port-skew and clock-slew misses and of most of the common-mode
clock power. The next run rebuilds the tree for a short insertion delay without balancing chains, with a
buffer after each gate that drives a long or loaded net, repairs hold with a margin that survives
extraction, and repairs antennas before detailed routing.

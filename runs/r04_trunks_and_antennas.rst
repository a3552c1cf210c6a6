.. ---------------------------------------------------------------------------
.. r04_trunks_and_antennas.rst  Clock trunk repeaters, antenna rounds, gated scan_out
.. ---------------------------------------------------------------------------

==============================================================
r04  Clock trunk repeaters, antenna rounds and gated scan_out
==============================================================

The flow of commit 0d06561 (RTL 3c17330) was run in the working build folder from synthesis to GDS
with 8 threads, and the whole sign-off command was run on the result. The tree, global route,
detailed route, ECO and final stages ran twice, because a change to flow/clock_tools.tcl (which the
tree stage hashes) came in between; the second pass is the one judged here. Its GDS was not streamed
again before the sign-off run, so that run's DRC and LVS compared the second database with the first
GDS and failed on it (181,202 shapes and 5,744 cells differ). ``signoff run --only lvs,antenna`` on
the GDS streamed afterwards passed LVS (10 of 10 items) and found no antenna violation. DRC was not run
again on that GDS.

Diagnosis that led to the run
=============================

The r03 databases were read again with the flow's settings and both corners, and the latest rising
clock arrival (the slow corner's) was printed at a few tree pins: on the tree database with placement
parasitics, then after a global route of it, and on the final database with its extracted SPEF.

===========================================  ============  ============  ============
Pin                                          Placement     Global route  Extracted
===========================================  ============  ============  ============
u_gate_a.u_cell_clock_buffer/X               0.745 ns      0.856 ns      0.891 ns
clkbuf_0_clk_a/X (end of the 1,127 um wire)  1.319 ns      2.216 ns      1.343 ns
clkbuf_leaf_1_clk_a/X                        1.683 ns      2.607 ns      1.698 ns
clkbuf_leaf_32_clock_free/X                  1.941 ns      2.124 ns      1.964 ns
===========================================  ============  ============  ============

Global route put the wire from the band A gate to its tree at 1.36 ns (0.446 pF), where extraction
found 0.45 ns (0.287 pF): the platform's layer resistances, with which the flow estimates routed wires,
are three to five times the technology LEF's on Metal2 and Metal3. Hold repair at global route therefore
saw a band A clock 0.9 ns late and padded 3,441 paths, among them the ones that missed setup in r03
(three to five sg13g2_dlygate4sd3_1 each).

Changes
=======

- A clock net whose loads all lie over 300 um from its driver gets a sg13g2_buf_8 every 300 um: 28
  repeaters, on the three coarse gate trunks (clk_a 3, clk_b 2, clk_upd 3) and on long legs of the free
  branch's tree. Global route's hold repair then inserted 130 delay cells (3,441 in r03).
- After detailed routing, up to three rounds of fill removal, antenna repair, fill and detailed routing
  in the routing session: 7 antenna nets after the first route, 1 after the first round, none after
  the second.
- repair_design runs again after timing repair at global route.
- Each scan_out pin is its chain's last flop ANDed with test_mode (own check reset_xcheck).
- The clock report follows SRAM pin registers through hold delay cells.

Results
=======

The sign-off command ended SIGNOFF FAIL with 25 checks passed (frozen, rebuilt and levels not
applicable). Figures against r03:

==========================================  ====================  ====================
Sign-off figure                             r03                   r04
==========================================  ====================  ====================
Setup slack, slow                           -0.582 ns, 71 ends    -0.009 ns, 1 end
Setup slack, typical and fast               +1.424, +2.333 ns     +1.983, +2.672 ns
Hold func, slow, typical, fast              +0.175, +0.110,       +0.040, +0.049,
                                            +0.068 ns             -0.007 ns
Hold shift, slow, typical, fast             +0.148, +0.079,       +0.040, +0.011,
                                            +0.025 ns             -0.028 ns
Antenna nets over 200                       9                     0
Capacitance, slow                           4 pins                8 pins (411.6 fF)
Slew, slow                                  met                   6 pins (2.626 ns)
Port skew                                   0.287 ns              0.432 ns
Clock-pin slew at typical                   78 ps                 105 ps
Clock latency, slow                         2.39 ns               2.51 ns
Power                                       56.68 mW              57.09 mW
Clock power                                 14.03 mW              14.58 mW
IR drop                                     0.61%                 0.95%
Placed cells, cell area                     not recorded          35,172, 0.810 mm2
==========================================  ====================  ====================

- Setup at slow: one clock-gating check, rp_valid to u_gate_b.u_cell/GATE, misses by 9 ps.
- Hold at fast: s_axis_tuser[0] to in_error misses by 7 ps in func, scan_in[0] to
  u_reset_sync.first_stage by 28 ps in shift. The flow's stages load both corners, and the register
  that the SDC takes for the input budget is then picked for both corners at once, so the flow read
  these inputs at fast better than sign-off does (the same path had +0.157 ns in a two-corner session
  on the final database and -0.117 ns in a fast-only one on the flow's extraction). In mode func the
  flow never times scan_in for hold.
- Capacitance and slew: fetch_column[4] and u_correct.xa_index[6..10] drive wires of about 500 um from
  band A to band B, extracted at up to 0.41 pF at slow (0.37 pF on the flow's nominal extraction),
  which the estimates of placement and global route had kept under the 20% margin.
- record failed, as expected after a change: setup slack and the exception count moved (11 exceptions
  against 12, since the functional SDC no longer bounds scan_out).

What follows
============

Commit 30aff40 adds a stage after the tree that loads the fast corner alone, once for each mode's SDC,
and gives each input under 0.20 ns of hold slack a delay cell in place of its input buffer; on this
run's tree database it changed 21 inputs in func and 2 in shift. repair_design at the tree and at global
route now buffers nets over 400 um. The next run is a whole ``make signoff`` from a clean checkout.

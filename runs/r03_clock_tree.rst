.. ---------------------------------------------------------------------------
.. r03_clock_tree.rst  Clock tree rebuilt for insertion delay and power
.. ---------------------------------------------------------------------------

=============================================
r03  Clock tree rebuilt for insertion delay
=============================================

The second layout run kept the placed and scan-stitched database of r02 and ran the flow again from
the clock tree on, with 8 threads for every stage except the tree, which ran with 4 (see the end of
this record). The whole sign-off run and the project's own checks were run on the result.

Diagnosis
=========

In r02 the tree builder took the three coarse gates for sinks of a tree over the whole die. They sit
in one row beside the clk pin, yet their clock arrived 2.09 ns late at slow, behind ten buffer stages.
The builder then padded every branch to the deepest gated one with chains of its root buffer
(CTS-0036, 317 sg13g2_buf_16 delay buffers), which gave about 5.3 ns of insertion delay at slow. A
trial with the builder's latency balancing off (-no_insertion_delay) and nothing else changed spread
the flops from 1.64 to 5.23 ns and left the port registers 1.3 to 2.0 ns ahead of the mean, so the
balancing was not the cause but the cover for the gates' position in the tree.

Fix
===

- clk drives two buffers beside the pin: one feeds the coarse gates alone, the other a free branch
  with every other clk sink. The tree is built per gate output and for the free branch
  (-clk_nets), so the gated branches start one gate stage from the root. The free and gated
  registers came out at a mean of 2.44 and 2.41 ns at slow, and the free-branch padding added
  no buffer.
- The tree's root buffer is sg13g2_buf_8 instead of sg13g2_buf_16.
- Each gate output with more than two loads or a wire over 40 um gets a sg13g2_buf_8 (4 gates),
  and sinks more than 120 um from their driver get a sg13g2_buf_4 for each 40 um group (215
  buffers). Without them 75 clock pins were over 150 ps at typical.
- SRAM clock taps are taken within 300 um of the SRAM where one is early enough.
- repair_design runs after the tree and at global route with 20% slew and capacitance margin.
- Global route repairs setup with 0.15 ns and hold with 0.20 ns of margin, and antenna diodes
  with a ratio margin of 30.

Tree figures
============

Slow corner (1.08 V, 125 C) unless stated. Tree figures after the tree are on placement
parasitics, final figures on the flow's extraction (own checks, on sign-off's SPEF).

==========================================  ====================  ====================
Figure                                      r02                   r03
==========================================  ====================  ====================
Insertion delay after the tree, mean        5.264 ns              2.423 ns
Spread over 6,925 flops after the tree      4.693 to 5.835 ns     1.950 to 3.188 ns
Insertion delay final, slow                 5.196 ns              2.517 ns
Insertion delay final, fast                 2.179 ns              1.020 ns
Port registers from the mean, tree stage    +0.019 to +0.420 ns   -0.322 to +0.218 ns
Delay buffers of the builder                317 (buf_16)          0
Clock buffers, area                         2,546, 90,080 um2     2,449, 55,751 um2
Clock pins over 150 ps at typical           41 (routed)           0 (tree stage)
SRAM clock offset final                     0.637 to 0.912 ns     0.606 to 0.799 ns
Hold buffers, tree stage and global route   534 and not recorded  485 and 3,441
==========================================  ====================  ====================

Results
=======

The own power check gave a full-load cell power of 47.17 mW (54.33 in r02), idle 6.6% (14.0%) and
partial load 66.9% (70.3%) against 65%.

The whole sign-off run ended SIGNOFF FAIL with 26 checks passed. Hold, clock-pin slew, port skew
and slew now pass, and the rows for them were taken off the pending list. Its figures against r02
are given in the next table.

==========================================  ====================  ====================
Sign-off figure                             r02                   r03
==========================================  ====================  ====================
Power                                       63.84 mW              56.68 mW
Clock power                                 about 22 mW           14.03 mW
Clock latency, slow                         about 5 ns            2.39 ns
Port skew                                   0.519 ns              0.287 ns
Clock-pin slew at typical                   465 ps                78 ps
Setup slack, slow, typical, fast            -0.204 ns at slow     -0.582, +1.424, +2.333 ns
Hold slack func, slow, typical, fast        -0.178, -0.215,       +0.175, +0.110, +0.068 ns
                                            -0.317 ns
Hold slack shift, slow, typical, fast       -0.085, -0.119,       +0.148, +0.079, +0.025 ns
                                            -0.244 ns
Antenna nets over 200                       9, worst 257.7        9, worst 448.3
Capacitance over 300 fF, slow               17 pins               4 pins
==========================================  ====================  ====================

The failing checks are slack (setup at slow, 71 endpoints), electrical (capacitance), antenna
(pending) and record, which found no row for the block in runs/signoff.csv.

Global route overestimated the wire from u_gate_a's buffer to the band A tree (0.446 pF and
1.33 ns, against 0.287 pF and 0.43 ns after extraction). Its hold repair at 0.20 ns of margin
therefore inserted 3,441 delay cells, and these now sit on the paths that miss setup, such as
in_index[2] to store_previous_buffer[1] (three sg13g2_dlygate4sd3_1, 1.9 ns). The same path has a
sg13g2_buf_1 driving 298 fF across the bands. Detailed routing left 9 antenna nets over the ratio
of 200 although global route ended with none.

Stage times were 379.5 s for global route, 766.8 s for detailed route, 39.0 s for the ECO stage,
31.8 s for the final database and 4.1 s for the GDS. The whole sign-off run took 29.4 minutes, DRC
1,593 s of it, and the own checks about 10 minutes.

Open after this run
===================

- Setup at slow misses (see above). The next run should buffer the coarse gates' trunks so that
  global route and extraction agree, and repair hold at global route with less margin.
- Antenna: a repair round with a second detailed route in the routing session.
- Capacitance: 4 pins at slow over 300 fF.
- The partial-load power ratio is 1.9 points over its limit.
- runs/signoff.csv was not present in the run's checkout, so the record check failed. The figures were
  recorded afterwards by ``signoff run --only bench,size,placement,routing,power,slack,exceptions,record
  --record`` on the same databases, which gave the same setup miss (71 endpoints, -11.62 ns in all).
- The own check reset_xcheck fails with the same figure as on r02's database (2,056 unknown cycles on
  scan_out[0] in the netlist). final_layout failed on scan_chains, scan_ends and scan_lockups with the
  floorplan check as it stood before commit f25ea5c. The check of that commit, which follows the chains
  through hold delay cells and resized flops, passes on this database (29 of 29 verdicts).
- The tree database was made with 4 threads, the later stages with 8. The tree stage run again
  afterwards with 8 threads and the final scripts gave the same arrivals, taps, 485 hold buffers
  and slack (+0.071 and +0.050 ns), and no instance that shares a net's name. After the run, the names of
  the added clock buffers were changed so that no instance shares a net's name (Yosys refused the
  netlist otherwise). The 217 instances were renamed in the routed database with the same names
  that the flow now gives, and the final database, views and GDS were written again from it.

.. ---------------------------------------------------------------------------
.. r01_first_placement.rst  First synthesis and placement at full size
.. ---------------------------------------------------------------------------

=====================================
r01  First synthesis and placement
=====================================

The first full-size synthesis of all units with the seven SRAMs was placed on the designed floorplan
at FIFO_DEPTH 64 (commit 4280963, flow through global and detailed placement, 8 threads).

Synthesis gave 20,621 cells: 7 macros, 2 tie cells, 6,360 scan-ready flops and 217 clock gates, of
which 3 are the coarse gates u_gate_a, u_gate_upd and u_gate_b. Logic cells (macros, buffers and ties
aside) were 20,612 and the standard-cell area 0.576 mm2. The outline written from it is a core of
2165.76 x 1443.96 um (aspect 1.4999) at 52.0% utilization, in a die of 2185.92 x 1466.64 um.

After placement the design held 26,001 standard cells (0.616 mm2), including 1,465 tie cells (one for
each tied SRAM pin) and about 3,500 repair buffers. 98.7% of the flops sit behind a clock gate.

The worst slack of each path group at the slow corner (1.08 V, 125 C), with scan-ready flops, clock
gates, 5% derates early and late, and 250 ps of setup uncertainty, is given in the next table.

==============================  ==========================================  ==========
Group                           Worst endpoint                              Slack (ns)
==============================  ==========================================  ==========
Overall                         u_stats.residual[9]                         +0.194
SRAM read                       u_line_store.buffer_word1[63]               +0.438
SRAM inputs                     u_line_buf2 A_MEN                           +7.08
Into the multipliers            u_stats.u_multiplier.partial_carry[17]      +1.739
Out of the multipliers          u_update.gain_product[32]                   +1.256
Output FIFO                     u_egress.read_phase                         +1.506
m_axis_tready                   m_axis_tdata[14]                            +0.523
Band A to band B crossing       u_repair.cross_first                        +6.676
==============================  ==========================================  ==========

The clocks are ideal at this stage, so the SRAM read path does not yet see the planned early SRAM
clock. Placement reported no slew, capacitance or fanout violation.

Decision: the floorplan and the pipeline hold at placement, so no RTL change for timing. The count of
20,612 logic cells is far below the planned 31,000, so FIFO_DEPTH was set to its largest accepted value,
96, which gives 21,071 logic cells at synthesis (commit 064cb54). Nothing was added to reach a count.

Open after this run: the core grid has Metal5 stripes only over the SRAMs (pdngen stopped with PDN-0179
when they were extended over the core), the scan chains were not yet stitched, and the capture registers
of the SRAMs are not held at their pins by a placement constraint.

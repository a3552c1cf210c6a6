.. ---------------------------------------------------------------------------
.. r06_power.rst  Partial-load power by unit and class, and the RTL changes it led to
.. ---------------------------------------------------------------------------

=====================================================
r06  Partial-load power by unit and class
=====================================================

r05 missed one target of the specification: the own check power_phases gave partial load (the
object-line phase of the workload) 66.8% of the full-load standard-cell power (32.21 of 48.21 mW at
typical) against a limit of 65%. This record breaks both windows down by unit and by class, names the
parts that object lines share with open-belt lines, and gives the figures of the RTL changes that
followed.

Breakdown script
================

scripts/power_breakdown.tcl runs in its own OpenROAD session on the database, the SAIF windows and
the parasitics of power_phases (scripts/power_phases.sh calls it after scripts/power_phases.tcl and
prints its BREAKDOWN lines; it does not change the check's result). It takes each cell's typical
power from sta::instance_power (internal, switching and leakage) and leaves the SRAM macros out, as
power_phases does, so that its totals equal power_phases' cell figures.

Unit
    The top-level instance in the cell's name (u_ingress. to u_config.). A register that Yosys named
    after a top-level net (in_data, coef_word, line_waiting_age, m_axis_tdata, ...) takes the unit whose
    output port drives that net in rtl/sarmiento_dpc.v. Synthesis flattens the design, so the
    combinational cells, the placement, timing and hold buffers and the clock tree have no unit in
    their names; each of them is shared out equally among the units whose registers or macros it
    reaches, by a walk back from every input pin (clock pins included) of each unit's registers and
    macros through everything that is not a register or a macro. A clock buffer thus goes to the units
    it clocks, and enable logic to the units behind its gate. Rest is what reaches no unit (the reset
    synchronizer, the scan lockup latches, the scan_out gates).

Class
    Clock network: the buffers, inverters and gates reached from clk through their clock inputs.
    Register clock pins: the internal power of the registers with every pin but the clock held still
    at its window's duty (sta::set_power_pin_activity), which is the power that each clock edge draws
    whether or not the register changes. Hold delay cells: sg13g2_dlygate*. Other sequential: the rest
    of the registers' power (data and reset pins, output switching). Combinational: everything else.

r05 breakdown
=============

The r05 routed database (build of commit 0121b13, RTL 3c17330), the workload SAIF of the r05 own
check, typical SPEF from sign-off. Standard-cell power in mW.

==================  ==========  ==========  =============
Unit                Full load   Partial     Partial/full
==================  ==========  ==========  =============
u_ingress           1.524       1.453       95.3%
u_coef_store        7.651       4.657       60.9%
u_correct           3.594       3.225       89.8%
u_update            4.992       0.166       3.3%
u_stats             6.930       0.515       7.4%
u_line_store        2.978       2.748       92.3%
u_repair            9.842       9.130       92.8%
u_egress            8.218       8.113       98.7%
u_config            2.006       1.849       92.1%
rest                0.478       0.349       73.1%
total               48.213      32.206      66.8%
==================  ==========  ==========  =============

==============================  ==========  ==========  =============
Class                           Full load   Partial     Partial/full
==============================  ==========  ==========  =============
Clock buffers and gates         14.551      10.360      71.2%
Register clock pins             10.658      6.379       59.8%
Hold delay cells                1.300       0.652       50.2%
Other sequential                10.861      7.293       67.1%
Combinational                   10.843      7.522       69.4%
total                           48.213      32.206      66.8%
==============================  ==========  ==========  =============

Unit by class in the partial window (full load in brackets), mW:

==============  ===============  ===============  =============  ===============  ===============
Unit            Clock network    Register clock   Hold delay     Other seq.       Combinational
==============  ===============  ===============  =============  ===============  ===============
u_ingress       1.029 (1.039)    0.245 (0.258)    0.039 (0.050)  0.096 (0.122)    0.044 (0.056)
u_coef_store    1.974 (2.822)    1.591 (2.091)    0.062 (0.252)  0.435 (0.977)    0.595 (1.510)
u_correct       1.069 (1.126)    0.949 (1.007)    0.052 (0.067)  0.442 (0.544)    0.713 (0.850)
u_update        0.002 (1.446)    0.000 (1.879)    0.000 (0.111)  0.043 (0.602)    0.120 (0.954)
u_stats         0.164 (1.802)    0.004 (1.588)    0.001 (0.279)  0.082 (1.863)    0.264 (1.397)
u_line_store    1.172 (1.207)    0.916 (0.968)    0.108 (0.132)  0.362 (0.442)    0.189 (0.229)
u_repair        2.679 (2.818)    2.078 (2.214)    0.217 (0.229)  2.174 (2.464)    1.981 (2.117)
u_egress        1.475 (1.475)    0.322 (0.323)    0.098 (0.099)  2.970 (3.037)    3.249 (3.284)
u_config        0.745 (0.745)    0.088 (0.088)    0.002 (0.002)  0.662 (0.766)    0.351 (0.405)
rest            0.049 (0.072)    0.186 (0.242)    0.073 (0.080)  0.025 (0.044)    0.017 (0.040)
==============  ===============  ===============  =============  ===============  ===============

Registers that draw most in the partial window (whole register power, mW, partial and full):
u_egress FIFO entries 2.926 and 2.992; the repair skew store 0.818 and 1.039; u_config.readback 0.510
and 0.572; coef_word 0.345 and 0.421; the four coefficient read data registers (bank_data0 to 3) 0.31
each in both windows; the three line buffer read data registers (buffer_word0 to 2) 0.27 to 0.30 each.

What the tables say
-------------------

Update and statistics hold on object lines (3% and 7% of their full-load power). Everything else works
on every line, and 0.87 mW less in the partial window alone, or 2.49 mW less in both, would bring the
ratio to 65%. The largest parts that object lines share with open-belt lines:

- The output FIFO, 8.1 mW in both windows. The workload never backs the stream up, so every sample is
  written into one of the 96 entries and read in the next cycle, yet the write word reaches the data
  pins of all 1,728 entry flops (2.9 mW of other sequential: the flops' data-pin power, while their
  gates are closed), and the 96:1 read multiplexer follows read_index every cycle (2.2 mW of
  combinational cells that feed m_axis_tdata alone).
- The SRAM read data registers (dpc_sram read_word, 7 x 64 flops): loaded at every edge although a
  macro's output changes only after a read, which comes once in four cycles for a coefficient bank and
  less for a line buffer. They are 448 of the 757 flops clocked directly by the band A and band B gates
  (open 98% and 100% of the partial window), with 1.26 mW of clock pins in band A and 0.97 mW in
  band B, and the larger part of the load of those gates' 263 tree buffers (4.1 mW).
- The corrector pipeline (u_correct, about 200 flops with no enable) is clocked whenever the band A gate
  is open, which includes the stored flag fetch of the last, released object line (about a fifth of the
  partial window), when no sample is in the pipeline.
- The statistics fields of coef_word (mean and msq, 27 bits) are loaded with every sample of an object
  line, and reach the data pins of u_stats' history registers behind their closed gate.

No coefficient word is written back on an object line: the write, enable and data registers of the four
banks do not toggle in the partial window (the wrappers tie the bit mask to ones, with no register).

RTL changes
===========

Each change keeps every register that matters at the value it had, so the output stream is the same
cycle for cycle. The twelve testbench runs were also made with a probe that writes m_axis_* and
scan_out at every edge, on the r05 RTL and on the changed RTL, and the two traces are identical in
all twelve runs.

SRAM read data registers (fde3a36)
    dpc_sram's read_word was loaded at every edge. It is now loaded when read_done is high, and
    read_done is macro_read one edge later, so read_word takes A_DOUT at the edge after the macro's
    read edge, as before. The macro changes A_DOUT only at a read (a read and a write on one edge never
    happen, which the wrapper asserts), so between reads the old register loaded the same word again.
    Synthesis turns the enable into one gate per SRAM, below u_gate_a for the coefficient banks and
    below u_gate_b for the line buffers.

Output FIFO (9ce4a78)
    tail_word holds the last word written (loaded at every FIFO write). When the next write displaces
    it (tail_fill: a write into a FIFO that is not empty), the entry at the tail's index
    (write_index - 1) is loaded with tail_word if the tail stays unread, and with zero when the output
    register takes the tail at that same edge (tail_spill low). The head is tail_word when the FIFO
    holds one word, and otherwise the entry at array_index, a copy of read_index that is loaded only
    while the FIFO holds more than one word or a spill is made. The entry gates' enables do not
    depend on m_axis_tready, which reaches the entries' data through tail_spill only. The counts,
    overflow, closing beat and discard rules read the same pointers as before.

Statistics fields (e403290)
    coef_word[62:36] (mean and msq) is loaded by samples 1 to 2047 only when in_type is not object,
    and by parking and host writes as before. The other 37 bits are loaded as before. dpc_stats,
    their only reader, is clocked on object lines neither by the line nor by the write-back that
    ends before the next line may start.

A fourth change, an enable on the corrector's stage registers (high from a sample, line end or error
at the input register until five edges later), was built and measured (59.6% on placement
parasitics) and then left out: its gate and tree added 0.23 mW of clock network to u_correct at full
load and saved 0.06 mW in the partial window, so it lowered the ratio by raising full-load power.
That build also showed that the first FIFO version, whose entry gates waited for m_axis_tready, put
the port on six entry gates (setup -0.174 ns at the tree stage).

Figures at the tree stage
=========================

Both designs were built here from synthesis to the clock tree (``make cts`` with OUT set to a folder
of its own, 8 threads) and power_phases was run on each tree database with its netlist (OpenROAD
write_verilog) and the placement estimate of parasitics. The r05 build above is the same RTL as the
first column, routed.

======================================  ====================  ====================
Figure                                  r05 RTL (3c17330)     Changed RTL (247b300)
======================================  ====================  ====================
Full-load cell power                    47.21 mW              38.84 mW
Partial-load cell power                 31.60 mW              23.32 mW
Partial / full                          66.9%                 60.1%
Idle / full                             6.9%                  7.9%
Clock group, full and partial           14.29, 10.12 mW       13.29, 9.23 mW
Setup and hold worst slack at the tree  +0.027, -0.003 ns     +0.076, +0.042 ns
Flip-flops and clock gates (synthesis)  6,926 and 242         6,959 and 250
======================================  ====================  ====================

By unit, in mW at the tree stage:

==================  =====================  =====================
Unit                r05 RTL full, partial  Changed full, partial
==================  =====================  =====================
u_ingress           1.373, 1.303           1.175, 1.107
u_coef_store        7.590, 4.632           6.097, 3.077
u_correct           3.574, 3.211           3.615, 3.238
u_update            4.906, 0.170           4.766, 0.165
u_stats             6.714, 0.510           6.802, 0.487
u_line_store        2.869, 2.658           1.957, 1.732
u_repair            9.464, 8.797           9.628, 8.977
u_egress            8.215, 8.110           2.424, 2.417
u_config            1.944, 1.787           1.926, 1.766
rest                0.562, 0.423           0.448, 0.358
total               47.211, 31.600         38.839, 23.323
==================  =====================  =====================

The routed figure comes from a later full flow run; placement and routing each moved r05's ratio by
0.1 point here (66.9% at the tree, 66.8% routed).

Gating-check path
=================

The r05 path ends at _27634_, which is not one of the three coarse gates but the gate that synthesis
inferred for u_config's reply registers (reply_data, reply_crc, reply_word), placed mid-die at
(1082, 915) um and clocked from the free branch. Its enable is reply_start or reply_valid and
reply_ready, and reply_ready came from the age test of dpc_egress on line_waiting_age of dpc_repair.
After the change the test is a register (reply_age_ok). At the tree stage, with placement parasitics
at slow, the gate's worst enable path went from +0.449 ns (reply_length to _27634_) to +3.238 ns
(table_ready to the same gate, now _27444_). The coarse gates' enables were timed on the r05 routed
database with its slow SPEF and were left as they are: +1.31 ns (u_gate_a), +1.43 ns (u_gate_b) and
+0.64 ns (u_gate_upd), each worst through the reset term that holds the gates open during reset.

Checks on the changed RTL
=========================

=====================================================  ===================================================
Check                                                  Result
=====================================================  ===================================================
make model-check                                       self-test 22 of 22, 48 case files
make bench                                             12 of 12 runs pass, after each of the four commits
Output traces of the twelve runs against the r05 RTL   identical at every edge
scripts/reset_xcheck.sh on the tree-stage netlist      pass, 0 unknown in RTL and netlist
make mutants (lock, design, bench, mutants, coverage)  pass: 27 of 30 caught (90%), control 16 of 20 (80%)
=====================================================  ===================================================

One survivor of the control draw is in the new logic: reply_age_ok stuck at 1. No testbench run has
a reply that becomes valid while a line has waited longer than 2125 - n cycles, so no run can tell
the test from its absence. The other survivors (product_first stuck at 1, the update gate's enable
stuck at 1 and its reset term, gain_delay without reset, front_pre stuck at 0, the gain load enable
stuck at 1) are in logic that these changes did not touch.

The tree stage's clock report (flow/clock_report.tcl at slow) of the changed build gives SRAM clock
offsets of 0.573 to 0.913 ns (mean 0.716 ns), against 0.350 to 1.008 ns (mean 0.689 ns) in the r05
build's report, and SRAM input hold slacks of +0.053 to +0.105 ns. Its port registers span 0.93 ns
(1.780 to 2.712 ns of clock arrival), against 0.40 ns in the r05 RTL rebuilt here: u_egress.read_phase,
buffer_read_pointer and m_axis_tvalid sit on an early leaf of the free branch, which this build did not
pad (free registers at 2.459 ns against 2.518 ns for the gated ones). The report counts only registers
without a bus index in their names, and the sign-off limit of 0.5 ns applies to the routed database,
so this is a risk for the next full run, not a measured failure. Whether it comes from the changed
egress placement or from the tree was not established.

Not done here: the routed figure, and the own checks other than power_phases and reset_xcheck
(gating_share, clock_offset and the rest run on a routed database).

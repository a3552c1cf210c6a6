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

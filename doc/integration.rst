.. ---------------------------------------------------------------------------
.. integration.rst  Notes for the chip's top-level integration
.. ---------------------------------------------------------------------------

=================================
sarmiento-dpc integration notes
=================================

1. Views
========

``make views`` writes the hand-off views of the final database into build/sarmiento_dpc/views/, each by
a script from the final database and the committed constraints, never by hand, and ends with the
project's own hand-off check (section 9), whose failure fails it. They are listed in the next table.

=================================  =============================================================
File                               Content
=================================  =============================================================
sarmiento_dpc.lef                  Abstract with pins and their antenna areas, obstructions on
                                   Metal1 to TopMetal1
final.gds                          Layout with metal fill on Metal1 to TopMetal1 (below),
                                   nothing on TopMetal2
final.v                            Netlist after routing, with scan
sarmiento_dpc_slow.lib, _fast      Timing model in mode func at slow (1.08 V, 125 C, maximum RC)
                                   and fast (1.32 V, -40 C, minimum RC)
sarmiento_dpc_shift_slow.lib,      Timing model in mode shift at slow and fast
sarmiento_dpc_shift_fast.lib
sarmiento_dpc_slow.spef, _fast     Parasitics of the final layout at slow (maximum RC) and fast
                                   (minimum RC), as sign-off times them (section 8)
sarmiento_dpc_func.sdc, _shift     Self-contained constraints of modes func and shift (section 7)
sarmiento_dpc_sram_current.txt     Current of each SRAM macro at full load and in the
                                   initialization sweep (section 3), estimates
=================================  =============================================================

OpenROAD writes the abstract without antenna values; flow/lef_antenna.py adds to each pin the metal
area of its net inside the block on each layer, the diffusion of the drivers and diodes on it, and the
gate area of the inputs on it, from the final DEF and the cells' LEF, so that the chip's antenna repair
sees the gate behind each input pin.

The final stage fills Metal1 to Metal5 with shapes 1 to 5 um wide, 0.6 um apart and 0.6 um from other
metal, and TopMetal1 with the platform's 10 x 5 um shapes (flow/fill_rules.py writes the rules for
OpenROAD's density_fill; the kit's filler rules allow 0.42 um). It then removes the fill on Metal2 to
TopMetal1 within 2 um of the wires of every setup path under 0.35 ns at slow, on the wire's layer and
the layers above and below it (specification, section 11.4). With the kit's density rules, which the
sign-off configuration leaves out, the 120 MHz grade's GDS of run r25 reads Metal1 44.96%, Metal2
37.13%, Metal3 38.59%, Metal4 45.27%, Metal5 50.93% and TopMetal1 40.47% over the block, within the
kit's 35 to 60% (25 to 70% on TopMetal1), and every 800 um window of Metal1 to Metal5 at 30.12% or
more. Two global rules fail there and are the chip's: Activ at 32.89% against 35% (the rows are full
of cells and fillers, and no active fill is drawn), and TopMetal2 at 0%, which belongs to the chip.
The 144 MHz grade meets the Activ rule with decap cells (section 12.3). The fill is floating, and the
sign-off extraction leaves it out: on r10's database the denser fill changed no sign-off figure, and
the keep-outs of r25 changed none.

The timing models are written by OpenROAD's write_timing_model, one corner and mode a session, and
their input setup and hold arcs are then written again with the constraints' derates (section 8). The
supply pins VDD and VSS are pg_pin groups with a voltage_map in the models. The SRAM macro has no
-40 C view, and its -55 C view is used at the fast corner.

2. Outline and pins
===================

The outline is frozen: a die of 2214.24 x 1485.54 um (3.289 mm2) with a core of 2194.08 x 1462.86 um
(3.210 mm2) whose lower left corner is at (10.08, 11.34) um. The input stream pins are on the west edge
within the band between the north and middle macro rows, the output stream pins on the east edge level
with the band between the middle and south rows, and clk, rst_n, test_mode, scan_en, scan_in and
scan_out on the south edge below the free south-east macro slot.

3. Supplies and drop
====================

VDD and VSS are block pins on TopMetal1 vertical straps 6 um wide, each net at a 100 um pitch with the
two nets 50 um apart. The block was signed off for drop with the chip's TopMetal2 straps taken as
horizontal, VDD and VSS alternating every 100 um from 50 um above the die's south edge, so that each net
is fed every 200 um on each of its straps. A chip grid with that pitch or a finer one keeps the block's
share of the drop. The release run r13 gives 19.8 mV (1.65%) on the worse rail at the full-load power
of 51.04 mW (r08 and r10: 20.0 mV at 49.80 mW), so about 1.3% of the 3% limit is left for the chip's
own grid. TopMetal2 belongs to the chip,
and the block draws nothing on it.

The SRAM figures are in the next table and in the view sarmiento_dpc_sram_current.txt, which
scripts/sram_current.py writes at each ``make views``. The figures are those of the release runs r08, r10 and r13 (equal within 0.001 mA), at the typical corner and 1.2 V (r06's views of the r05
build gave the same within rounding). All of them
are estimates: they rest on the SRAM Liberty's state-dependent internal power (over 99% of each figure;
leakage is 0.40 uW a macro). The Liberty names no supply for its power, so VDD and VDDARRAY are not
told apart, and the IR analysis put each instance's whole figure on VDD and on VSS.

- Full load is the figure that the sign-off command's IR analysis used: its power check (workload run,
  full-load window 35,936 to 141,532 ns, typical corner, extracted parasitics) wrote it to
  build/signoff/sarmiento_dpc/power/instances.tsv, and ir/VDD.tcl and ir/VSS.tcl hand the same watts to
  the solver at 1.2 V; the script checks that the three agree and that the sign-off run is of this
  database (report.json's sha256 of final.odb).
- The sweep is the initialization sweep after reset, 2,048 cycles from cycle 6 of the project's own
  power_phases workload run (scripts/power_phases.sh, its SAIF of that window), with each instance's
  power from scripts/sram_power.tcl in the session of scripts/power_phases.tcl. The sign-off command
  ran no IR analysis in that window. The same run's full-load window gives 9.362 mW in all, against
  9.374 mW from sign-off's own simulation.

==================================  ===================  ==========  ==========  ==========  ==========
Instance                            Macro                Full load               Sweep
                                                         (mW)        (mA)        (mW)        (mA)
==================================  ===================  ==========  ==========  ==========  ==========
u_coef_store.u_coef_bank0.u_macro   coefficient bank 0   1.968       1.640       0.620       0.516
u_coef_store.u_coef_bank1.u_macro   coefficient bank 1   1.969       1.641       0.620       0.516
u_coef_store.u_coef_bank2.u_macro   coefficient bank 2   1.968       1.640       0.620       0.516
u_coef_store.u_coef_bank3.u_macro   coefficient bank 3   1.968       1.640       0.620       0.516
u_line_store.u_line_buf0.u_macro    line buffer 0        0.402       0.335       0.001       0.001
u_line_store.u_line_buf1.u_macro    line buffer 1        0.549       0.458       0.001       0.001
u_line_store.u_line_buf2.u_macro    line buffer 2        0.549       0.458       0.001       0.001
All seven                                                9.374       7.812       2.481       2.068
==================================  ===================  ==========  ==========  ==========  ==========

The sweep writes the four coefficient banks, each at about a third of its full-load power, while the
line buffers draw only their leakage and idle internal power.

4. Clock
========

Port budgets count from the mean clock arrival at the block's registers, so the chip's tree must allow
for the block's insertion delay. The mean arrival in r13 is 2.61 ns at slow, 1.64 ns at typical and
1.11 ns at fast (r08 and r10: 2.53, 1.59 and 1.07 ns). The block has one clock, clk, at 8.333 ns in mode func and 40 ns in mode shift. The SDC
views name the register that stands for that mean and its arrival at each corner (section 7).

The input budgets take data that changes no earlier than the block's mean clock arrival (a minimum
input delay of 0 from it). The input stream and scan_in pins reach their first registers through delay
cells wherever hold at fast had less than 0.21 ns of slack on placement parasitics with that budget
(specification, section 7.3); in the sign-off run of r13 no endpoint of the block has less than
+0.076 ns of hold slack at fast.

5. Reset and the output stream
==============================

A reset of the block cuts an output line short without a TLAST. The serializer's end of the stream
must be held in reset whenever rst_n is low, because the stream outputs clear asynchronously when rst_n
falls. The block's input has no ready. Lines that start in the 2,060 cycles after reset are lost, and
those from R + 3 on are counted in DROPPED.

m_axis_tready may be low for up to 93 cycles in all (FIFO_DEPTH - 3) while one line is output, when the
FIFO is empty at the line's start. A reply of n words that goes out while the line's samples wait in
the FIFO (interface specification, section 10.3) takes n of those cycles. Longer stalls truncate the
line with a closing beat and count it in OVERFLOWS. A receiver that withholds ready cycles at every
line delays replies by up to one line, because a reply takes its turn at the next line end.

6. Test
=======

Scan uses eight chains from scan_in[7:0] to scan_out[7:0], shifted at 25 MHz with test_mode and
scan_en high. The number of flops on each chain, from Release 1.6's final databases (runs r22 and r23),
is given in the next table (the 144 MHz grade's database of Release 1.5 has 877 to 888).

=====  =======  =======  =======  =======  =======  =======  =======  =======
Grade  chain 0  chain 1  chain 2  chain 3  chain 4  chain 5  chain 6  chain 7
=====  =======  =======  =======  =======  =======  =======  =======  =======
120    904      852      860      871      905      876      886      872
144    887      870      862      928      899      889      886      897
=====  =======  =======  =======  =======  =======  =======  =======  =======

test_mode passes the raw rst_n to every flop, and scan_en opens every clock gate. In functional use
both are held low. Each scan_out pin is its chain's last flop ANDed with test_mode, so it stays low
while test_mode is low, as the RTL's tie-off does.

7. Constraints
==============

The committed constraints (constraints/) source the sign-off installation's helper, whose
at_mean_arrival picks on the loaded layout the register clock pin nearest the mean clock arrival at
every corner, and count the port budgets from it. flow/views_sdc.tcl reads them on the final database
with the slow, typical and fast corners and their sign-off parasitics, takes the pin that the helper
picks, and writes the constraints' own text again with the helper's lines replaced by that pin and its
arrival. Clock, uncertainty, case analysis, derates, driving cell (sg13g2_buf_4 on every input) and
load (30 fF on every output), port delays and exceptions, with their comments, are the constraints'.
The clock is propagated without the flow's ::clock_tree_built switch. In the release run r13 the pin
is u_egress.entries[160]$_DFF_PN0_/CLK, and its arrival is:

=======  ===========  ==========  ===========================
Corner   Early (ns)   Late (ns)   Registers' mean (ns)
=======  ===========  ==========  ===========================
slow     2.4755       2.7361      2.6077
typical  1.5595       1.7236      1.6411
fast     1.0536       1.1645      1.1071
=======  ===========  ==========  ===========================

The SDC works two ways:

- With the block's netlist loaded (final.v, its SPEF and the kit's cells), the budgets count from that
  pin (set_input_delay and set_output_delay -reference_pin). The timer takes the pin's late arrival for
  every -max delay and its early one for every -min delay.
- With the block's Liberty model, which has no registers, the budgets count from two virtual clocks,
  clk_reference_in (launching the inputs) and clk_reference_out (capturing the outputs), whose source
  latency is the pin's arrival at the model's corner, taken as the timer takes it with the netlist. The
  corner is read from the loaded model's library name, so load the model of one corner a session (port
  delays can't differ by corner); the SDC stops with an error otherwise.

flow/views_sdc_check.tcl reads each SDC view in a session that has only the views and the kit (the kit's
LEF and Liberty, final.v, the two SPEF views; nothing of the project or of /opt/signoff, read from
within the views folder): the read prints no warning or error, and the constraints the timer then holds
(write_sdc) equal those it holds with the committed constraints, line for line. Timed so in r13, the
views give func setup +0.1161 ns at slow and +2.4119 ns at fast, hold +0.2239 (slow) and +0.0759 ns
(fast), and shift setup +17.431 and +18.882 ns, against sign-off's +0.1141, +2.4140, +0.2239, +0.0759,
+17.431 and +18.882 ns. The view names one pin for every corner, while sign-off's one-corner sessions
each pick their own, which can move a port budget by a few picoseconds (5 ps at fast in r06).

8. Corners and timing models
============================

The figures of this section come from run r13, the views that ``make views`` wrote from the final
database of commit 2b2a10c: the models' arcs as scripts/port_arcs.py tabulates them from the Liberty
files, and the integration trial's errors from its compare.txt (section 10). Release 1.1's views (r10)
differ where the clock tree of r12 changed the arcs (s_axis_tdata's hold arcs at slow were 0.581 to
1.998 ns there); before r10 this section gave run r06's figures, from the views of the r05 build, before
the clock tree was balanced.

The sign-off command (``signoff help timing``; its output folder build/signoff/sarmiento_dpc/parasitics)
extracts the final layout once with OpenRCX and the kit's IHP_rcx_patterns.rules, after setting each
cut layer's resistance to the technology LEF's (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm;
the database holds a tenth of that from the platform's setRC.tcl). IHP's rules are nominal only, so
each corner is that extraction with a capacitance scale in its header: ``*C_UNIT 1.12 PF`` at
slow (maximum RC), 0.88 at fast (minimum RC) and 1 at typical; resistance is not scaled. flow/views_rc.tcl
does the same, and in runs r06, r10 and r13 its slow and fast SPEF equal sign-off's byte for byte but for the date line.
The views before r06 came from nominal extraction with the database's via resistances.

Each timing model is written in an OpenROAD session of its own, with that corner's Liberty and SPEF
alone: with several corners loaded, write_timing_model takes the worst arrival over them, and the fast
view got the slow clock-to-output, which hides hold misses at the top. The model is written from the
SDC view without any set_driving_cell: a driving cell on clk put its delay into every arc (0.33 to
0.39 ns at slow and 0.07 to 0.10 ns at fast in run r06, into a clock pin of 0.248 pF), and one on a data
input added 0.02 to 0.12 ns (slow) to its setup and took as much from its hold, which the chip's own
driver then counts again.

write_timing_model sets the constraints' derates aside, so its setup and hold arcs are those of a
design without on-chip variation, and the chip's derates reach only the model's delay arcs (clock to
output), not its check arcs. flow/views.tcl therefore writes each input's setup and hold arc again
from the block's timing with the derates: setup = period - setup uncertainty - (worst setup slack +
arrival at the input), hold = arrival at the input - worst hold slack - hold uncertainty, for a rising
and a falling input. The same sums without the derates must give the model's own arc within 1 ps first;
where they don't, the model's arc is kept and listed (views_work/NAME_checks.txt). In run r13 that raised
the setup arcs by 0.14 to 0.28 ns and the hold arcs by 0.14 to 0.23 ns at slow (0.06 to 0.11 ns at
fast); 104 arcs in func and 76 in shift were rewritten, and the arcs kept are rst_n's (a bound by
set_max_delay -ignore_clock_latency).

The model's port arcs (ns; setup and hold the larger of rise and fall, clock to output at 30 fF, the
lowest and highest over the group) in mode func, from scripts/port_arcs.py:

=============  ====  ================  ==============  ================  ==============
Ports          Pins  Setup slow        Hold slow       Setup fast        Hold fast
=============  ====  ================  ==============  ================  ==============
m_axis_tready  1     1.047             1.540           0.314             0.680
rst_n          1     -2.079            -               -0.882            -
s_axis_tlast   1     0.066             1.668           -0.054            0.719
s_axis_tvalid  1     1.029             1.677           0.244             0.757
s_axis_tdata   16    -1.427 to -1.020  1.541 to 1.877  -0.634 to -0.493  0.696 to 0.814
s_axis_tuser   3     -0.094 to 1.023   1.431 to 1.538  -0.111 to 0.241   0.620 to 0.673
scan_in        8     -1.534 to 0.119   0.526 to 1.882  -0.699 to -0.048  0.298 to 0.838
=============  ====  ================  ==============  ================  ==============

Clock to output in func at 30 fF: m_axis_tdata 3.563 to 4.027 ns at slow and 1.469 to 1.644 ns at fast,
m_axis_tuser 3.317 to 3.908 and 1.392 to 1.609, m_axis_tlast 3.960 and 1.624, m_axis_tvalid 3.880
and 1.567. The model has one clock-to-output table, the late path's, for setup and hold alike,
and at fast it takes the fast corner's. Its clock pin carries the tree's insertion as minimum and
maximum clock-tree arcs: 1.785 to 3.274 ns at slow and 0.753 to 1.462 ns at fast. The shift models
add scan_out (3.512 to 5.417 ns at slow, 1.434 to 2.184 ns at fast) and the arcs of shift: their
setup arcs equal func's but for rst_n (4.165 ns at slow, 1.537 ns at fast), and their hold arcs at slow
are 1.380 to 1.734 ns for s_axis_tdata, 1.264 to 1.508 ns for the other stream inputs and 0.736 to
2.040 ns for scan_in.

The hold arcs at slow are large because the arcs count from the clock pin and the registers are
clocked 2.6 ns after it at slow: an input must hold for about the insertion delay less its own path.
The SDC views give the same budgets from the mean register arrival (section 7).

Against the block's own timing at those ports in the sign-off run, the integration trial of run r13
(section 10) gives each port's slack through the model in a top and the block's own slack with the same
budgets; their difference is the model's error, positive where the model is optimistic (ns):

=====================  ===================  ===================  ===================  ===================
Ports, mode func       Setup slow           Hold slow            Setup fast           Hold fast
=====================  ===================  ===================  ===================  ===================
s_axis_tdata           -0.005 to +0.014     +0.000 to +0.013     -0.005 to -0.001     +0.004 to +0.006
s_axis_tuser           +0.010 to +0.038     -0.014 to -0.004     -0.002 to +0.004     -0.003 to +0.003
s_axis_tlast, tvalid   +0.034               -0.012 to -0.011     +0.004 to +0.005     +0.002
m_axis_tready          -0.004               +0.013               -0.004               +0.006
m_axis outputs         +0.027 to +0.029     -0.026 to -0.025     +0.011 to +0.012     -0.011 to -0.010
scan_in                -0.009 to -0.003     -                    -0.002 to -0.001     -
=====================  ===================  ===================  ===================  ===================

In mode shift: stream inputs -0.007 to +0.036 ns (setup only: they are bounded by set_max_delay),
stream outputs +0.029 to +0.031 (slow) and +0.009 to +0.010 ns (fast), scan_in setup -0.007 to -0.001
and hold +0.007 to +0.013 ns at slow, setup -0.004 to -0.003 and hold +0.004 to +0.006 ns at fast,
scan_out setup +0.027 to +0.029 and hold -0.025 to -0.023 ns at slow, setup +0.011 and hold -0.010 to
-0.009 ns at fast.

So the models are within 0.04 ns of the block's own timing at every data port, and within 0.02 ns at
fast. What is left comes mostly from the clock pin, which the top drives as a lumped pin capacitance
and the block as its extracted net, and at fast from the reference pin's 5 ps (section 7). Without the
derated check arcs the inputs would be optimistic by the amounts that the derating added (0.14 to
0.28 ns in setup and 0.14 to 0.23 ns in hold at slow). Allow 0.05 ns at the block's ports for the
model. One arc is not meaningful under the SDC's bounds: rst_n's setup arc counts from the clock at
the registers, so under set_max_delay -ignore_clock_latency the top is 2.49 ns (slow) and 1.04 ns
(fast) optimistic in func, and 0.54 and 0.32 ns in shift; the block's own reset slack is +7.92 ns at
slow. In r06 scan_in[3]'s func arc was also 1.11 ns optimistic against a one-period bound; in r10 and
r13 every scan_in pin is within 0.011 ns in both modes. Ports that only set_max_delay bounds (scan_in in func, rst_n, the
stream in shift) have no hold check through the model, as in the block.

9. Hand-off check
=================

scripts/check_views.py runs at the end of ``make views`` and fails it when an item fails; an item that
can't run (a missing or unreadable view, no KLayout) fails. Its items:

- files: the views folder holds the twelve views of section 1 and nothing else.
- pins: pin names, directions and bus widths agree among the LEF, the four Liberty views, the
  netlist's top module and the GDS labels (names only in the GDS); VDD and VSS are supplies in the LEF,
  pg_pins in the Liberty views and labels in the GDS.
- outline: the LEF's SIZE, the GDS top cell's extent and its prBoundary equal the frozen die (the core
  of flow/sarmiento_dpc/outline.tcl with the margins of setup.tcl): 2214.24 x 1485.54 um at 0, 0.
- topmetal2: no shape on TopMetal2 or TopVia2 in the GDS (any purpose, whole hierarchy) or in the LEF.
- edges: each signal pin lies on the edge the specification gives it (``s_axis_*`` west, ``m_axis_*``
  east, clk, rst_n, test_mode and ``scan_*`` south): each of its LEF rectangles, and the GDS pin shape under its
  label, touches that edge.
- corners: the Liberty views are of their corners (library name, voltage, temperature), and the SPEF
  views carry C_UNIT 1.12 (slow) and 0.88 (fast).
- sdc: the SDC views read no other file and name no part of the sign-off installation.

In the release runs r08, r10 and r13 it passes all seven: 64 signal pins in six buses and single pins, 21 on the west
edge, 23 on the east and 20 on the south. In run r06 it failed, as it must, on a copy of the views with
a renamed LEF pin, on one without the GDS, and on a LEF with a pin moved 2 um off its edge.

10. Integration trial
=====================

``make views-trial`` (scripts/views_trial.sh, after ``make views``) reads the views as the chip's owner
would: a fresh OpenROAD session with the kit's technology and cell LEF and cell Liberty, the block's
LEF, its Liberty model of one corner and its SDC of one mode, and a top netlist chip_top that
scripts/views_trial.tcl writes from the LEF's pins, with the block as u_dpc and each pin wired to a top
port of its name. It links chip_top, reads the SDC on it and times every port through the model, at
slow and fast in both modes. Beside each case it times the block itself as sign-off does (final
database, corner SPEF, committed constraints), and scripts/views_compare.py writes each port's two
slacks and their difference to build/sarmiento_dpc/views_trial/compare.txt. It fails when a read warns
or a link fails, when a port is timed on one side only, or when a slack through the model is negative.

In the release run r13 it passes. Every read is clean, and the worst slacks through the model are func
setup +0.110 ns (slow) and +2.410 ns (fast), func hold +0.560 and +0.192 ns, shift setup +20.747 and
+22.602 ns and shift hold +0.378 and +0.094 ns (r10: +0.070, +2.388, +0.371, +0.146, +20.607, +22.527,
+0.499, +0.141), all at the ports (the block's internal paths are inside
the model). The worst func setup at slow is m_axis_tready, whose arc carries the block's path to the
FIFO entries (+0.114 ns in the block). The
block's own slack at the same ports differs by the errors of section 8. check_setup at the top lists as
unconstrained only the ports that the block's constraints bound by set_max_delay alone or hold constant
(scan_out in func; rst_n; scan_in in func; the stream ports in shift), as in the block.

11. ECO 1
=========

ECO 1 (specification, section 9.1) changes the settling count of Release 1.2 without moving a pin, the
outline, a released cell or the clock tree; Release 1.5 holds its database as the 120 MHz grade. At
commit d9d18a4, ``make views`` writes its views from the ECO's final database into
build/sarmiento_dpc_eco1/views/, beside Release 1.2's, by the same scripts, and runs the hand-off check
on them; ``make views-trial`` runs the integration trial on both. The views that the
chip's owner swaps are given in the next table, against Release 1.2's views of the same build.

=================================  ============  ====================================================
View                               Changes       Difference from Release 1.2
=================================  ============  ====================================================
sarmiento_dpc.lef                  no            Equal byte for byte
final.gds                          yes           Ten cells and 25 nets in a 61 x 27 um region at
                                                 about (1,485, 873) um; fill redrawn around the new
                                                 wires
final.v                            yes           Ten cells and ten nets added, nine released pins
                                                 connected anew
sarmiento_dpc_slow.spef, _fast     yes           Parasitics of the rerouted nets
sarmiento_dpc_slow.lib, _fast,     yes           17, 12, 58 and 46 values, each by at most
sarmiento_dpc_shift_slow.lib,                    0.06 ps, and the area by 0.25 um2
sarmiento_dpc_shift_fast.lib
sarmiento_dpc_func.sdc, _shift     no            Equal but for the title line, which names the
                                                 database
sarmiento_dpc_sram_current.txt     no            Equal but for the title line
=================================  ============  ====================================================

The chip's owner therefore swaps the GDS, the netlist, the SPEF and the Liberty views, and reruns
timing; the LEF, the pins, the constraints and the SRAM current figures stay as they are, so the chip's
floorplan, power grid and drop analysis need no change. The figures of sections 3 to 10 are those of
Release 1.2's database (r13); the ECO's differ from them by less than 0.1 ps of slack and 0.001 mW of
power, as the record of its release gives (runs/r15_release.rst).

12. The 144 MHz grade
=====================

The 144 MHz grade (specification, section 10) is a layout of the block's function of its own in the
same outline with the same pins. ``make views`` writes its twelve views from the grade's final database
into build/sarmiento_dpc_144/views/ under the same file names as the 120 MHz grade's, runs the hand-off
check on them, and compares the grade's LEF with the 120 MHz grade's (scripts/lef_compare.py); ``make
views-trial`` runs the integration trial of section 10 on them. The figures of this section come from run r18, the
release build of Release 1.4 from a clean checkout.

12.1 Views to swap
------------------

The views are listed in the next table against Release 1.3's.

=================================  ============  ====================================================
View                               Changes       Difference from Release 1.3
=================================  ============  ====================================================
sarmiento_dpc.lef                  antenna       Outline, 66 pin names, directions, uses, layers,
                                   figures only  shapes and positions equal (lef_compare PASS, and
                                                 the sign-off command's frozen check); the pins'
                                                 antenna areas differ on 58 of 66 pins, since the
                                                 wires and cells behind them are new; the
                                                 obstructions are equal
final.gds, final.v                 yes           A new layout and netlist of the same top module and
                                                 macro name
sarmiento_dpc_slow.spef, _fast     yes           The new layout's parasitics
sarmiento_dpc_slow.lib, _fast,     yes           Models at 6.944 ns in mode func (section 12.2);
sarmiento_dpc_shift_slow.lib,                    mode shift keeps 40 ns
sarmiento_dpc_shift_fast.lib
sarmiento_dpc_func.sdc, _shift     yes           clk at 6.944 ns, the grade's port budgets and
                                                 reference pin
sarmiento_dpc_sram_current.txt     yes           SRAM currents at 144 MHz
=================================  ============  ====================================================

The chip's owner therefore keeps the floorplan, the pin access and the power grid, swaps every other
view, and reruns timing, clock tree balancing and drop analysis. The integration trial of section 10
passed on the grade's views in r18: worst func setup through the model +0.316 ns at slow and +2.149 ns
at fast, hold +0.578 and +0.197 ns, against the block's own +0.0045 and +2.154 ns setup and +0.231 and
+0.056 ns hold. Because the block's ports keep their
names and places, the chip's netlist needs no change.

12.2 What the chip gives the ports at 144 MHz
---------------------------------------------

The chip clocks the block at 6.944 ns in mode func, with 50 ps of hold and 250 ps of setup
uncertainty. The port budgets keep their shares of the period, counted as at 120 MHz from the mean
clock arrival at the block's registers (section 7). The budgets are given in the next table.

=====================  ===================================  ===================================
Port                   120 MHz grade                        144 MHz grade
=====================  ===================================  ===================================
s_axis_* inputs        valid 3.3 ns after the reference     valid 2.75 ns after the reference
m_axis_tready input    valid 4.2 ns after the reference     valid 3.5 ns after the reference
m_axis_* outputs       required 4.2 ns before the next      required 3.5 ns before the next
                       edge at the reference                edge at the reference
scan_* (mode shift)    16 ns each way at 40 ns              unchanged
=====================  ===================================  ===================================

The grade's reference pin is u_egress.entries[371]$_DFF_PN0_/CLK, with these arrivals (ns).

=======  ===========  ==========  ===========================
Corner   Early (ns)   Late (ns)   Registers' mean (ns)
=======  ===========  ==========  ===========================
slow     2.5136       2.7782      2.6414
typical  1.5758       1.7416      1.6586
fast     1.0624       1.1742      1.1161
=======  ===========  ==========  ===========================

The mean arrival is 2.64 ns at slow against Release 1.3's 2.61 ns, so a chip tree balanced for the
120 MHz macro is about 0.03 ns early for the grade at slow, which the chip's tree must take up. The
front end must deliver each input stream beat within 2.75 ns of the reference edge, 0.55 ns sooner than
for the 120 MHz macro, and each output beat is valid 3.444 ns after the reference edge (4.133 ns at
120 MHz), which leaves the link serializer 3.5 ns of the cycle.

12.3 Revision B
---------------

Release 1.5 carries revision B of the grade (specification, section 11), a new layout of the same RTL
in the same outline with the same pins. For the chip's owner it changes the following against revision
A of Release 1.4:

* **Spare cells.** Twelve clusters of 29 logic cells and 8 tie cells each lie in the block's rows,
  every input tied low and every output open. ``make views`` writes them to
  sarmiento_dpc_spares.txt (instance, cell, place, orientation, cluster and the net of each pin), the
  block owner's view for a metal-only change. Such a change keeps every base layer, so the chip's
  masks below Metal1 stay as they are.
* **Decap cells.** About 53,500 sg13g2_decap_4 and sg13g2_decap_8 cells stand where fill cells stood,
  and the block meets the kit's global Activ density on its own (35.2%). The chip's fill is still
  needed outside the macro only.
* **Metal fill.** The block keeps its own fill on Metal1 to TopMetal1, less the shapes within 2 um of
  its thinnest paths' wires. The chip must not add fill inside the macro's outline.
* **Views.** Every view of section 12.1 is new, with the same file names, and the LEF boundary still
  equals Release 1.3's. The hand-off check has one more item, the spare-cell view.
* **Power.** The decap cells add about 39 uW of leakage at typical.

The chip's owner swaps the views again and reruns timing, clock tree balancing and drop analysis, as
for revision A. The port budgets of section 12.2 are unchanged. The LEF comparison of run r20 found the
outline, the 66 pins' names, layers, shapes and positions and the obstructions equal to Release 1.3's,
and the antenna figures different on 60 of 66 pins. The integration trial of section 10 passed on
revision B's views in r20: worst func setup through the model +0.410 ns at slow and +2.181 ns at fast,
hold +0.533 and +0.171 ns, against the block's own +0.079 and +2.183 ns setup and +0.175 and +0.043 ns
hold. Release 1.5's build, run r21, gave the same comparison and trial figures on its views.

13. Release 1.6
===============

Release 1.6 (commit bcaae24) holds the RTL with three functional changes after Release 1.5
(specification, section 9.1): the 120 MHz grade's layout of run r22 and the 144 MHz grade's of run r23,
both rebuilt byte for byte by the release run r24. They keep the outline, the pins and every
constraint of sections 2 to 8, and the interface changes only where section 5 says: replies take a
turn at line ends behind a receiver that withholds ready cycles, and a reply that goes out while line
samples wait takes its words from the stall tolerance. For the chip's owner the state is as follows:

* **120 MHz grade.** A new layout. Every view of section 1 differs from Release 1.3's, so the chip's
  owner swaps all of them and reruns timing, clock tree balancing and drop analysis. Its thinnest
  margins are setup +0.011 ns at slow and hold +0.0015 ns at fast.
* **144 MHz grade.** A new layout, with the seventh speed change of the specification's section 10.4.
  Every view differs from revision B's, with the same file names, and the chip's owner swaps them as
  above. Its thinnest margins are setup +0.045 ns at slow and hold +0.048 ns at fast. It keeps revision
  B's spare clusters (444 cells, listed in sarmiento_dpc_spares.txt), decap cells and fill keep-outs.
  The views' reference pin is u_config.packet_crc[6]$_DFF_PN1_/CLK, whose late arrival is 2.7229 ns at
  slow and 1.1489 ns at fast against the registers' mean of 2.5927 and 1.0936 ns.
* **Views.** ``make views`` writes both sets, and the hand-off check passes 8 of 8 items on each. The
  grade's LEF boundary equals the 120 MHz grade's: outline, the 66 pins' names, layers, shapes and
  positions, and the obstructions; the antenna figures differ on 64 of 66 pins. The integration trial
  of section 10 passed on the grade's views in r23: worst func setup through the model +0.288 ns at
  slow and +2.157 ns at fast, hold +0.528 and +0.179 ns.

14. Release 1.7
===============

Release 1.7 (commit a83dd6e) keeps Release 1.6's RTL, constraints, outline and pins. For the chip's
owner the state is as follows:

* **120 MHz grade.** The final stage now keeps its metal fill 2 um away from the wires of the setup
  paths under 0.35 ns at slow (section 1; run r25). Of the views of section 1 only final.gds differs
  from Release 1.6's; the LEF, the netlist, the Liberty views, the SDC views and the SRAM current file
  are equal byte for byte, and the SPEF views differ in their date line alone. The chip's owner swaps
  final.gds; timing, clock tree balancing and drop analysis of Release 1.6 stand, since sign-off leaves
  floating fill out. The thinnest margins stay setup +0.011 ns at slow and hold +0.0015 ns at fast.
* **144 MHz grade.** Release 1.6's layout, rebuilt byte for byte by the release run r26. Its views
  equal Release 1.6's but for the dates in final.gds and the SPEF views, and nothing changes for the
  chip's owner.
* **Views.** ``make views`` writes both sets, and the hand-off check passes 8 of 8 items on each; the
  grade's LEF boundary equals the 120 MHz grade's. The integration trial of section 10 passed on both
  sets in r26: worst func setup through the model +0.276 ns at slow and +2.454 ns at fast on the
  120 MHz grade, +0.288 and +2.157 ns on the 144 MHz grade.

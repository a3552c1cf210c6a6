.. ---------------------------------------------------------------------------
.. integration.rst  Notes for the chip's top-level integration
.. ---------------------------------------------------------------------------

=================================
sarmiento-dpc integration notes
=================================

1. Views
========

``make views`` writes the hand-off views of the final database into build/sarmiento_dpc/views/. They are
listed in the next table.

=================================  =============================================================
File                               Content
=================================  =============================================================
sarmiento_dpc.lef                  Abstract with pins and their antenna areas, obstructions on
                                   Metal1 to TopMetal1
final.gds                          Layout with the kit's metal fill, nothing on TopMetal2
final.v                            Netlist after routing, with scan
sarmiento_dpc_slow.lib             Timing model at slow (1.08 V, 125 C)
sarmiento_dpc_fast.lib             Timing model at fast (1.32 V, -40 C)
sarmiento_dpc_slow.spef, _fast     Parasitics of the final layout
sarmiento_dpc_func.sdc, _shift     The block's constraints in modes func and shift
=================================  =============================================================

OpenROAD writes the abstract without antenna values; flow/lef_antenna.py adds to each pin the metal
area of its net inside the block on each layer, the diffusion of the drivers and diodes on it, and the
gate area of the inputs on it, from the final DEF and the cells' LEF, so that the chip's antenna repair
sees the gate behind each input pin.

Each timing model is written in a session with one corner loaded, and with no driving cell on the
inputs, so that the chip's own drivers are timed once. The SRAM macro has no -40 C view, and its -55 C
view is used at the fast corner.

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
share of the drop. The r05 run gives 10.5 mV (0.87%) on the worse rail at the full-load power of
57.71 mW, so about 2.1% of the 3% limit is left for the chip's own grid. TopMetal2 belongs to the chip,
and the block draws nothing on it.

The SRAM currents at full load, from the typical Liberty's state-dependent power, are estimates. Each
coefficient bank draws 1.97 mW (1.64 mA at 1.2 V) and each line buffer 0.40 to 0.55 mW (0.33 to 0.46 mA).
The initialization sweep after reset draws 2.48 mW in all seven macros, against 9.36 mW at full load.

4. Clock
========

Port budgets count from the mean clock arrival at the block's registers, so the chip's tree must allow
for the block's insertion delay. The mean arrival in r05 is 2.56 ns at slow, 1.58 ns at typical and
1.04 ns at fast. The block has one clock, clk, at 8.333 ns in mode func and 40 ns in mode shift.

The input budgets take data that changes no earlier than the block's mean clock arrival (a minimum
input delay of 0 from it). The input stream and scan_in pins reach their first registers through delay
cells wherever hold at fast had less than 0.20 ns of slack on placement parasitics with that budget; the
sign-off run of r05 gives them at least +0.064 ns at fast.

5. Reset and the output stream
==============================

A reset of the block cuts an output line short without a TLAST. The serializer must be reset with the
block, or resynchronize on a beat with the start bit set and the reply bit clear. The block's input has
no ready, and lines that start during the 2,060 cycles after reset are dropped and counted.
m_axis_tready may stay low for up to 96 samples without loss. Longer stalls truncate the line with a
closing beat and count it in OVERFLOWS.

6. Test
=======

Scan uses eight chains of 865 or 866 flops from scan_in[7:0] to scan_out[7:0], shifted at 25 MHz with
test_mode and scan_en high. test_mode passes the raw rst_n to every flop, and scan_en opens every clock
gate. In functional use both are held low. Each scan_out pin is its chain's last flop ANDed with
test_mode, so it stays low while test_mode is low, as the RTL's tie-off does.

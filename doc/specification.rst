.. ---------------------------------------------------------------------------
.. specification.rst  sarmiento-dpc design specification
.. ---------------------------------------------------------------------------

==============================
sarmiento-dpc specification
==============================

1. Design
=========

sarmiento-dpc is the flat-field correction and pixel repair engine of a 16-module dual-energy
line-scan X-ray detector. It is one flat hard macro on IHP SG13G2 with one clock (``clk``, 120 MHz,
8.333 ns) and seven RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. Raw samples enter from the front-end
interface on the west edge at one sample per cycle. Each sample is corrected for offset and gain,
the coefficients are updated on dark and open-belt lines, defective pixels are detected, and the
one-pixel gap at every module seam and every flagged pixel is filled from the lines before and after.
Corrected lines leave toward the chip's link serializer on the east edge through an output FIFO.

Ports, stream formats, registers and configuration packets are specified in the interface
specification (sarmiento-dpc interface specification). This document gives the algorithms, the
pipeline, the memories, the clocks and the floorplan.

The names in the next table are used by the sign-off limits and are kept exactly.

========================================  ==============================================
Item                                      Name
========================================  ==============================================
Top module and sign-off configuration     sarmiento_dpc
Clock                                     clk, 8.333 ns in mode func, 40 ns in mode shift
Modes                                     func, shift
Input stream (west)                       s_axis_*
Output stream (east)                      m_axis_*
Reset, test and scan (south)              rst_n, test_mode, scan_en, scan_in, scan_out
========================================  ==============================================

2. Line format
==============

A line is 2,048 samples on consecutive cycles in energy-major order. Sample index
s = 1024 e + 64 m + p for energy e (0, 1), module m (0 to 15) and pixel p (0 to 63). A module row
is the 64 samples of one module and one energy. Line types are dark (0), open-belt (1) and object (2).
Lines start at least 2,112 cycles apart.

The output line has 2,078 samples, two energy rows of 1,039 positions. In a row, position q holds
pixel p = q mod 65 of module m = q div 65 when q mod 65 is below 64, and the seam gap after module m
when q mod 65 is 64 (m = 0 to 14). Output index o = 1039 e + q. Every line type is corrected,
repaired and output.

3. Arithmetic
=============

3.1 Notation
------------

All values are integers. ``>>`` is an arithmetic shift (floor division by a power of two).
The rounding shift is

    rnd(x, k) = x                         for k = 0
    rnd(x, k) = (x + 2^(k-1)) >> k        for k > 0

which rounds half up for either sign. clamp(x, lo, hi) limits x to [lo, hi].

3.2 Coefficient word
--------------------

Each sample index s owns one 64-bit coefficient word. The fields are listed in the next table.

=========  ======  ===========================  ==================================
Bits       Field   Format                       Value after the initialization sweep
=========  ======  ===========================  ==================================
[15:0]     gain    unsigned Q2.14               0x4000 (1.0)
[35:16]    offset  unsigned Q16.4               0
[47:36]    mean    signed 12-bit, sample units  0
[62:48]    msq     unsigned 15-bit, units of    0
                   128 sample units squared
[63]       flag    1 = defective column         0
=========  ======  ===========================  ==================================

3.3 Correction
--------------

For raw sample x (16 bits) with offset f and gain g:

    d = max(16 x - f, 0)                  (20 bits unsigned, Q16.4)
    y = min(rnd(d g, 18), 65535)          (d g is 36 bits, Q18.18)

For example x = 10,000, f = 100.5 (1,608) and g = 2.0 (32,768) give y = 19,799.

3.4 Offset update (dark lines)
------------------------------

When CONTROL.offset_update is set, a dark line replaces the offset of every sample by

    f' = f + rnd(16 x - f, k_o)

where k_o is SHIFTS.offset. The result lies between f and 16 x, so it needs no clamp. The other
fields are written back unchanged.

3.5 Gain update (open-belt lines)
---------------------------------

When CONTROL.gain_update is set, an open-belt line replaces the gain by

    g' = clamp(g + rnd(g (t - y), 15 + k_g), 0, 65535)

where t is the TARGET register (32,768 after reset), y the corrected sample of this line and k_g is
SHIFTS.gain. The product is formed from ``|t - y|`` (16 bits) and g (16 bits) with the sign applied
afterwards.

3.6 Residual statistics (open-belt lines)
-----------------------------------------

When CONTROL.statistics is set, every sample of an open-belt line updates mean, msq and flag.
The neighbours of sample s are s - 1 (when p > 0) and s + 1 (when p < 63), so a module row is never
crossed. A neighbour counts when its flag, as read for this line, is 0. With y_l and y_r the
corrected values of the counted neighbours::

    ref = (y_l + y_r + 1) >> 1     two neighbours count
    ref = y_l or y_r               one neighbour counts
    (no update of mean, msq and flag, and the sample counts as skipped, when none counts)

    r     = clamp(y - ref, -2048, 2047)
    mean' = mean + rnd(r - mean, k_s)
    sq    = min((|r| |r|) >> 7, 32767)
    msq'  = msq + rnd(sq - msq, k_s)

where k_s is SHIFTS.statistics. The new mean and msq lie between their old values and r and sq, so
they stay in range without a clamp. The square is formed from ``|r|`` (at most 2,048) on both operands of a
12 x 12 multiplier.

3.7 Flag judgement
------------------

Flags are judged on open-belt lines with CONTROL.statistics set, for samples that were not skipped,
once the settling count has reached SETTLE. A line is judged when the count at its first sample has
reached that line's copy of SETTLE. Before that, flags keep their value, because the running statistics and the
module averages start from zero after reset, or stood still while statistics was off, and would
flag pixels on stale figures.

The settling count is 0 after reset and changes only at E(2047) + 10 of an open-belt line completed
without a framing error. It is set as given in the next table, where the line's copy of
CONTROL.statistics is the one taken at its first sample (interface specification, section 4).

===================================================  ==========================================
Line                                                 Settling count after E(2047) + 10
===================================================  ==========================================
Open-belt, no framing error, statistics set          count + 1, held at 255
Open-belt, no framing error, statistics clear        0
Open-belt with a framing error, dark, object         unchanged
===================================================  ==========================================

An open-belt line with statistics clear restarts the count. After a time with statistics off (a belt
at rest while the housing warms and dark current drifts) the running statistics have not followed the
drift, so SETTLE lines with statistics set must pass before flags are judged again. Only an open-belt
line restarts it: a time with statistics off that holds only dark, object or misframed lines leaves
the count, and the next open-belt line with statistics set is judged at once.

Each of the 32 module rows (e, m) has a module average a(e, m), the mean msq of that module row on
the previous open-belt line with CONTROL.statistics set. With the FLAG_ON, FLAG_OFF, FLAG_FLOOR and MEAN_LIMIT registers::

    on_level  = max((a FLAG_ON) >> 4, FLAG_FLOOR)
    off_level = max((a FLAG_OFF) >> 4, FLAG_FLOOR >> 1)

    flag' = 1   when flag = 0 and (msq' > on_level or |mean'| > MEAN_LIMIT)
    flag' = 0   when flag = 1 and msq' < off_level and |mean'| <= (MEAN_LIMIT >> 1)
    flag' = flag otherwise

3.8 Module averages
-------------------

On every open-belt line with CONTROL.statistics set, each module row accumulates one term per sample:
msq' when the sample was updated and flag' is 0, and the previous average a(e, m) otherwise (a skipped
or flagged sample). After the row's last sample, a(e, m) is replaced by the sum shifted right by 6.
Flagged pixels therefore do not pull the average. A row whose last sample is not written back
(section 5.3) keeps its previous average. The averages are 0 after reset and are not readable.

3.9 Object lines
----------------

Object lines are corrected and repaired only. No coefficient word is written back, and the update and
statistics units hold their multiplier operands.

4. Repair
=========

4.1 The window
--------------

Line N is repaired while line N+1 arrives, from lines N-1, N and N+1. For output position q of a row
in line N, the left member L is position q - 1 and the right member R is position q + 1 of the same
row. A member is measured when it is a pixel position inside the row (not a gap and not beyond the
row's ends). The column of a measured member is its sample index.

4.2 Which positions are repaired
--------------------------------

A gap position is always synthesized. A pixel position is repaired when the flag of its column is 1,
and otherwise output as its corrected value. Both carry the repaired bit of the output stream
(interface specification, section 3).

4.3 Pairs and eligibility
-------------------------

Three neighbour pairs are tried, in this order:

=====  =========================  ====================
Pair   Members                    Name
=====  =========================  ====================
H      (N, L) and (N, R)          horizontal
D1     (N-1, L) and (N+1, R)      first diagonal
D2     (N-1, R) and (N+1, L)      second diagonal
=====  =========================  ====================

The vertical pair of a flagged pixel is its own flagged column, and a gap has no measured vertical
members, so the vertical pair never qualifies and is not built. A pair is eligible when:

* L and R are both measured, and the flags of both columns are 0
* every line of its members is present (section 4.5) and holds that column
* every line of its members has the same line type as line N

Among the eligible pairs the one with the least absolute difference of its members wins, ties going to
the earlier pair in the table. The output is (a + b + 1) >> 1 of its members a and b.

4.4 Fallback
------------

When no pair is eligible, the output is the first of the following that exists:

1. (N, L), when L is measured and its flag is 0
2. (N, R), when R is measured and its flag is 0
3. the previous output value of the same row of line N
4. the position's own corrected value (only a pixel at q = 0 of a row reaches this)

This covers flagged row ends, flagged seam-edge pixels, gaps beside flagged pixels and adjacent flagged
pixels.

4.5 Line presence and flags
---------------------------

Each line buffer role carries a present tag with the line's type. Reset, a dropped line and a
misframed line leave the tag clear (interface specification, section 6). Line N+1 is present for the
columns it delivered before any framing error, and absent entirely when line N was released by the
time-out. Line N-1 is present when its tag is set. Line N is always present, because only an accepted
line that was not misframed is output.

The flag of a column comes from the coefficient word read for line N+1's sample of that column. For a
column that line N+1 did not deliver, it is the flag stored after edge F + 2, where F is the release
edge B of a released line, or E(j) of line N+1 when it is misframed at sample j. These flags are read
by a fetch that starts at F, takes the bank slots that the line schedule leaves free (section 5.2) and
holds up to 64 flags ahead of the window. The window lags the fetch by up to 40 columns (the 30 gap
positions of a line and the pipeline), so the fetch never waits for room and reads every column before
a line that starts after F writes it back. Such a line is judged as usual. A misframed line writes
back nothing from its error on, and host table accesses wait while the fetch runs (interface
specification, section 10.2). The testbench asserts at every write-back that the fetch has read the
column.

4.6 Release time-out
--------------------

Line N+1 counts as present for line N only if its first sample arrives no later than T cycles after line
N's first sample, where T = max(TIMEOUT, 2112). Otherwise line N is released at T and output with line
N+1 absent, so the last line before the belt stops still leaves. A released line leaves within T + 48
cycles of its arrival.

5. Pipeline
===========

5.1 Depth and latency
---------------------

Line N's sample s can be repaired only after line N+1's sample s + 1 has been corrected. The output row
is 30 samples longer than the input row and leaves at one sample per cycle, so the last sample of a line
leaves 31 + d cycles after one line period, where d is the depth from the input port to the output
handshake. The latency limit of one line period plus 48 cycles therefore gives d of at most 17 cycles.
The stages are listed in the next table. E(s) is the edge at which sample s is captured in the input
register.

=====================================================  ===========  ===============
Stage                                                  Edge         Unit
=====================================================  ===========  ===============
Read address register of bank s mod 4                  E(s) - 3     dpc_coef_store
SRAM read edge                                         E(s) - 2     dpc_coef_store
Read data captured at the SRAM pin                     E(s) - 1     dpc_coef_store
Input register, coefficient word into band A           E(s)         dpc_ingress
Offset subtract and clamp                              E(s) + 1     dpc_correct
Multiply, first and second stage                       E(s) + 2, 3  dpc_correct
Round and saturate (y)                                 E(s) + 4     dpc_correct
Crossing register, band A end                          E(s) + 5     dpc_correct
Crossing register, band B end                          E(s) + 6     dpc_repair
Skew store write                                       E(s) + 7     dpc_repair
=====================================================  ===========  ===============

Output position o of line N is processed on the output timeline, which starts when line N+1's first
sample arrives (or at the release time-out):

=====================================================  ====================  ===========
Stage                                                  Edge                  Unit
=====================================================  ====================  ===========
Window load (skew store and line buffer words)         E_N+1(0) + 9 + o      dpc_repair
Pair differences and eligibility                       E_N+1(0) + 10 + o     dpc_repair
Minimum select                                         E_N+1(0) + 11 + o     dpc_repair
Average, fallback and output select                    E_N+1(0) + 12 + o     dpc_repair
FIFO write                                             E_N+1(0) + 13 + o     dpc_egress
Output register                                        E_N+1(0) + 14 + o     dpc_egress
Handshake (sample leaves)                              E_N+1(0) + 15 + o     port
=====================================================  ====================  ===========

The largest departure minus arrival minus line period is therefore 15 + o - s = 45 cycles at the last
sample of a line, inside the limit of 48.

5.2 Coefficient bank schedule
-----------------------------

Sample s uses bank s mod 4 at address s div 4. Its word is read at SRAM edge E(s) - 2, three edges
before the offset subtract (the read lead L = 3), and written back at SRAM edge E(s) + 11, ten edges
after it (W = 10). At the write-back edge the bank is also asked for the read of sample s + 13, and
13 mod 4 = 1, so the two accesses fall on different banks. At any edge of a line one bank is read, the
bank one higher (mod 4) is written, and two banks are free. The free slots serve the flag fetch of
section 4.5. The testbench asserts that no bank is asked for a read and a write on one edge.

The write-back stages of band A are listed in the next table.

=====================================================  ===========  ===============
Stage                                                  Edge         Unit
=====================================================  ===========  ===============
Residual against neighbours, update operands           E(s) + 5     dpc_stats, dpc_update
Multiply (gain error, residual square)                 E(s) + 6, 7  dpc_update, dpc_stats
Mean, msq and gain results                             E(s) + 8     dpc_update, dpc_stats
Flag judgement, word assembly                          E(s) + 9     dpc_stats
Write request register                                 E(s) + 10    dpc_coef_store
SRAM write edge                                        E(s) + 11    dpc_coef_store
=====================================================  ===========  ===============

5.3 Line boundaries
-------------------

Samples 0 to 3 of a line arrive without notice, so their words are read after the previous line's last
write-back and held (parked) in band A until the line starts. The last write-back lands at E(2047) + 11
and the next line can start at E(2047) + 65, so the parking reads fit the blanking.

A framing error detected at sample j (interface specification, section 6) stops write-back at the
write request register from E(j) + 1 on, so samples j - 9 and later are not written back. The samples
before j - 9 were complete, with both neighbours corrected, when they were written.

5.4 Line store
--------------

Three line SRAMs hold corrected lines, four samples per word (sample s in word s div 4, bits
16 (s mod 4) + 15 to 16 (s mod 4)). Their roles rotate with every line that is accepted: one is written
with the arriving line, one holds line N and one line N-1. Line N+1 reaches the window through a
32-entry skew store, because it arrives faster than the window consumes it by up to 31 samples, and is
written into its buffer once every four cycles. Lines N and N-1 are read one word every four cycles,
ahead of the window. Reading line N+1 back from its buffer would add about 7 cycles and break the
latency limit.

5.5 Replies
-----------

A reply of n words is started only when no line sample is in the window, the FIFO or the output
register, and either no accepted line is waiting for its output, or the waiting line's first sample
arrived at most 2125 - n cycles before. The next output line cannot start its handshakes earlier than
2127 cycles after the waiting line's first sample, so a reply admitted this way never delays a line.
At the minimum line period the output is idle for 34 cycles between lines, and a reply of 32 words
fits.

A receiver that withholds ready cycles leaves line samples in the FIFO at a line's end, which eat into
those idle cycles. Every line end therefore also gives a waiting reply its turn: a reply that is ready
when a line's last beat is loaded into the output register goes out right after that beat, and the
next line's samples wait in the FIFO until the reply has left. A reply then waits at most for the rest
of the line being output. When the receiver has held a beat since the output was last idle, the reply's
first beat follows the line's last beat at the next handshake edge, with no idle cycle, because that
line is late already and the delay that the reply adds is bounded by those held cycles: the last beat
leaves at most h cycles after B + 2092 for h held cycles, the next line's first beat is due at B + 2126
at the earliest, so a reply of n words delays it by at most h + n - 34 cycles, and its samples leave
within 48 + h cycles beyond the line period for every n up to 37. Otherwise the reply waits for the
output register to empty. With a receiver that is always ready that is the edge of the rule above,
because the last beat of a line is loaded at B + 2091 and n is at most 30, so the turn never delays a
line that leaves with the FIFO empty. A reply that takes its turn while line samples wait adds its n
words to the FIFO's fill, which the stall tolerance of the integration notes (section 5) accounts for.

6. Memories
===========

Every SRAM input is driven straight from a flip-flop and every SRAM output is captured straight into a
flip-flop placed at its pin, because the slow-corner clock-to-output is 6.4 ns of the 8.333 ns period.
The output register is loaded at the edge after each read, since the macro holds A_DOUT between reads.
A_DLY is tied to 1, the BIST port is tied inactive, and A_MEN is low whenever the macro is not accessed.

==============================  ==========================================  =================================
Instances                       Content                                     Access
==============================  ==========================================  =================================
u_coef_bank0 to u_coef_bank3    One 64-bit word for each sample             One read and one write-back per
                                (bank s mod 4, address s div 4)             cycle across the four banks
u_line_buf0 to u_line_buf2      One corrected line each, four samples       Roles rotate with each line
                                per word, 512 words
==============================  ==========================================  =================================

After reset, an initialization sweep writes the values of section 3.2 into every coefficient word, one
bank per cycle in rotation (cycle c writes bank c mod 4 at address c div 4), in 2,048 cycles. One write
per bank every four cycles draws less SRAM current than full load. The parked words are read when the
sweep ends. Lines that start during the sweep and parking are dropped and counted, and host table
accesses wait for the sweep to finish.

7. Clocks, resets, gating and scan
==================================

There is one clock. The tree root is the clk pin on the south edge. Coarse clock gates (dpc_clock_gate,
around sg13g2_slgcp_1) sit near the root, one for each unit group in the next table, and open only while
that group has work in flight. Finer gates are inferred from register enables in synthesis, and the FIFO
gets one gate per entry.

==================  ====================================================  ===============================
Gate                Registers and SRAM clock pins                         Open while
==================  ====================================================  ===============================
band A datapath     dpc_coef_store, dpc_correct, u_coef_bank0 to 3        a line, sweep, parking, fetch or
                                                                          host access is in flight
update and stats    dpc_update, dpc_stats                                 a dark or open-belt line is in
                                                                          the write-back pipeline
band B              dpc_line_store, dpc_repair, u_line_buf0 to 2          a line arrives or is output
==================  ====================================================  ===============================

The FIFO keeps its tail word in a register and writes it into its entry only when the next write
displaces it unread (otherwise the entry is loaded with zero), so a stream that leaves as fast as it
arrives leaves the entries' data and the read multiplexer still. Each SRAM's read data register is
loaded at the edge after a read only, so its inferred gate opens once for each read. On object lines
the statistics fields of the coefficient word hold, behind a gate of their own.

At least 90% of flip-flops sit behind a gate. The ungated part is the input register, the framing and
configuration front end, the counters and the gate enables. Each SRAM's clock pin hangs on the gated
branch of its owner. The SRAM's input hold is about 1.05 ns on A_DIN and A_BM and 0.97 ns on A_ADDR at
slow with realistic slews, and 0.41 ns at fast, against 0.29 to 0.39 ns of flip-flop clock-to-output at
slow. The tree is therefore built so that the SRAM clock arrives 0.6 to 0.8 ns before the clock at the
registers that drive and capture it, which also relieves the read-data setup. Where that offset does not
close hold at both corners, one delay cell per SRAM input pin is allowed, in a strip about 25 um deep
along the pin edge.

rst_n is asserted asynchronously and released through a two-stage synchronizer (dpc_reset_sync). Every
flip-flop is reset by it. The minimum reset length is two rising edges of clk with rst_n low. The first
edge after the synchronizer releases is the first cycle of the initialization sweep. In test_mode the raw
rst_n bypasses the synchronizer, and every clock gate is forced open by scan_en through its SCE pin.

Full scan uses eight chains balanced within 10%, stitched by location, from scan_in[7:0] to
scan_out[7:0]. Scan ports are declared in the RTL, with scan_out tied low until insertion. Insertion
drives each scan_out from its chain's last flop through an AND with test_mode, so scan_out stays low in
functional use. Shift runs at 25 MHz. No chain ends on a synchronizer's first stage.

7.1 Clock tree balance
----------------------

Two root buffers stand beside the clk pin: one feeds the three coarse gates (u_gate_a for band A's
datapath, u_gate_b for band B, u_gate_upd for update and statistics), the other the free branch with
every other clk sink. Each gate output and the free branch get a tree of their own, and every fine gate
output gets its own tree below them. The four branches are brought to one insertion delay at slow:

* the mean register arrival of every branch equals the latest branch's mean, to within 0.1 ns at slow
  on the extracted layout;
* inside a branch, fine gates whose registers all lie well behind the branch's 75th-percentile arrival
  take their clock from an earlier buffer of the branch (never past another gate, and by no more than
  their enable's setup slack less 0.3 ns), and subtrees whose latest register lies 0.1 ns or more
  ahead of it get pad buffers in front of their driver, so that no register passes that arrival;
* the branches' means are then brought together with pad buffers at each branch's root: between the
  coarse buffer and the coarse gate's CLK pin, which also gives the gate's enable more time, and in
  front of the free branch's root buffer.

The flow measures each step on placement parasitics and measures again after it. Because the
placement estimate misjudges the branches by different amounts (it put u_gate_upd 0.2 to 0.3 ns too
early at slow), each branch's estimated mean gets the difference measured on the last routed build,
which flow/sarmiento_dpc/setup.tcl keeps (clock_branch_correction_ns). The corrections follow the tree:
after a change of the tree they are measured again on a build of it before they are trusted (r11 and r12:
0.205 ns apart with the old tree's corrections, 0.047 ns with the new tree's own). A clock net's loads are
grouped by place, and each group more than 300 um from the net's driver gets its own repeaters toward
its centre, one for each 300 um, so that no clock net is a star of long wires in several directions
(one such net, routed two ways, once moved the ingress registers 0.52 ns at slow). A clock buffer that
loses all its loads in the balance is removed. The root buffers stay beside
the pin (the tree builder moves a root net's driver to the middle of its tree, which once left the clk
net unbuffered across the die). The tree keeps the fanout limit of 8, the clock-pin slew limit of 150 ps
at typical and the SRAM clocks' 0.6 to 0.8 ns lead of this section. ``make clock-reports`` gives each
branch's arrival (min, mean, max) at slow and fast, at the tree stage and on the final layout.

7.2 Skew budget between branches
--------------------------------

Branches that exchange data are listed in the next table, with the skew that their register-to-register
paths can carry: how much later than the launching register the capturing register may be clocked
before hold fails at fast, and how much earlier before setup fails at slow. The figures are the least
hold and setup slack of each pair's paths with an ideal clock (zero skew), before any hold repair, on
the placed database of r05 with placement parasitics (flow/clock_report.tcl on placed.odb, one path per
endpoint; a dash marks a pair whose paths are not the worst at any endpoint, with more slack than that
endpoint's worst).

======================  =========  ====================  =====================
Launch to capture       Endpoints  Later capture, hold   Earlier capture,
                                   at fast               setup at slow
======================  =========  ====================  =====================
free to u_gate_a        2,574      0.227 ns              1.678 ns
free to u_gate_b        3,200      0.273 ns              2.561 ns
free to u_gate_upd      2,918      0.307 ns              0.663 ns
u_gate_a to free        448        0.527 ns              -
u_gate_a to u_gate_b    69         0.177 ns              5.008 ns
u_gate_a to u_gate_upd  200        0.175 ns              0.592 ns
u_gate_b to free        3,267      0.192 ns              4.689 ns
u_gate_b to u_gate_a    26         0.255 ns              4.087 ns
u_gate_upd to u_gate_a  256        0.366 ns              -
======================  =========  ====================  =====================

Inside each branch the shortest paths carry 0.168 ns of later capture at fast. The budget is therefore:
the clock of a capturing register may trail the launching one's by at most 0.175 ns at fast between
any two branches (u_gate_a to u_gate_upd and to u_gate_b are the tightest) and lead it by at most
0.59 ns at slow (u_gate_a to u_gate_upd). A path beyond the hold figure gets delay cells from the hold
repair, which then cost setup; the branch means are kept equal so that only the spread inside the
branches uses the budget. The clock report measures, for every pair with paths, the skew of each
endpoint's worst path (capture arrival minus launch arrival, least and largest), the distance between
the two branches' means, the worst hold and setup slack, and the skew that the paths can carry as built
(hold slack plus skew, and setup slack minus skew).

7.3 Hold margins of the repair stages
-------------------------------------

Each stage that repairs hold does so on its own parasitic estimate, and the margin that it repairs to is
the measured optimism of that estimate against the sign-off extraction: the hold slack of every endpoint
at fast was read on the same netlist with the stage's estimate and with the sign-off SPEF, and the
margin is a high percentile of (estimate minus sign-off).

=========  ===================  ===========================  ===========  ==========  ============  ======
Stage      Setting              Estimate                     Endpoints    Percentile  r05, r06      Margin
=========  ===================  ===========================  ===========  ==========  ============  ======
cts        hold_margin          placement, slow and fast     14,891       99th        0.121,        0.12
                                                             registers                0.114, 0.107
port_hold  port_hold_margin_ns  placement, fast alone, SDC   34 or 35     95th        0.195,        0.21
                                read after the parasitics    inputs                   0.208, 0.133
grt        route_hold_margin    global route, slow and fast  14,891       99th        0.144,        0.15
                                                             registers                0.146, 0.135
=========  ===================  ===========================  ===========  ==========  ============  ======

The r06 figures were measured the same way on its second and its final build (run r06), and
each margin covers all three of its stage's figures. The medians were +0.005, +0.067 and +0.011 ns
in r05. The tail of the global-route estimate was mostly the clock: in r05 it put the free branch
0.42 ns late at fast against 0.02 to 0.18 ns on the gated branches, because the free branch's root
buffer had been moved to the middle of the die and the clk net reached it unbuffered; with the root
buffer back at the pin the 99.9th percentile fell from 0.287 to 0.166 ns (r06's final build).
The SDC picks each input's reference register (the one nearest the mean clock arrival) when it is read,
so the input-port stage reads it again once the parasitics are in place, as sign-off does.

8. Floorplan
============

The core is a rectangle 1.5 times as wide as it is tall, sized at 52% utilization including the macros.
The seven macros take 1,050,717 um2 (784.48 x 191.34 um each). The outline is computed from the first
synthesis and frozen at RTL freeze.

The macros stand in four rows of two slots with their pin edges facing the logic bands. The west slot is
flush with the core's west edge, and the east slot is 40 um further east, which leaves a vertical
routing channel. The slots are used as the next table shows.

=========================  ==================  ============  ============
Row, north to south        Orientation, pins   West slot     East slot
=========================  ==================  ============  ============
North, at the north edge   R0, south (band A)  u_coef_bank0  u_coef_bank1
Middle upper               MX, north (band A)  u_coef_bank2  u_coef_bank3
Middle lower               R0, south (band B)  u_line_buf0   u_line_buf1
South, at the south edge   MX, north (band B)  u_line_buf2   free
=========================  ==================  ============  ============

Band A holds the ingress, configuration, corrector, update and statistics logic. Band B holds the line
store and repair logic. The east column, about 470 um wide and full height, holds the egress FIFO and
carries the corrected stream from band A down to band B. The input pins are on the west edge within band
A, the output pins on the east edge level with band B, and clk, rst_n, test_mode and the scan pins on
the south edge below the free south-east slot. The channel gets a soft placement blockage and the gap
between the back-to-back rows a hard one.

Signals and the grid use Metal1 to TopMetal1, and TopMetal2 is never used. The grid has Metal1 rails,
Metal5 horizontal stripes that also cross each SRAM's Metal4 VDD!, VDDARRAY! and VSS! pins, and TopMetal1
vertical straps. VDD and VSS are block pins on TopMetal1.

9. RTL freeze
=============

The RTL is frozen at commit 3c17330 with FIFO_DEPTH 96, and the outline and pin edges are fixed from
then on. The frozen outline, computed at 52% utilization and an aspect of 1.5 from that synthesis
(617,475 um2 of standard cells and 1,050,717 um2 of macros), is given in the next table.

======================  ====================  ==========
Item                    Width x height (um)   Area (mm2)
======================  ====================  ==========
Die                     2214.24 x 1485.54     3.289
Core                    2194.08 x 1462.86     3.210
======================  ====================  ==========

The core's lower left corner is at (10.08, 11.34) um in the die. The pin edges are those of section 8:
s_axis_* on the west edge within band A, m_axis_* on the east edge level with band B, and clk, rst_n,
test_mode, scan_en, scan_in and scan_out on the south edge. A later RTL change needs a reason from a
report, a review or a failing test.

The RTL changes after the freeze and up to Release 1.2 are listed in the next table. None changes a
port, the interface behaviour or the outline, and the testbench runs give the same output at every
edge before and after them.

=======  ====================================================  ==========================================
Commit   Change                                                Report that called for it
=======  ====================================================  ==========================================
fde3a36  SRAM read data registers loaded at the edge after a   Own power_phases check at r05: partial
         read only (gated by a registered copy of the read     load 66.8% of full load, limit 65%
         request)
9ce4a78  FIFO tail word in a register, written into its        Own power_phases check at r05
         entry only when it is displaced unread, read
         address held while the head is the tail
e403290  Statistics fields of the coefficient word held on     Own power_phases check at r05
         object lines
247b300  Reply admission age test registered from the          r05 sign-off, setup at slow: gating check
         waiting line's state after the edge                   of the reply register gate, +0.132 ns
=======  ====================================================  ==========================================

9.1 Functional changes after Release 1.2
----------------------------------------

Three functional changes followed Release 1.2. Each came from a case that failed on the RTL before it,
and each case is now part of the testbench. They are listed in the next table.

========================================================  ==========================================
Change                                                    Failing case before the change
========================================================  ==========================================
The settling count counts only open-belt lines whose      A STATUS read after an open-belt line with
copy of CONTROL.statistics is set, and an open-belt       statistics clear at a count equal to
line completed with that copy clear sets it to 0          SETTLE returns 0x0006 (flags judged) where
(section 3.7)                                             0x0002 is specified (defects run)
A line that starts while a released line is output is     Open-belt lines at a period from T + 1 to
judged as usual, and the flag fetch of the released       T + 2,088 are never judged, so dead pixels
line holds 64 flags, so that it reads every column        are never flagged (release run)
before that line writes it back (section 4.5)
A reply that is ready when a line's last beat is loaded   With m_axis_tready low at one edge in 69,
takes its turn after that beat (section 5.5)              a REG_READ reply waits until the lines
                                                          stop (readback run)
========================================================  ==========================================

The first change was made as ECO 1 on Release 1.2's database, whose patches, database edit and
sign-off configuration are kept in eco/ and run at commit d9d18a4 (Release 1.5). After Release 1.5
the three changes are in the committed RTL, and both grades are laid out from it (runs r22 and r23,
Release 1.6).

10. The 144 MHz grade
=====================

sarmiento_dpc_144 is a speed grade of the block. It hardens the block's function at 144 MHz, the rate
of 32 front-end converters at 4.5 MS/s, in the frozen outline of section 9 with the same pins, so that
a chip floorplanned for the 120 MHz macro takes it by swapping views. The grade's RTL is built by make
in a copy of the committed RTL with the grade's speed patch in grade/ applied.

10.1 What changes and what stays
--------------------------------

The grade is compared with the 120 MHz grade in the next table. Every target that the table does not
name holds unchanged.

==================================  ===============================  ====================================
Item                                120 MHz grade                    144 MHz grade
==================================  ===============================  ====================================
Level and sign-off configuration    sarmiento_dpc                    sarmiento_dpc_144
Clock in mode func                  8.333 ns (120 MHz)               6.944 ns (144 MHz)
s_axis_* input delay                3.3 ns                           2.75 ns (section 10.3)
m_axis_* input and output delay     4.2 ns                           3.5 ns (section 10.3)
SRAM clock offset                   window of section 7              window of section 10.2
Output stage                        output register                  skid register added (section 10.4)
RTL                                 committed RTL                    the same, then the speed patch
Flow settings                       flow/sarmiento_dpc               flow/sarmiento_dpc_144, which sources
                                                                     them and overrides what the period
                                                                     changes
Mode shift and scan ports           25 MHz, scan_* 40% of the        unchanged
                                    period each way
Uncertainty, OCV and corners        50 and 250 ps, 5%, setup at      unchanged
                                    slow, hold at slow, typical
                                    and fast
Outline, pins and layers            section 9, Metal1 to TopMetal1   unchanged
Size and static IR drop             42,000 cells at most, 3% per     unchanged
                                    rail
Scan chains and clock gating        8 chains within 10%, 90% of      unchanged
                                    flops behind a gate
Line period, throughput, latency    sections 2 and 5.1, at 100%      unchanged in cycles
                                    throughput
Idle and partial-load power         at most 15% and 65% of full      unchanged, at the grade's own clock
                                    load                             (section 10.8)
DRC, LVS, antenna, hand-off views   clean, SRAM current view         unchanged
                                    included
==================================  ===============================  ====================================

10.2 SRAM read path and clock offset
------------------------------------

At 6.944 ns the SRAM read takes nearly the whole period, so it closes only with the SRAM clock ahead of
the registers that capture it. The offset o below is the mean clock arrival at a macro's driving and
capturing registers less the arrival at its A_CLK, as the project's clock check measures it. Each
check is taken between one register and one macro pin. The terms come from the kit's Liberty views of
RM_IHPSG13_1P_512x64_c2_bm_bist (slow at 1.08 V and 125 C, fast at 1.32 V and -55 C) and of
sg13g2_sdfrbpq_1 (slow, and fast at -40 C). They are read at the slews and loads of Release 1.3's
routed layout: A_CLK slew 0.05 ns at slow and 0.02 ns at fast, data slew 0.07 and 0.03 ns at the
fastest SRAM input pins (the fastest edges have the largest hold), 0.01 pF on a register output and
0.043 pF on the longest A_DOUT net. Cell delays carry the 5% derate. The clock paths below the last
buffer that a macro shares with its registers lose 5% at each end, about 0.05 ns at slow and 0.02 ns at
fast, which is the last term of each sum in the next table.

=========================  ======  ===============================================  =============
Check                      Corner  Terms (ns)                                       Offset (ns)
=========================  ======  ===============================================  =============
Read data setup at the     slow    1.05 x 6.527 + 0.352 + 0.25 - 6.944 + 0.05       at least 0.56
capture register
A_DIN hold                 slow    1.006 + 0.05 - 0.95 x 0.332 + 0.05               at least 0.79
A_ADDR hold                slow    0.827 + 0.05 - 0.95 x 0.332 + 0.05               at least 0.61
A_MEN, A_WEN, A_REN hold   slow    0.393 + 0.05 - 0.95 x 0.332 + 0.05               at least 0.18
A_DIN hold                 fast    0.392 + 0.05 - 0.95 x 0.139 + 0.02               at least 0.33
A_ADDR hold                fast    0.328 + 0.05 - 0.95 x 0.139 + 0.02               at least 0.27
A_MEN setup                slow    6.944 - 0.25 - 0.580 - 1.05 x 0.433 - 0.05       at most 5.61
Read data hold at the      fast    0.95 x 2.327 + 0.095 - 0.05 - 0.02               at most 2.24
capture register
=========================  ======  ===============================================  =============

In the read setup, 6.527 ns is the rising clock-to-output of A_DOUT at 0.043 pF and 0.352 ns the
capture register's setup at 0.13 ns of data slew. In the holds, the first term is the SRAM pin's hold
and 0.332 and 0.139 ns are the register's clock-to-output at slow and fast. In the input setup, 0.580 ns
is A_MEN's setup at 0.2 ns of data slew and 0.433 ns the register's clock-to-output at 0.03 pF. In the
read data hold, 2.327 ns is the falling clock-to-output of A_DOUT at fast and 0.005 pF, and the capture
register's hold is -0.095 ns. The 0.05 and 0.25 ns terms are the hold and setup uncertainties.

At 8.333 ns the same read needs no offset (-0.83 ns), so the window of section 7 came from the input
holds alone. At 6.944 ns the read sets a lower bound that only the offset can meet, while an input hold
can also be met by one delay cell on the pin (section 7). The input holds need more lead than the read
(0.79 ns on A_DIN at slow), but a register that clocks ahead of the macro's mean, with the tree stage's
hold margin of section 7.3, is short even at 0.8 ns, so the delay cells of section 7, one for each SRAM
input pin at most, stay in the grade's plan and meet the input holds. The read alone then sets the lower
edge: 0.56 ns for a capture register at the macro's mean, and 0.6 ns for the capture registers' spread
around it, which lie at the macro's pins. The upper edge is set by the tree, which must tap each SRAM
clock further up its branch for a larger lead, and not by timing, whose upper bounds lie several
nanoseconds higher; the tree's taps near the macros lie about 1.0 ns ahead of the registers' mean. A
lead built of the tree's buffers is about 0.43 times as long at fast as at slow (Release 1.3's offsets
in section 10.6), which gives the fast window. The windows are given in the next table.

======  =====================  ======================
Corner  Release 1.3            144 MHz grade
======  =====================  ======================
slow    0.6 to 0.8 ns          0.6 to 1.0 ns
fast    none, measured only    0.26 to 0.43 ns
======  =====================  ======================

The fast window follows from the slow one by the ratio of the tree's delays and lies within the fast
bounds of the previous table. A pin whose hold at either corner is not met by the offset gets its delay
cell. The project's clock check judges the grade's offsets against both windows. The first version of
this section set the window at 0.8 to 1.0 ns at slow (0.34 to 0.43 ns at fast) so that A_DIN hold would
need no delay cell, which review finding R26 showed false.

10.3 Stream budgets
-------------------

The stream ports keep their shares of the period. A port path has the period less the external delay
and the setup uncertainty for the logic inside the block, as the next table gives for both clocks.

=====================  ========  =======================  =======================
Port                   Share     At 8.333 ns              At 6.944 ns
=====================  ========  =======================  =======================
s_axis_* input         39.6%     3.3 ns, 4.783 ns left    2.75 ns, 3.944 ns left
m_axis_* output        50.4%     4.2 ns, 3.883 ns left    3.5 ns, 3.194 ns left
m_axis_tready input    50.4%     4.2 ns, 3.883 ns left    3.5 ns, 3.194 ns left
=====================  ========  =======================  =======================

The input stream loses 0.839 ns and the output stream 0.689 ns. Of these paths only m_axis_tready
fanned out into the FIFO in Release 1.3 (section 10.4).

10.4 Speed changes and the output stage
---------------------------------------

A speed change is an RTL change that the shorter period calls for. Each is made only for a reason
from a timing report, keeps Release 1.3's function, and is listed in the next table with the report
that called for it and the cycles that it adds to the latency of section 5.1.

===  ==============================  ================================================  ======
No.  Change                          Report that called for it                         Cycles
                                                                                       added
===  ==============================  ================================================  ======
1    Skid register in the output     m_axis_tready cone: 1,386 endpoints at -0.538 ns  0
     stage (dpc_egress)              when Release 1.3's routed database is timed at
                                     6.944 ns with the grade's constraints (flow
                                     extraction, slow)
2    Residual terms without y(s+1)   u_correct.product to u_stats.residual: 11         0
     registered a cycle early        endpoints at -0.349 ns placed (base144) and 9 at
     (dpc_correct, read by           -0.331 ns after its clock tree
     dpc_stats)
3    Module average taken a cycle    u_stats.average_next to level_on_next and         0
     early, flag levels formed as    level_off: 10 endpoints at -0.736 ns placed, in
     two partial products and their  the grade's second build with changes 1 and 2
     sum (dpc_stats)
4    A reset stage of the coarse     Gating checks of u_gate_a at -0.255 ns,           0
     gates' own, one cycle after     u_gate_b at -0.195 ns and u_gate_upd at
     the synchronizer's second       -0.104 ns, routed (fourth build), from
     (dpc_reset_sync)                u_reset_sync.second_stage through the reset
                                     tree's buffers
5    gate_b_hold, set from valid11   Gating check of u_gate_b at -0.234 ns, routed     0
     or window_active, in the        (fourth build), from rp_valid, which drives the
     enable of u_gate_b in place of  egress in the east column
     rp_valid (dpc_repair)
6    release_one, the release        u_repair.release_count to window_lead: 2          0
     count's compare with 1 formed   endpoints at -0.082 ns, routed (fourth build)
     from its next value
     (dpc_repair)
7    Residual terms formed and       u_correct.product to u_stats.residual: 11         0
     clamped for both values of      endpoints at -0.319 ns at sign-off, slow (run
     y(s+1), the product's           r22, the RTL with reply turns)
     saturation selecting last
     (dpc_correct, dpc_stats)
===  ==============================  ================================================  ======

Change 2 keeps the residual of section 3.6. Two registers of the corrector hold 2 y(s) - y(s-1) and
y(s) - y(s-1), loaded from the values that corrected and xa_data take at the same edge, so that the
residual stage has one subtraction after the product's saturation in place of a three-operand sum. They
stand in the corrector's clock domain, because the statistics unit's clock is gated and would miss the
edges at which corrected and xa_data change while it is closed. Change 3 keeps the
levels of section 3.7. The row's module average is selected at E+4 in place of E+5, and each level
product (average times FLAG_ON or FLAG_OFF) is registered as two partial products of four factor bits
and summed in the next cycle, so that FLAG_ON's product still reaches its register at E+7 and
FLAG_OFF's at E+8.

Changes 4 and 5 keep the gates open in every cycle in which Release 1.3 opens them. After a reset
u_gate_upd and u_gate_b take one more edge, at which every register behind them keeps its reset value;
u_gate_a is open at that edge in Release 1.3 too, for the initialization sweep. gate_b_hold is set
only where the gate is open already, because window_active falls at the edge that sets rp_valid, so
u_gate_b opens at Release 1.3's edges otherwise. Change 6 fires the release time-out at the same edge
as before.

Change 7 keeps the residual of change 2. The corrector gives the statistics unit the rounded product's
16 bits and its saturation bit apart, in place of the saturated value y(s+1). The residual stage forms
each of its three terms (pair, left and right) for y(s+1) equal to those 16 bits and for y(s+1) equal
to 0xFFFF, clamps each to 12 bits, and the saturation bit selects between the two results last. The
saturation's decode and its fan-out to 16 bits then no longer lie ahead of the subtraction and its
clamp; the terms with 0xFFFF depend on registers only.

In Release 1.3 the m_axis_tready cone used all but 0.114 ns of what its budget left at 8.333 ns, and
the budget shrinks at 6.944 ns as section 10.3 gives. The grade puts a skid register of one beat
(data, user bits and last) beside the output register. The FIFO, the reply buffer and the head
selection take a word whenever the skid register is empty. A word taken in a cycle in which the port
stalls waits in the skid register, and the output register takes it first when the port moves again.
The stream keeps one beat per cycle. The registers that m_axis_tready reaches are given in the next
table.

============  ======================================================================
Design        Registers reached by m_axis_tready
============  ======================================================================
Release 1.3   Output register, FIFO read pointer, reply buffer pointers, array_index
              and, through the tail register's select, the data inputs of the FIFO
              entries (1,728 pins)
Grade         Output register (22 flops), skid register (21 flops), skid_valid,
              port_held and the reply-done flag, through their load enables
============  ======================================================================

The FIFO keeps its FIFO_DEPTH entries, and the truncation rule of the interface specification
(section 8) is unchanged. A word in the skid register counts as held for that rule, and the FIFO's full
and closing-beat decisions see the entries plus the skid word. Between the repair output and the port
the grade therefore holds as many words before a line is truncated as Release 1.3, and the port sees
exactly the truncation that Release 1.3 gives. A reply word in the skid register does not count, because
in Release 1.3 it would have waited in the reply buffer. A reply waits while a line word is in the skid
register, as it waits while one is in the FIFO or the output register (section 5.5), and its turn is
taken when the output register, not the skid register, loads a line's last beat. With m_axis_tready
high the skid register stays empty and the head selection loads the output register at the same edge
as in Release 1.3.

10.5 Stage budgets and placement
--------------------------------

A register-to-register stage has the period less the setup uncertainty and the capture register's
setup (0.33 to 0.46 ns at slow, by data slew) for clock-to-output and logic: 6.24 to 6.36 ns at
6.944 ns, against 7.63 to 7.75 ns at 8.333 ns. The three multiplies keep their two stages, the
20 x 16 corrector multiply being the longest, and the repair window keeps its pair differences and its
minimum select on separate edges (section 5.1).

Placement at 6.944 ns of Release 1.3's function, from the grade's first synthesis (build base144,
without the skid register), gave the worst slacks of the next table with ideal clocks at slow on
placement parasitics, after the flow's repair. These are the figures that the grade starts from. They
come before the clock tree and hold neither skew nor SRAM clock offset. The last three rows were
read on the same database with the same settings.

===================================================  ===========
Path class                                           Worst slack
===================================================  ===========
SRAM read, before the clock offset                   -0.396 ns
SRAM inputs                                          +5.257 ns
Into the multipliers                                 +0.863 ns
Out of the multipliers                               +0.390 ns
Output FIFO                                          +0.086 ns
m_axis_tready, the same path as the output FIFO's    +0.086 ns
Band A to band B crossing                            +5.231 ns
Repair window, pair differences and minimum select   +0.414 ns
Corrected sample into the residual (u_correct to     -0.349 ns
u_stats)
Module averages and flag levels (inside u_stats)     -0.043 ns
===================================================  ===========

The placement held 28,002 standard cells in 679,021 um2. Below zero were the 448 read data endpoints
(seven macros of 64 bits), which the clock offset of section 10.2 closes, 11 bits of the residual and
5 bits of the module sums and flag levels. Changes 2 and 3 of section 10.4 close the last two classes.

10.6 Clock tree
---------------

The grade's tree is built as in section 7.1, with three aims:

* the SRAM clocks lead their registers by the grade's window of section 10.2 at slow and at fast;
* the insertion delay spreads less than the 120 MHz grade's, because at 6.944 ns the setup side of the skew
  budget is bounded by the placement slacks of section 10.5 and no longer by those of section 7.2,
  while the hold side does not depend on the period;
* the branch corrections of section 7.1 are measured on a routed build of the grade's own tree before
  the branches are balanced, since corrections do not carry over from another tree.

The figures of both grades' current layouts (the 120 MHz grade's of run r22 and the grade's of run
r23, the final databases' clock reports on the flow's extraction) are given in the next table.

===============================  ===================  ==========================================
Figure                           120 MHz grade (r22)  144 MHz grade (r23)
===============================  ===================  ==========================================
Insertion delay at slow          2.492 to 3.248 ns    2.273 to 2.970 ns
Insertion delay at fast          1.074 to 1.494 ns    0.992 to 1.391 ns
Worst skew on a data path, slow  0.523 ns             0.669 ns
Branch means apart, slow         0.118 ns             0.065 ns
Stream port registers, slow      -0.318 to +0.287 ns  -0.242 to +0.032 ns from the mean
SRAM clock offset, slow          0.665 to 0.769 ns    0.824 to 0.979 ns
SRAM clock offset, fast          0.289 to 0.343 ns    0.360 to 0.421 ns
Branch corrections               a +0.005, b -0.057,  a +0.023, b -0.048, upd +0.022, free
                                 upd -0.005, free     +0.005 ns, from r22's build of the grade
                                 +0.030 ns, from
                                 r22's build
===============================  ===================  ==========================================

All three aims are met. The insertion delay spreads over 0.697 ns at slow, against the 120 MHz grade's
0.756 ns. A tree can leave registers on one far-load net ahead of the mean, when that net also feeds
a clock gate whose later registers keep the subtree from being padded: run r17's tree left two stream
port registers (pkt_valid, pkt_abort) and four configuration registers about 0.9 ns ahead. The ECO's
sizing step finds the stream port registers that lead the mean by more than 0.3 ns and moves them
behind a chain of pad buffers on their net, together with every other register on that net that leads
the mean by as much; clock gates and buffers on the net stay. In r23 no port register led by that
much, and the step moved none. The ECO's repair also sizes up the driver of any clock net with a pin
over 0.19 ns of slew at slow (section 7.1's limit of 150 ps at typical); in r23 it sized two leaf
drivers whose nets also reach a trunk repeater about 410 um away.

10.7 Latency
------------

Latency is counted in cycles. The limit of section 5.1 and its 3 cycles of margin hold for the grade
unchanged, and the bench's workload run measures the grade's figure again. The cycles that each speed
change adds are listed in the table of section 10.4, and their sum must stay within that margin. A
stage added in band A before the write-back also changes W of section 5.2. W + L must then still not be
a multiple of 4, so that a read and a write-back never meet in one bank, and the last write-back must
still land before the parking reads of section 5.3.

10.8 Power
----------

Idle and partial-load power are limited as ratios to full-load power at one clock. The switching of each
phase, the clock tree's included, scales with the clock while leakage does not, and ratios measured at
120 MHz do not carry over. The grade's ratios are judged at 144 MHz, from the bench's three workload
phases run with a 6.944 ns clock on the grade's routed netlist. The full-load phase at that clock also
gives the sign-off power, the window for static IR drop and the per-macro SRAM current of the hand-off.
Figures that rest on the SRAM models are marked as estimates.

11. Revision B of the 144 MHz grade
===================================

Revision B rebuilds sarmiento_dpc_144 from the same RTL, speed patch and constraints in the frozen
outline. It adds clusters of spare cells, so that a later functional change can be made in the metal
layers alone, and decap cells, so that the block meets the kit's global Activ density without fill
from the chip. It times the metal fill, and it moves two corrections of the clock tree from the ECO
into the tree stage, one of which closes the grade's thinnest path. Revision A is the grade of
Release 1.4 (commit a204805, run r18).

11.1 What changes and what stays
--------------------------------

Revision B is compared with revision A in the next table. Every target of section 10.1 holds
unchanged, and the grade keeps its level, sign-off configuration and flow block.

================================  ====================================  ==========================================
Item                              Revision A (run r18)                  Revision B
================================  ====================================  ==========================================
Spare cells                       none (ECO 1 added its cells in free   12 clusters of 29 logic cells and 8 tie
                                  sites, section 9.1)                   cells (section 11.2)
Fill cells                        sg13g2_fill_1 to sg13g2_fill_8        every fill_4 and about 45,500 fill_8s
                                                                        replaced by decap cells, Activ at 35.2% of
                                                                        the die (section 11.3)
Metal fill                        density fill on Metal1 to Metal5,     the same fill less what lies within 2 um
                                  left out of the sign-off extraction   of the thinnest paths' wires, timed in a
                                                                        probe with the fill grounded (section 11.4)
Registers beside clock gates      padded by the ECO's sizing step       padded by the tree stage (section 11.5)
                                  after routing (section 10.6)
Enable registers of coarse gates  clocked at the tree's full depth      earlier taps where the enable's slack is
                                                                        under 1.0 ns (section 11.6)
SRAM clocks                       set by the tree stage alone           the ECO's sizing step delays a clock that
                                                                        leads by over 0.97 ns (section 11.5)
Branch corrections                run r16's third build                 the same, not measured again
RTL, constraints and limits       section 10                            unchanged
Outline, pins, layers, macros     section 9                             unchanged
Scan chains                       8 chains within 10%                   unchanged, with no spare flop in a chain
================================  ====================================  ==========================================

11.2 Spare cells
----------------

A metal-only change rewires existing cells and spare cells and keeps every base layer. The spares
must therefore carry the changes that the block is likely to need after hand-off. ECO 1 is the
block's one such change so far. Run r14 made it by adding ten cells in free sites (one sg13g2_buf_2
and nine sg13g2_and2_1). On spares, the eight count bits become AND functions, and the enable of the
count's clock gate, NOR(full, not_done), becomes NOR(full AND statistics, not_done), which is exactly
one AOI21. The changes that the spares are sized for are listed in the next table, with the cells that
each takes.

==================  =========  ==================================================  ====================================
Change              Section    Function                                            Cells
==================  =========  ==================================================  ====================================
ECO 1, count bits   9.1        each D input of settle_count becomes the            4 sg13g2_and2_1, 4 sg13g2_nand2_1
                               incremented count AND the line's copy of            and 4 sg13g2_inv_1
                               statistics
ECO 1, gate enable  9.1        NOR(full, not_done) becomes NOR(full AND            1 sg13g2_a21oi_1
                               statistics, not_done)
ECO 1, buffer       9.1        copy of statistics_enable for the eight bits        1 sg13g2_buf_2
Shadow bit          3.7, R24   the count restarts on a dark or open-belt line      1 sg13g2_nor2_1 and 1 sg13g2_inv_1
                               with statistics clear, from the bit that already    for the restart term
                               holds CONTROL.statistics as taken at each
                               accepted line (u_stats.control_statistics, design
                               review R37); object lines would need u_gate_upd's
                               enable changed, which the spares do not cover
Release time-out    4.6        a line N+1 that arrives exactly T cycles after      1 sg13g2_sdfrbpq_1 and
                               line N counted the other way, with release_one      1 sg13g2_and2_1
                               registered once more and cleared by line N+1
Flag judgement      3.7        one term of the set or clear condition added,       1 sg13g2_o21ai_1 and 1 sg13g2_inv_1,
                               dropped or taken at another bound (for example      or none for a different shift, whose
                               MEAN_LIMIT in place of MEAN_LIMIT >> 1)             freed top bit goes to a tie net
Skid register       10.4       which skid word counts as held (skid_valid AND NOT  1 sg13g2_nor2_1 and 1 sg13g2_inv_1
                               the reply bit, as in the fix of design review
                               R25); a change of when the skid register loads
                               lies in m_axis_tready's cone, 448 um from the
                               nearest cluster, and is not covered (design
                               review R38)
==================  =========  ==================================================  ====================================

ECO 1 takes 14 cells, and 16 with the shadow bit's restart term, which lies in the same logic. Every
other change lies in another unit and takes a cluster near it. A cluster holds the 29 logic cells of the
next table, enough for ECO 1 with the restart term in every type. A path from a stream port has 3.194 ns
in all, not half a stage, so a change in a port's cone can use only spares within about 200 um of it.

======================  =====  ======  ==================================================
Cell                    Count  Inputs  Use
======================  =====  ======  ==================================================
sg13g2_sdfrbpq_1        2      10      state bits, the design's scan flop with reset
sg13g2_and2_1           4      8       ECO 1's count bits, general logic
sg13g2_nand2_1          4      8       general logic, an AND with an inverter
sg13g2_nor2_1           4      8       general logic
sg13g2_inv_1            4      4       general logic, a constant 1 at an unused output
sg13g2_or2_1            2      4       general logic
sg13g2_mux2_1           2      6       load of a state bit, select of a data path
sg13g2_xor2_1           2      4       compares and counts
sg13g2_a21oi_1          1      3       enable and condition terms
sg13g2_o21ai_1          1      3       enable and condition terms
sg13g2_buf_2            2      2       copy of a loaded net
sg13g2_dlygate4sd3_1    1      1       hold repair after a change
Logic cells             29     61
sg13g2_tielo            8              ties, at most 8 inputs each
======================  =====  ======  ==================================================

Every input of a cluster is tied low through the cluster's own sg13g2_tielo cells. A tie cell takes
at most 8 inputs, Liberty's default_max_fanout, so the 61 inputs take 8 tie cells, and the last one
has 3 loads free for a change that needs a constant 0. Outputs are left open. The flops' D, SCD, SCE,
CLK and RESET_B are all tied low, so that an unused spare flop is held in reset and its Q is a known 0.
Logic spares are named spare_cNN_K, for cluster NN and index K (0 to 28, in the order of the table),
tie cells spare_cNN_tieK and their nets spare_cNN_tieK_net.

A spare is of use only where it can reach the logic of a change within one stage. At slow the stage
has the period less the setup uncertainty and the skew budget of section 7.2 (a capture register
clocked up to 0.59 ns earlier than the launching one, against 0.543 ns on revision A's data paths,
section 10.6), which leaves 6.104 ns. The spare takes half, 3.052 ns. The other half stays with the
logic that a change keeps, so a path that a change sends through a spare must leave half the stage
free. The reach D is the largest length L for which a spare placed L um from a launching
sg13g2_sdfrbpq_1, reached by L um of wire and driving L um of wire back to a capture register beside
the launching one, fits that half. The half holds the spare's delay, both wires and the capture
register's setup, with the 5% late derate of the constraints and the flow's placement wire estimate
(2.07259E-03 kOhm and 1.73072E-04 pF per um). The long wire also slows the launching register, and
that time is charged to the spare, so the kept half holds only the register's clock-to-output without
the wire (0.298 ns). Every slew must stay within max_transition (2.507 ns at slow) and every load within its
pin's max_capacitance. scripts/spare_reach.tcl builds this as a placed design on the kit's slow
Liberty, for every input of each spare type that drives logic, in steps of 10 um. Its results are given
in the next table, for the input with the shortest reach of each type.

==================  =====  ======  ==========  ============  ==========
Spare               Input  L (um)  Cell delay  Spare's part  Worst slew
==================  =====  ======  ==========  ============  ==========
sg13g2_nand2_1      A      810     1.521 ns    3.041 ns      1.421 ns
sg13g2_nor2_1       B      770     1.574 ns    3.046 ns      1.763 ns
sg13g2_and2_1       B      1090    1.206 ns    3.049 ns      1.263 ns
sg13g2_mux2_1       S      1060    1.231 ns    3.040 ns      1.245 ns
sg13g2_xor2_1       A      720     1.622 ns    3.037 ns      1.675 ns
sg13g2_a21oi_1      B1     760     1.575 ns    3.034 ns      1.757 ns
sg13g2_inv_1        A      990     1.333 ns    3.049 ns      1.233 ns
sg13g2_buf_2        A      1340    0.899 ns    3.040 ns      1.580 ns
==================  =====  ======  ==========  ============  ==========

The share limits every type before slew or capacitance does. The reach is the shortest length, rounded
down to 10 um, and sg13g2_xor2_1 sets it at D = 720 um.

The clusters stand on a grid over the core whose pitch in x and in y is at most D, so that every point
of a grid cell lies within D (Manhattan) of the cell's centre. A centre that falls on an SRAM or its
halo moves to the nearest point of the cell's free rows, and a cell without free rows gets no
cluster. For a core of width W and height H the counts are

    clusters    = ceil(W / D) x ceil(H / D)
    spare cells = clusters x (29 + 8)

The core of 2194.08 x 1462.86 um (section 9) gives 4 x 3 = 12 clusters at a pitch of 548.52 x
487.62 um, with 348 logic cells and 96 tie cells, 444 cells and 5,247 um2 in all. In the die the
centres lie at x = 284.34, 832.86, 1381.38 and 1929.90 um and at y = 255.15 um (band B), 742.77 and
1230.39 um (band A), and none falls on an SRAM or its halo. The farthest point of a grid cell is
518 um from its centre, which leaves about 200 um of the reach for the spread of a cluster's cells
around the centre.
Every register must lie within D of a cluster centre, which the project's spare check
(scripts/check_spares.tcl) checks on the final layout together with each cluster's cells and ties.

The clusters are inserted after global placement and the scan stitching, and before electrical repair,
detailed placement and the tree (flow/spares.tcl, run from flow/scan.tcl). Every spare cell, tie cell
and tie net is marked dont_touch, except the flops, because a dont_touch flop stops the tree builder.
A spare flop's CLK is on a tie net and off every clock net, so the tree takes none of them as a sink.
No spare joins a scan chain, and the spares are no part of any cell count or size figure of this
specification.

A metal-only change connects a spare flop to its clock domain by cutting its CLK from the tie net and
joining it to a leaf net of the branch whose registers it will talk to. The leaf must have fewer than 8
loads, to keep the fanout limit, and RESET_B joins a reset net of the same domain with fewer than 8
loads (one lies within 20 um of the flops of clusters c03, c05 and c06). The nearest such leaves of the
gates that the listed changes use lie 104 to 207 um from cluster c06's flops. Joining one to a leaf
189 um away delayed that leaf's registers by 0.015 to 0.022 ns at slow and raised their clock-pin slew
from 0.030 to 0.045 ns at typical (design review R39). The change is timed again and the leaf's clock-pin slew checked, because revision A's
worst was 136 ps of the 150 ps limit at typical. The flop joins no chain, and its SCE and SCD stay
tied, so scan coverage loses that one flop, which the change lists as an exception. On a gated leaf
the flop keeps the gating share of section 7, and on the free branch it lowers the share by one flop
in about 7,050 (98.7% of 7,053 flops in run r18).

11.3 Decap cells
----------------

The kit requires an Activ density of 35% to 55% over the die (AFil.g and AFil.g1) and of 25% to 65% in
every window of 800 x 800 um, stepped by 400 um (AFil.g2 and AFil.g3). GatPoly needs at least 15% over
the die (GFil.g). Revision A's GDS holds 1,083,003 um2 of Activ in the die's 3,289,342 um2, which is
32.925%, and 24.38% GatPoly (run r18). The block draws no Activ or GatPoly fill, neither in the rows
nor in the macro channels. It meets the global Activ rule with decap cells in the standard-cell rows,
which hold more Activ than the fill cells whose sites they take. The Activ inside each cell's abutment
box, measured on the kit's GDS, is given in the next table.

================  ==========  ===========
Cell              Width (um)  Activ (um2)
================  ==========  ===========
sg13g2_fill_1     0.48        0.285
sg13g2_fill_4     1.92        1.914
sg13g2_fill_8     3.84        4.179
sg13g2_decap_4    1.92        2.962
sg13g2_decap_8    3.36        5.353
================  ==========  ===========

A fill_8 replaced by a decap_8 and a fill_1 gains 1.459 um2 of Activ, and a fill_4 replaced by a
decap_4 gains 1.048 um2. The target is 35.2%, which keeps 0.2 points for the spread between builds.
Every fill_4 becomes a decap_4, and then fill_8s, taken evenly over the rows, become a decap_8 and a
fill_1 each until the deficit is met. For a die area A, an Activ density a before the swaps and n4
fill_4s, the number of fill_8s swapped is

    deficit = (0.352 - a) x A
    n8      = ceil((deficit - 1.048 n4) / 1.459)

Revision A's density leaves a deficit of 2.275% of the die, about 74,830 um2. Its 8,049 fill_4s give
8,435 um2, and n8 = 45,507 of its 81,981 fill_8s (56%) give the rest, for 35.20% of Activ. The deficit
is a fixed figure of the flow's settings, taken from revision A, and the 0.2 points of margin cover
the difference between revision A's cells and fill and revision B's. The swaps also add about 0.2
points of GatPoly.

The swaps add Activ only where fill stood, so no window loses Activ, and a window gains about 6 points
of density on the part of it that fill covers. Release 1.2 passed every window rule without any Activ
fill (the density probe of run r13), and the density rules, windows included, are run again on
revision B's GDS. The chip's fill covers what lies outside the macro.

Decap cells leak. Their leakage from the kit's Liberty, the total for revision A's counts and its share
of the full-load standard-cell power of run r18 (48.97 mW at typical) are given in the next table.

======================  ========  ==========  ==========  ===============
Corner                  decap_8   decap_4     Added       Of full load
======================  ========  ==========  ==========  ===============
typical, 1.20 V, 25 C   791.2 pW  395.6 pW    39.2 uW     0.08%
slow, 1.08 V, 125 C     197.3 pW  98.6 pW     9.8 uW      0.02%
fast, 1.32 V, -40 C     2,937 pW  1,469 pW    145.5 uW    0.30%
======================  ========  ==========  ==========  ===============

The project's power check, whose phases give the ratios of section 10.8, runs at typical. Its
full-load phase gave 48.97 mW of standard-cell power at 144 MHz in run r18 (61.12 mW at sign-off with
the SRAMs). Leakage adds to every phase alike, so the idle ratio rises by 0.07 points and the
partial-load ratio by 0.03 points, from revision A's 7.8% and 61.0% against limits of 15% and 65%.

The decap cells are placed with the fill before detailed routing (flow/route.tcl, and the ECO's routing
round), so that the router sees them. Decap cells placed after routing can break M1.b. LVS stays clean
because they are kit cells connected only to VDD and VSS.

11.4 Metal fill in the timing
-----------------------------

The block's metal fill is drawn by OpenROAD's density_fill on Metal1 to Metal5 with the rules of
flow/fill_rules.py: shapes 1 to 5 um wide, 0.6 um from other metal. The sign-off extraction leaves the
floating fill out (run r13), so sign-off times the block without it. A probe times the block with the
fill at its heaviest. In a copy of the final database every fill shape becomes a grounded shape, a wire of the
VSS net, which loads a signal wire at least as much as floating fill does. The copy is extracted with
the flow's rules, its capacitance scaled for each corner as sign-off scales it, and timed at slow,
typical and fast in both modes, against the same copy without the fill (``make grade-fill-probe``).
Setup and hold must stay at least 0 at every corner.

On revision A the probe lost 0.297 ns of setup at slow, to -0.293 ns on 11 endpoints, all of them long
paths: the coarse gates' enables, recovery checks of the reset tree, u_stats.row_sum and two output
ports. A larger spacing from all other metal cannot pay for that, because at 1.2 um Metal1 and Metal2
fall under the kit's 35% global density. Revision B therefore keeps the fill's 0.6 um and takes fill
away along the thinnest paths only. After the ECO, the nets of every setup path under 0.35 ns at slow
on the ECO's extraction (about 500 endpoints and 1,000 nets) are collected, and every fill shape on
Metal2 to TopMetal1 that lies within 2 um of one of their wires, on the wire's layer or on the layers
above and below it, is removed (flow/fill_keepout.tcl). The bound of 0.35 ns is the loss on revision A
with some margin, and the layers above and below count, since fill over a wire loads it as much as
fill beside it. The probe then passed on revision B at every corner (run r19).

The 120 MHz grade's final stage applies the same rule to its own fill (flow/sarmiento_dpc/setup.tcl),
and ``make fill-probe`` times its final database in the same way. No target of the 120 MHz grade covers
its fill, and the project holds the probe to every slack at least 0 there too. In run r25 the rule removed
28,218 fill shapes along 261 nets of 184 setup endpoints, and the probe passed with setup +0.048 ns at
slow and hold +0.018 ns at fast with the fill grounded.

Grounding the fill bounds neither setup nor hold in every case. Fill beside a capture clock delays it,
fill beside the data path adds delay, and grounding both lets the first offset the second in setup and
the second the first in hold. On the 120 MHz grade of run r25, setup at slow rose from +0.011 ns bare
to +0.048 ns grounded on the same residual path, whose capture clock the fill loads more than its data.
Floating fill loads each wire less than grounded fill does, so neither figure bounds a path's setup
with floating fill from below: the worst case would load the data as grounded fill does and the capture
clock as no fill does, and the probe does not time that case. Timed once in run r25 as a worked case,
with the clock nets taken from the bare extraction and every other net from the grounded one, setup at
slow reads -0.011 ns on the 120 MHz grade (2 endpoints of the residual path) and -0.004 ns on the 144
MHz grade (1 endpoint, u_stats.row_sum[20]). The converse for hold, clock nets grounded and every other
net bare, reads +0.013 and +0.052 ns at fast. No kept test repeats these cases. With the fill's capacitance
on the clock nets alone, fast hold read +0.064 ns on revision B's second build against +0.078 ns with
all of it grounded and +0.069 ns bare (design review R36), so the hold margin of section 7.3 covers it
there, but no kept test repeats that case. Floating fill between two signal wires also couples them,
which neither the probe nor sign-off sees.

11.5 Clock tree
---------------

In revision A the tree left six registers on one far-load net about 0.9 ns ahead of the mean at slow,
because the net also feeds a clock gate, and the ECO's sizing step padded them after routing
(section 10.6). In revision B the tree stage balances such a net itself, after the branch balance of
section 7.1.
Registers on a clock net that also feeds a clock gate, and that arrive more than 0.3 ns ahead of the
registers' mean, move behind a chain of pad buffers (sg13g2_buf_2, at most 8) on that net, long enough
to bring the earliest within 0.15 ns of the mean. Clock gates and buffers on the net stay where they
are. The tree stage's timing and hold repair then see the padded clocks, and routing takes the pads
with the rest of the tree. The ECO's sizing step keeps its rule of section 10.6, finds no register to
pad, and says so in its log.

The SRAM clocks aim at 0.90 ns of lead on the tree stage's estimate (section 10.2), and routing moved
them by up to 0.08 ns in revision B's third build, where u_line_buf1 led its registers by 1.009 ns at
slow on the sign-off extraction, over the window's 1.0 ns. The ECO's sizing step therefore measures
each SRAM's lead on its own extraction at slow, and an SRAM that leads by more than 0.97 ns gets one
pad buffer (sg13g2_buf_2, about 0.10 ns at slow and 0.04 ns at fast) in front of its clock buffer. Hold
is repaired again if that leaves any path under 0, and the worst setup paths are then sized up.

11.6 The thinnest path
----------------------

The grade's worst setup path at slow in run r18's sign-off runs from u_repair.arriving to the enable
(GATE) of u_gate_b, at +0.0045 ns. The path that the ECO's sizing step mended, u_stats.msq_mean[3] to
u_stats.row_sum[19], follows at +0.038 ns. u_gate_b sits at the clock root, with its clock pin at
0.61 ns at slow, while arriving is clocked behind u_gate_b at the tree's full depth (2.88 ns). The
enable is an OR of seven registers that crosses the die through nine wire buffers, and it has the
period less 2.27 ns.

Revision B gives these paths useful skew at the tree stage. After the tree's setup repair, whose other
moves can take from the enable, every register that drives the enable of a coarse gate (u_gate_a,
u_gate_b or u_gate_upd) with less than 1.0 ns of setup slack takes its clock from an earlier point of
its own branch. The tap has no gate between it and the register's leaf, lies within 450 um and drives
fewer than 8 loads. The clock moves earlier by what the enable needs to reach 1.0 ns, but by no more
than the register's input slack less 0.3 ns (the reserve of section 7.1), and a move under 0.05 ns is
not made. Stream port registers are left out, since their clocks are held near the mean for the port
budgets. Hold repair then follows with the margins of section 7.3.

The margin is large because the tree stage's estimate misjudges these paths. On revision B's second
build, with a margin of 0.6 ns, the estimate missed the routed enables by 0.7 to 1.9 ns, and the wire
from the enable's last gate to u_gate_b took 0.98 ns at the tree stage and 2.24 ns routed (design review
R34). The routed enables of u_gate_b were still negative in every build, from in_valid (a stream port
register, which the step leaves out) and u_reset_sync.gate_stage as well, and the ECO's setup repair
closed them. The useful skew matters to the fill: with the 1.0 ns margin, window_active and arriving
moved 0.55 and 0.51 ns earlier, and the one endpoint that the grounded fill left under 0 in the second
build, window_active to u_gate_b, passed the probe in the third (run r19).

The early clock has a cost. The register's own input paths lose the time that its clock moves, and
every path that it launches loses as much hold slack, so hold repair can add delay cells on them. The
enable itself still launches well after the gate's clock edge, so the gate's hold is not at risk. The
moved registers then lie up to the move ahead of their branch's mean, and as the earliest registers
they widen the insertion delay spread of section 10.6 by as much.


11.7 Results
------------

Revision B's release build (run r20, commit dd2c16b) is set against revision A's (run r18, commit
a204805) in the next table. The fill probe ran on build 4 of run r19, whose final database r20 rebuilt
byte for byte. Release 1.5's build, run r21 from commit d9d18a4, rebuilt r20's netlist and final
database byte for byte, so its figures are those of the table.

========================================  ========================  ========================  ====================
Figure                                    Revision A (r18)          Revision B (r20)          Source
========================================  ========================  ========================  ====================
Setup at slow, typical, fast (ns)         +0.0045, +1.484, +2.153   +0.079, +1.536, +2.183    sign-off
Hold at slow, typical, fast (ns)          +0.231, +0.146, +0.056    +0.175, +0.101, +0.043    sign-off
Worst setup and hold with the fill        -0.293 at slow (11        +0.078 at slow, hold      fill probe (r19)
grounded (ns)                             endpoints), hold +0.051   +0.043
Activ density, worst 800 um window        32.92%, 30.56%            35.22%, 33.64%            density probe
Spare clusters and cells, farthest        none                      12 and 444, 514 um        own layout check
register
Decap cells                               none                      8,029 decap_4 and 45,522  route log
                                                                    decap_8
Cells, synthesized and placed             21,465 and 33,901         21,465 and 34,368 (444    sign-off
                                                                    spares)
Power at full load                        61.12 mW                  61.15 mW                  sign-off
Static IR drop                            1.27%                     1.04%                     sign-off
Clock-pin slew, port skew                 136 ps, 0.374 ns          131 ps, 0.373 ns          sign-off
Flop insertion at slow                    2.465 to 3.161 ns         2.247 to 3.155 ns         flow's clock report
SRAM clock lead at slow and fast          0.641 to 0.987 ns, 0.295  0.647 to 0.917 ns, 0.296  own clock check
                                          to 0.409 ns               to 0.395 ns
Idle and partial-load power               7.8%, 61.0%               7.9%, 61.0%               own power check
========================================  ========================  ========================  ====================

Every target of section 10 holds for revision B. The insertion delay spreads over 0.908 ns at slow,
against revision A's 0.696 ns and Release 1.3's 1.002 ns, so the aim of section 10.6 is still met. The
registers that section 11.6 moved up to 0.68 ns earlier widen it. The ECO's sizing step found no port
register to pad.

.. ---------------------------------------------------------------------------
.. interface.rst  sarmiento-dpc ports, streams, registers and packets
.. ---------------------------------------------------------------------------

========================================
sarmiento-dpc interface specification
========================================

1. Ports
========

sarmiento_dpc has one clock and one reset. Every port is synchronous to the rising edge of clk except
rst_n. The ports are listed in the next table.

======================  =====  ====  =====  ===============================================
Port                    Dir    Bits  Edge   Function
======================  =====  ====  =====  ===============================================
clk                     in     1     south  Clock, 120 MHz (25 MHz in scan shift)
rst_n                   in     1     south  Reset, active low, asserted asynchronously
test_mode               in     1     south  Test mode, reset bypass
scan_en                 in     1     south  Scan enable, opens every clock gate
scan_in                 in     8     south  Scan chain inputs
scan_out                out    8     south  Scan chain outputs (low in functional use)
s_axis_tdata            in     16    west   Raw sample or packet word
s_axis_tuser            in     3     west   [0] energy, [2:1] type
s_axis_tlast            in     1     west   Last sample of a line or last word of a packet
s_axis_tvalid           in     1     west   Sample valid (no backpressure)
m_axis_tdata            out    16    east   Output sample or reply word
m_axis_tuser            out    4     east   [0] start, [1] repaired, [2] reply, [3] truncated
m_axis_tlast            out    1     east   Last beat of a line or reply
m_axis_tvalid           out    1     east   Beat valid
m_axis_tready           in     1     east   Beat accepted
======================  =====  ====  =====  ===============================================

test_mode and scan_en are held low in functional use.

2. Input stream
===============

The input stream has no ready signal. A sample is transferred at every rising edge of clk with
s_axis_tvalid high. The type field s_axis_tuser[2:1] is 0 for dark, 1 for open-belt and 2 for object
lines, and 3 for configuration packet words. A line is 2,048 samples on consecutive cycles with
s_axis_tuser[0] equal to bit 10 of the sample index and s_axis_tlast on the last sample. A packet is
2 to 6 words on consecutive cycles with s_axis_tlast on its last word, sent in line blanking.
s_axis_tuser[0] is ignored in packets.

The ingress is synchronized after every edge that had s_axis_tvalid low or transferred a word with
s_axis_tlast, also one with a framing error or one that breaks a packet. A word without s_axis_tlast at
which an error is found leaves the ingress unsynchronized. Only a synchronized ingress starts a line or
a packet, and it loses synchronization at reset and at every framing error (section 6). After a reset the ingress therefore discards input until
it has seen an idle cycle or a TLAST, and never starts counting in the middle of a line.

A line is accepted when its first sample starts it in a synchronized ingress, the initialization sweep
and parking are done, and it starts at least 2,112 cycles after the previous accepted line.

3. Output stream
================

The output stream is an AXI4-Stream master. A beat is transferred at every rising edge with
m_axis_tvalid and m_axis_tready high, and m_axis_tdata, m_axis_tuser and m_axis_tlast are held while
m_axis_tvalid is high and m_axis_tready low. m_axis_tvalid is low during reset and the initialization
sweep.

An output line is 2,078 beats, the two energy rows of the specification's line format in order, with
m_axis_tlast on the last beat. The m_axis_tuser bits are listed in the next table.

====  =========  ==============================================================================
Bit   Name       Meaning
====  =========  ==============================================================================
0     start      First beat of an output line or of a reply
1     repaired   The sample was synthesized (a seam gap, or a flagged pixel filled by repair)
2     reply      The beat belongs to a reply (section 5)
3     truncated  Closing beat of a line cut short by FIFO overflow (section 8)
====  =========  ==============================================================================

A receiver resynchronizes after a reset on a beat with start set and reply clear. Every output line and
every reply ends with m_axis_tlast, also when the line is truncated. Replies and lines never
interleave. Output lines leave in the order their input lines arrived. Replies leave in the order of
their packets. A reply goes out between two lines, at the edges of section 10.3. With m_axis_tready
always high a reply never delays a line, and behind a receiver that leaves samples in the FIFO it can
delay the next line by its length.

4. Registers
============

Registers are 16 bits wide and are reached by configuration packets. Datapath registers are copied into
shadow registers at the first sample of each line, so one line never mixes two settings. A register
write is seen by every line whose first sample arrives 4 or more cycles after the packet's last word,
and by no earlier line. Unused bits read 0 and ignore writes. The register map is given in the next
table.

=======  ============  ====  =======  =========================================================
Address  Name          Type  Reset    Fields
=======  ============  ====  =======  =========================================================
0x00     ID            RO    0x5D9C   Block identifier
0x01     CONTROL       RW    0x0007   [0] offset_update, [1] gain_update, [2] statistics
0x02     SHIFTS        RW    0x0444   [3:0] offset k_o, [7:4] gain k_g, [11:8] statistics k_s
0x03     TARGET        RW    0x8000   Gain target t
0x04     FLAG_ON       RW    0x0080   [7:0] on factor, unsigned Q4.4 (8.0)
0x05     FLAG_OFF      RW    0x0040   [7:0] off factor, unsigned Q4.4 (4.0)
0x06     FLAG_FLOOR    RW    0x0040   [14:0] least on level (msq units)
0x07     MEAN_LIMIT    RW    0x0200   [10:0] mean limit (sample units)
0x08     SETTLE        RW    0x0040   [7:0] open-belt lines with statistics before judgement
0x09     TIMEOUT       RW    0x0880   Release time-out in cycles (2,176); below 2,112 acts as 2,112
0x10     STATUS        RO    -        [0] sweep busy, [1] ingress synchronized, [2] flags judged
0x11     BAD_PACKETS   CW    0x0000   Packets dropped for CRC, length or content
0x12     BUSY_PACKETS  CW    0x0000   Packets dropped because the previous one was pending
0x13     DROPPED       CW    0x0000   Lines dropped during the sweep and parking
0x14     FRAMING       CW    0x0000   Framing errors
0x15     OVERFLOWS     CW    0x0000   Lines truncated by FIFO overflow
=======  ============  ====  =======  =========================================================

The counters (type CW) are 16 bits, hold at 0xFFFF, and are cleared by a register write of any value to
their address. Reads do not clear them. STATUS[0] is set until the first edge at which a line can be
accepted, and STATUS[2] is set while the settling count has reached SETTLE as copied at the latest line
start. TARGET, FLAG_ON, FLAG_OFF, FLAG_FLOOR, MEAN_LIMIT, SETTLE, SHIFTS and CONTROL are
datapath registers. TIMEOUT takes effect for lines whose first sample arrives at P + 4 or later. A
write to a read-only address or to an address not in the table is acknowledged and changes nothing, and
a read of such an address returns 0.

5. Configuration packets and replies
====================================

5.1 Packets
-----------

A packet is a header word, its arguments and a CRC word. The header holds the opcode in bits [15:12].
The packets are listed in the next table.

======  ============  =====  ==========================================================================
Opcode  Name          Words  Words after the header
======  ============  =====  ==========================================================================
0x1     REG_WRITE     3      data, CRC (header [7:0] is the register address)
0x2     REG_READ      2      CRC (header [7:0] is the register address)
0x3     TABLE_WRITE   6      word bits [63:48], [47:32], [31:16], [15:0], CRC (header [10:0] is s)
0x4     TABLE_READ    3      count n in [2:0], CRC (header [10:0] is the first s)
======  ============  =====  ==========================================================================

Header bits not listed must be 0, and so must bits [15:3] of the TABLE_READ count word. TABLE_READ needs
n from 1 to 7 and s + n - 1 at most 2,047.

The CRC is CRC-16/IBM-3740 (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR,
check value 0x29B1 over the ASCII bytes "123456789") over the bytes of every word before the CRC word,
high byte first. A packet is good when its CRC word equals that value, its length matches its opcode, and
its header and arguments are valid. Other packets are dropped and counted in BAD_PACKETS, and get no
reply. A packet also ends as bad when it is longer than 6 words, when a cycle without s_axis_tvalid
interrupts it, or when a word of another type arrives before its TLAST (which also loses
synchronization, unless that word carries s_axis_tlast).

5.2 Replies
-----------

Every good packet gets one reply on the output stream, with reply set on every beat, start on the first,
and m_axis_tlast on the last. A reply is its request's header word, its data, and a CRC word computed as
in section 5.1 over the reply's preceding words.

============  =====  ==============================================================
Request       Words  Reply words
============  =====  ==============================================================
REG_WRITE     3      header, register value after the write, CRC
REG_READ      3      header, register value, CRC
TABLE_WRITE   2      header, CRC
TABLE_READ    2+4n   header, then for each s its word bits [63:48] to [15:0], CRC
============  =====  ==============================================================

The configuration unit handles one packet at a time. A packet is pending from its last word until its
last reply beat is transferred on the output stream, so a stalled reply also holds off the next packet.
A packet whose last word arrives before the edge that transfers the previous one's last reply beat is
dropped and counted in BUSY_PACKETS, and a bad packet is counted in BAD_PACKETS also while another is
pending. A register read returns the value after the packet's own write, as it stands after the edge
given in section 10.

6. Line acceptance and framing errors
=====================================

A line that starts during the initialization sweep or parking is dropped and counted in DROPPED. A
line that starts less than 2,112 cycles after the previous accepted line is ignored entirely and
counted in FRAMING. Neither takes a line buffer, writes back or is output.

An accepted line is misframed at its first sample j that breaks the format. The cases are listed in the
next table, with the sample j at which each is detected.

==========================================  ============================================
Framing error                               Sample j
==========================================  ============================================
Bubble (s_axis_tvalid low inside a line)    the missing sample
TLAST before sample 2047                    the sample with TLAST
No TLAST on sample 2047                     2047
Energy bit different from bit 10 of s       that sample
Type different from the line's first        that sample
==========================================  ============================================

A misframed line is counted once in FRAMING. It is not output, and its line buffer tag stays clear, so it
is absent as line N-1 later. Samples j - 9 and later are not written back (specification, section 5.3),
and its module averages from the module row holding sample j - 9 on are not updated. As line N+1 of the
previous line's window it is present for columns below j. A line misframed at its first sample still
takes a line buffer, counts as the previous accepted line for the 2,112-cycle rule, and is line N+1
with no columns delivered. The ingress loses synchronization at j, and a
line that follows a bubble without the blanking therefore starts too early and is ignored.

7. Order of requests
====================

Requests that can meet on one address or resource have the outcomes given in the next table.

============================================  ===========================================================
Requests                                      Outcome
============================================  ===========================================================
Host table access and a line's write-backs    The access runs only when no line is in band A (from the
                                              edge after its first sample to 17 cycles after its last,
                                              section 10.2), so it is ordered after the last write-back
                                              of the previous line and before the next line's first read
Host table write and a parked word            The write also updates a parked word at the same address,
                                              so the next line sees it
Host access pending when a line starts        It waits for that line's last write-back
Host access and output from stored flags      It waits while the released or cut-short line's flags
                                              are fetched (section 10.2)
Packet during the initialization sweep        It is checked at once; register accesses take effect at
                                              once, table accesses wait for the sweep, and the reply
                                              leaves once the output is enabled
Line during the sweep and parking             Dropped and counted in DROPPED
Register write and a line start               Seen by lines that start 4 or more cycles after the
                                              packet's last word
Reply and line output                         A reply starts when it cannot delay a line, or at its
                                              turn after a line's last beat, ahead of the next line's
                                              samples (section 10.3)
Second packet while one is pending            Dropped and counted in BUSY_PACKETS
FIFO overflow                                 The line is truncated (section 8)
Framing error                                 Section 6
Reset in mid-traffic                          Sections 9 and 10.5
============================================  ===========================================================

A table write is seen by every line whose first sample arrives at or after its grant edge. A table read
returns each word as it stands at that word's own grant edge, so a line that starts between two grants
splits the read. Grant edges are given in section 10.

8. Output FIFO and overflow
===========================

Line samples pass through a FIFO of FIFO_DEPTH entries (96) ahead of the output register. At each edge
the output register first hands over its beat if m_axis_tready is high, and loads the FIFO head when it
is then empty. There is no bypass, so a sample written at one edge can leave at the second edge after. Replies bypass
the FIFO into the output register, and line samples wait in the FIFO while a reply goes out (section
10.3). The input cannot be stopped, so a receiver that holds m_axis_tready
low for long can overflow the FIFO. One entry is kept for a closing beat: a line sample that arrives
when FIFO_DEPTH - 1 entries are held (counted before that edge's read), and is not the last of its line,
is written as a closing beat with m_axis_tlast and truncated set. The closing beat carries that
position's data, repaired bit and start bit. The rest of that line is discarded, the event is counted in OVERFLOWS,
and output resumes with the first beat of the next line. A line's last sample arriving when
FIFO_DEPTH - 1 entries are held is written normally. A line whose first sample arrives when FIFO_DEPTH
entries are held is discarded whole and counted once in OVERFLOWS.

9. Reset
========

rst_n is asserted asynchronously and released through a two-stage synchronizer. Its minimum length is
two rising edges of clk with rst_n low. Edge R is the first rising edge at which rst_n is high. Edges R
and R+1 are still in reset, and the ingress works from R+2, unsynchronized. The sweep writes at R+2 to
R+2049, parking follows, and table accesses, accepted lines and replies start from R+2060. A
line that starts from R+3 to R+2059 is dropped and counted in DROPPED. A reset clears every register, the line buffer tags, the FIFO and
every counter, and restores every register to its reset value. No port accepts a transfer while the
logic behind it is in reset: input is ignored and m_axis_tvalid is low. After release the initialization
sweep writes every coefficient word (2,048 cycles) and the parked words are read, and then the first
line can be accepted.

A reset cuts an output line short without a TLAST. The serializer's end of the stream must be held in
reset whenever rst_n is low, because the stream outputs clear asynchronously when rst_n falls.

10. Latencies
=============

The edges at which packets take effect, counters move and replies start are fixed, so that every outcome
at the ports follows from the stimulus. They are counted in rising edges of clk. P is the edge that
transfers a packet's last word, E(s) the edge that transfers sample s of a line, and B the start of a
line's output timeline, which is E(0) of the next line or the release edge E(0) + T (specification,
section 5.1). A beat loaded into the output register at edge X is transferred at the first edge after X
with m_axis_tready high.

10.1 Registers and counters
---------------------------

A register access writes at edge P + 4 and reads the register as it stands after that edge. The next
table gives the edge at which each event reaches its counter. An event that reaches a counter at the
edge of a clearing write still counts, so the write's reply shows it.

==========================================  ================================================
Event                                       Edge at which it counts
==========================================  ================================================
Dropped line (DROPPED)                      E(0) + 1 of the dropped line
Framing error (FRAMING)                     E(j) + 1, or E(0) + 1 of an ignored line
Truncated or lost line (OVERFLOWS)          W + 1, with W = B + 13 + o the FIFO write edge of
                                            the closing beat or of the lost line's first beat
Bad packet (BAD_PACKETS)                    Q + 2, with Q the edge of the last word, or of the
                                            word or idle cycle that breaks the packet
Busy packet (BUSY_PACKETS)                  P + 2 of the dropped packet
==========================================  ================================================

A read of STATUS returns the state after edge P + 4. The bits are listed in the next table.

====  ==============================================================================================
Bit   Value after edge P + 4
====  ==============================================================================================
0     1 while P + 4 is before R + 2059, so a read with P up to R + 2054 shows the sweep busy
1     1 when the edge P + 4 had s_axis_tvalid low or transferred a word with s_axis_tlast
2     1 when the settling count is at least SETTLE as copied at E(0) + 1 of the latest line that
      was accepted with a good first sample. Before the first such line after a reset, the copy is
      64. An open-belt line completed without a framing error sets the count at its E(2047) + 10:
      to count + 1, held at 255, when its copy of CONTROL.statistics is set, and to 0 when it is
      clear (specification, section 3.7)
====  ==============================================================================================

10.2 Table accesses
-------------------

A table access is carried out one coefficient word at a time (TABLE_WRITE has one, TABLE_READ n). The
first word is granted at the first edge G from P + 3 on, and each later word at the first edge G from
the previous grant + 4 on, at which all of the following hold:

* G is at or after R + 2060
* no accepted line is in band A, which holds each line from E(0) + 1 to E(k) + 17, where k is 2047 or
  the sample of its framing error
* no flag fetch is running, which holds G from B + 3 to B + 2087 of a released line, and from E(j) + 3
  to B + 2087 of the line whose line N+1 is misframed at sample j

A grant at the edge of a line's first sample therefore comes before that line. A table write granted up
to B + 2 of a released line reaches the stored flags that the line is repaired with, and one that comes
later waits until B + 2088.

10.3 Replies
------------

A reply of n words is ready at P + 6 for a register access and at G + 4 of its last grant for a table
access. Its first beat is loaded into the output register at the first edge X from then on at which all
of the following hold:

* X is at or after R + 2060
* the output register and the FIFO held no beat after edge X - 1
* X lies outside B + 2 to B + 2090 of the line being output, also when overflow truncates that line
  or loses it whole
* when a line is waiting after edge X - 1, X - E(0) of that line is at most 2126 - n

A line is waiting after edge X - 1 when it was accepted with a good first sample at or before X - 2 and,
by X - 2, has not been misframed, released or followed by another line.

A reply that is ready at an edge L at which a line's last beat (its TLAST beat, or the closing beat of a
truncated line) is loaded into the output register takes the next turn. The FIFO is then not read
after L until the reply's last beat is loaded. Let H be the edge that transfers that last beat. When
some edge from the last edge after which the output register held no beat, up to H - 1, had
m_axis_tvalid high and m_axis_tready low, the reply's first beat is loaded at H. Otherwise it is loaded
at the first edge X after L at which the output register held no beat after X - 1. A receiver that
leaves line beats in the FIFO at every line end therefore delays a reply by at most the rest of the
line being output. With m_axis_tready always high, the turn and the list above give the same edge.

The beats of a reply are loaded at consecutive edges while m_axis_tready is high, and line beats
follow it. The testbench checks the edge of the first beat of every reply.

10.4 Released lines
-------------------

A released line is repaired with the flags stored after edge B + 2 (specification, section 4.5). A
table write granted up to B + 2 reaches them, and later table writes wait (section 10.2). A line that
starts while the released line is output is judged as usual, and its write-backs do not reach those
flags.

10.5 Reset
----------

A reset cuts a reply as it cuts a line, without a TLAST. The packet that the reply belongs to, and any
access that it was still waiting for, are dropped, and the next packet is not counted as busy. Words
transferred at R and R + 1 are ignored. A packet or line whose first word arrives at R + 2 is discarded
up to its TLAST, because the ingress is not synchronized yet, and is counted nowhere. A line that starts
from R + 3 after an idle edge is dropped and counted in DROPPED.


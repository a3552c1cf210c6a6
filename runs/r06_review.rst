.. ---------------------------------------------------------------------------
.. r06_review.rst  Review of the RTL changes after freeze
.. ---------------------------------------------------------------------------

===================================================
r06  Review of the RTL changes after freeze
===================================================

The four RTL changes made after the freeze to cut partial-load power (commits fde3a36, 9ce4a78,
e403290, 247b300 and 416b9af, the RTL difference between 74e7bc1 and 27afa50) were reviewed against
the requirements, the architecture plan, the specification and the interface specification. The change
was read whole: dpc_sram, dpc_egress, dpc_coef_store, dpc_repair and sarmiento_dpc, with the parts of
dpc_stats, dpc_ingress, dpc_config and the band gates that the changed signals reach. The description
in the r06 power record and in the RTL freeze section of the specification was read against the RTL.
The change was tested with concrete cases, each worked through the RTL cycle by cycle and then run as
a scratch simulation in the build folder. None of the scratch benches is committed.

Runs
====

The runs made for the review are listed in the next table. The frozen RTL (74e7bc1) and the changed
RTL (27afa50) were compared in lockstep, the frozen modules being renamed so that both designs could
be built into one simulation.

==============================================  =============================================  ===========================
Run                                             Content                                        Result
==============================================  =============================================  ===========================
make bench                                      The twelve committed runs                      12 of 12 pass
make model-check                                Model self-test and case regeneration          22 of 22, 48 files match
Egress lockstep, random                         Frozen and changed dpc_egress side by side,    0 mismatches in 14 runs
                                                random line beats, replies, stalls of          of 3.9 million cycles
                                                m_axis_tready up to 256 cycles and waiting-
                                                line ages near 2125 - n, at FIFO_DEPTH 4, 5,
                                                7, 40, 64 and 96, up to 300,000 cycles each
Egress lockstep, bounded proof                  Same pair at FIFO_DEPTH 4 with free inputs     No counterexample up to
                                                and a constant reply_length, SBY bmc           the depth given below
                                                (smtbmc yices)
Top-level lockstep                              Frozen and changed sarmiento_dpc on one        0 mismatches at the ports,
                                                stimulus: m_axis_* at every edge, dpc_stats'   in dpc_stats and in
                                                history and write-back registers, and          coef_word, in all 22 files
                                                coef_word[35:0] and [63]; the 12 committed
                                                stimulus files and 10 scratch ones
Scratch bench runs (committed bench, new cases  8 random runs from the model's own generator   10 of 10 pass
from model/gen_cases.py functions)              (seeds 3 to 10) with added stalls of up to
                                                90 cycles (5 FIFO overflows in one run);
                                                age_reg and age_tab (below)
Egress synthesis (flow/synth.tcl steps)         Clock gates whose enable cone holds            4 gates, the same 4 as in
                                                m_axis_tready, frozen and changed egress       the frozen egress
make cts and OpenSTA                            Tree-stage timing of the new paths             See the timing section
Mutant on the scratch case                      reply_age_ok tied to 1, bench run age_reg      Caught (first reply beat
                                                                                               at edge 84,877, expected
                                                                                               88,942)
==============================================  =============================================  ===========================

The bounded proof checked the assertion at steps 0 to 16 (16 edges after reset, enough to fill, drain
and wrap the 4-entry FIFO) without a counterexample, and was stopped while solving step 17.

Cases worked
============

Every case below was worked cycle by cycle through the RTL, and then run in one of the simulations
above. No fault was found in any of them. This says that these cases showed no fault, not that the
change is correct in every case.

* Output FIFO: empty, one entry, full, and a write with and without a read at every count from 0 to
  FIFO_DEPTH (all counted in the random egress runs), the closing beat and discard at FIFO_DEPTH - 1
  and FIFO_DEPTH entries, tail spills with zero at count 1, array_index across the wrap at
  LAST_INDEX, m_axis_tready stalls of 1 to 256 cycles, replies merged between lines and while the FIFO
  drains, and reset in mid-line (reset_input, reset_output, the random runs).
* SRAM wrapper: reads back to back, a read followed by a write to the same bank, host table reads
  (readback, age_tab), the initialization sweep and parking after every reset, and resets at random
  edges of lines, where coefficient reads are pending. The behavioural macro model changes A_DOUT only
  at a read, or at a write with A_REN also high, which the wrapper's assertion excludes. The band A
  gate keeps E+1 and E+2 of every request open, as before, so read_done and read_word see the same
  edges as the frozen register did. The BIST port is tied off as before.
* Statistics fields: 31 object lines followed by a dark or open-belt line across the 22 stimulus files.
  The word of sample 0 is always parked whole at the end of the object line, and dpc_stats is clocked
  neither on an object line nor before E(1) of the next line, so its history registers matched the
  frozen design at every edge. Parked words and host writes load all 64 bits, and host readback
  comes from the bank's read data register, not from coef_word.
* Reply admission: a waiting line with TIMEOUT raised to 0x1000, and a REG_READ reply (n = 3) or a
  TABLE_READ reply of 7 entries (n = 30) becoming ready at each age across the limit (runs age_reg
  and age_tab, 30 lines each). The model and the RTL agree on every first-beat edge. With n = 3 a packet
  ending at E(0) + 2,117 has its first beat loaded at E(0) + 2,123, the last edge that the interface
  rule allows, and one ending at E(0) + 2,118 waits for the released line (E(0) + 6,189). With n = 30
  the last reply admitted is loaded at E(0) + 2,096. The
  registered test equals the frozen one because reply_length changes only at packet acceptance,
  and no reply is valid until three edges later, and because line_waiting_next differs from line_waiting
  only in cycles in which the band B gate is open (start_clean, in_error and line_waiting are terms of
  its enable). Packets during the sweep meet reply_age_ok at its reset value with no waiting line.
* Scan and test_mode: the inferred gates of the change take SCE from scan_en in synthesis like every
  other inferred gate (flow/synth.tcl), and no new enable reaches a gate from a port.

Findings
========

Two faults were found. Both are in the design review table (R18 and R19).

R18. The reply admission age term has no test that fails without it. The r06 mutant draw already showed
reply_age_ok stuck at 1 surviving all twelve runs. The scratch case age_reg catches it: with the term
removed, the reply to a REG_READ packet that ends 2,118 edges after a waiting line's first sample
has its first beat transferred 2,125 edges after that sample (edge 84,877 of the run), where the model
transfers it after the released line at 6,190 (edge 88,942), so the reply goes ahead of the line that
the rule protects. The testbench needs a case of this kind, with a pair of packets on either side of the limit
for n = 3 and for n = 30.

R19. The comment above the output register of dpc_egress still says that m_axis_tready reaches only
the load enable, the FIFO read pointer and the reply buffer pointers. Since 9ce4a78 it also reaches the
data inputs of all FIFO_DEPTH entries (1,728 flip-flops at 96 entries) through take_fifo, tail_spill
and spill_word, and the data and enable of array_index. No gate enable is reached (the synthesized
cones above), and at the tree stage the path has 2.549 ns of slack (below). The comment should name
these paths, so that a timing review of the port does not miss them.

Timing at the tree stage
========================

The changed RTL was built here from synthesis to the clock tree (``make cts``, OpenROAD on two cores),
and the new paths were timed on the tree database with propagated clocks and placement parasitics. The
figures are listed in the next table (slow corner for setup, worst corner for hold).

==============================================  ===================================  =============
Path                                            Worst endpoint                       Slack (ns)
==============================================  ===================================  =============
m_axis_tready to the FIFO entries' data         u_egress.entries[1103]               +2.549
m_axis_tready to array_index                    u_egress.array_index[5]              +2.567
Band A input register to reply_age_ok           in_first to u_egress.reply_age_ok    +3.144
SRAM read data, setup                           u_coef_store.bank_data3[26]          +1.471
SRAM read data, hold                            u_line_store.buffer_word1[52]        +1.770
SRAM input pins, hold                           u_coef_bank2 A_WEN                   +0.041
Whole design, setup                             u_correct.product[36] to             -0.001
                                                u_stats.residual[0]
Whole design, hold                              As reported by the flow              +0.041
==============================================  ===================================  =============

The flow's clock report of the same database (slow corner) puts the SRAM clock 0.604 to 0.775 ns ahead
of the registers that drive the macros and 0.684 to 0.898 ns ahead of the read data registers, which now
sit behind their own gates. The capture side of u_coef_bank0 (0.858 ns) and u_line_buf1 (0.898 ns) is
later than the planned 0.6 to 0.8 ns, but the read data still has 1.471 ns of setup slack, and the own
clock_offset check takes the mean over both register sets of each macro, which is about 0.74 ns for
both. That check runs on the routed database and was not run here.

None of the new paths is near the limit, and no clock gate enable has m_axis_tready in its cone other
than the four that the frozen egress already had (output register, beat counter, reply buffers). The
worst setup path of this build runs from the corrector's product to the statistics residual, which the
change does not touch. The r06 power record's build of the same RTL gave +0.076 ns of worst setup
slack. Both are tree-stage figures on placement parasitics, before the repair at global routing, so
this is not counted as a finding here.

Not checked
===========

Routed timing, the port register skew, the own clock_offset check, the four-state reset
simulation, the scan shift simulation, the mutant draw and power were not run in this review. The
silicon behaviour of A_DOUT at a write is taken from the behavioural model.

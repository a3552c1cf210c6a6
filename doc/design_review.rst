.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ---------------------------------------------------------------------------

==============================
sarmiento-dpc design review
==============================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second reading of the plan added the cases R11 to R15, and scratch
cases run against the RTL added R16 and R17. Each row below
gives the failing case, its severity, the fix that the specification now holds, and the testbench run
(``+test=NAME``) or flow run that covers it.

2. Findings
===========

The findings are listed in the next table.

=====  ==============================================  ========  ==========================================  ===================================
Case   Failing case                                    Severity  Fix                                         Covered by
=====  ==============================================  ========  ==========================================  ===================================
R1     A write-back meets a read in the same bank      high      Read lead 3, write-back 10 edges after the  Bench assertion on every SRAM
       (W = 11 with L = 1 gives 12, a multiple of 4),            subtract, 13 mod 4 = 1, slot table in the   (no read and write on one edge), all
       and a late last write-back meets the next                 specification (5.2); flags judged against   runs
       line's reads                                              the previous line's module averages
R2     Two outputs fall due in one cycle at each       high      32-entry skew store for line N+1, window    workload (throughput_pct,
       seam, so 30 samples a line are lost, and                  on the output timeline (5.1, 5.4)           latency_beyond_line_cycles);
       reading line N+1 back adds 7 cycles                                                                   skew store assertion in RTL
R3     A flagged row end, seam-edge pixel, gap         high      Eligibility needs measured, unflagged       defects
       beside a flagged pixel or two adjacent                    columns; fallback that always yields a
       flagged pixels has no eligible pair                       value (4.4); residuals use unflagged
                                                                 neighbours only (3.6)
R4     The last line before the belt stops is held     high      Present tags with line type; release        release, reset_output
       indefinitely, and the first line after reset              time-out (4.6)
       reads an unwritten buffer
R5     Parked words go stale and host writes are       high      Host table access only while band A is      config
       overwritten by write-backs                                idle; a host write updates a parked word;
                                                                 shadow registers; visibility rule
R6     A reply can delay the next line past the        medium    Reply admission rule (5.5); replies of at   readback
       latency limit, and a long readback overflows              most 32 words, TABLE_READ of at most 7
       a small FIFO                                              words
R7     A reset in mid-traffic leaves a cut output      medium    Start bit on the output; ingress waits for  reset_input, reset_output
       line and a mid-line ingress                               an idle cycle or TLAST after reset
R8     The initialization sweep draws 2.2 times the    medium    Sweep writes one bank per cycle in          Power script: SRAM power of the
       SRAM current of full load                                 rotation (2,048 cycles)                     sweep window beside full load
R9     The corrector's product does not fit a          medium    20 x 16 unsigned multiplier after the       Model self-test; workload and
       16 x 16 multiplier (10,000, 100.5, 2.0 must               clamp                                       calibration runs; placed timing
       give 19,799)
R10    SRAM input hold was understated and its         medium    Planned SRAM clock offset of 0.6 to 0.8 ns  Hold and setup at every SRAM pin at
       repair was not budgeted                                   at slow, one delay cell per pin allowed     slow and fast after the tree and
                                                                                                             after routing
R11    The repaired flag has no output port, and a     high      m_axis_tuser widened to four bits: start,   All runs (tuser compared bit for bit)
       receiver that resynchronizes takes a                      repaired, reply, truncated
       repaired sample for a line start
R12    Output FIFO overflow is undefined, although     high      Closing beat with TLAST and truncated in    backpressure
       the input cannot be stopped                               the reserved entry, rest of line
                                                                 discarded, OVERFLOWS counted
R13    A line released by the time-out, or cut short   high      Flags of columns that line N+1 did not      release, framing
       by line N+1's framing error, has no flags                 deliver are fetched from the coefficient
                                                                 banks on free slots (4.5)
R14    The first open-belt lines after reset flag      high      No flag decisions until SETTLE open-belt    defects
       healthy pixels, because the statistics start              lines with statistics set have completed
       from zero                                                 since reset or since one with statistics
                                                                 clear (3.7, ECO 1)
R15    Diagonal pairs mix line types, so a dark line   medium    A pair is eligible only when its lines      defects
       between object lines takes belt values                    have line N's type (4.3)
R16    A packet was accepted while the previous        medium    The pending flag is cleared by the          config
       reply's last beat was still held by the                   egress's handshake of the last reply beat
       receiver, against the interface specification
R17    STATUS[2] compared the settling count with      low       The specification now names the copy of     config
       the SETTLE copy of the latest line, while the             the latest line, as built
       specification named the register
=====  ==============================================  ========  ==========================================  ===================================

3. Changes after RTL freeze
===========================

The RTL changes made after the freeze to lower partial-load power (specification, section 9) were
reviewed in the same way against the requirements and the specification. Cases were worked through the
changed SRAM wrapper, output FIFO, coefficient word and reply admission, and the frozen and changed RTL
were run in lockstep. The cases, runs and what was not checked are in the r06 review record. The
findings are listed in the next table.

=====  ==============================================  ========  ==========================================  ===================================
Case   Failing case                                    Severity  Fix                                         Covered by
=====  ==============================================  ========  ==========================================  ===================================
R18    With the reply admission age term removed       medium    None in the RTL, which gives the            Testbench run release: two replies
       (reply_age_ok tied to 1), every committed run             specified edge. A testbench case with a     ready past the limit of a waiting
       still passes. A REG_READ packet that ends                 waiting line (TIMEOUT 0x1000) and replies   line start after it (r06 test
       2,118 edges after a waiting line's first                  that become ready one edge either side of   record); mutant 92 is caught
       sample then gets its first reply beat                     the limit, for n = 3 and n = 30, is
       transferred 2,125 edges after that sample                 needed
       instead of 6,190, ahead of the line that the
       rule protects
R19    dpc_egress says that m_axis_tready reaches      low       Comment reworded (commit 17a3996). The      Tree-stage timing of the r06
       only the output register enable, the read                 path has 2.549 ns of slack at the tree      review (port to entry data); the
       pointer and the reply buffer pointers, but                stage, so no logic change is needed         port budget of the next routed
       since the tail register it also reaches the                                                           sign-off run
       data of all 1,728 FIFO entry flops and
       array_index
=====  ==============================================  ========  ==========================================  ===================================

4. ECO 1
========

The settling count restart of ECO 1 (specification, section 9.1) was reviewed against the requirements
and the specification by working cases through the patched RTL, the model, the new cases and the
netlist edit: the count at 0, SETTLE - 1, SETTLE and 255, SETTLE of 0 and 255, STATUS reads at
E(2047) + 9 and + 10, table readback of flags, resets in a line, in blanking and at the count edge,
register writes on either side of the 4-cycle rule and after a line's last sample, a write dropped for
its CRC, and ignored, dropped, released and misframed lines. A scratch case with hand-derived STATUS
and flag values passed on the model and on the patched RTL, and a SAT proof of the edited cone of the
released netlist against the patched RTL passed. Setup and hold of the new paths, the routed edit and
a gate-level simulation were left to the sign-off run of the ECO's configuration. The findings are
listed in the next table.

=====  ==============================================  ========  ==========================================  ===================================
Case   Failing case                                    Severity  Fix                                         Covered by
=====  ==============================================  ========  ==========================================  ===================================
R20    The ECO's bench target ran no test: the case    medium    The target passes the case folder as an     make eco-bench in CI up to commit
       folder added to every run's plusargs put a                extra plusarg, and the runs keep their      d9d18a4; make grade-bench, which
       slash into each log's name                                names                                       passes its folder the same way
R21    The regenerated defects run lost its flag       medium    The run writes SETTLE 3 in place of 6, so   defects (its table reads equal
       reads: the count now restarts after its three             that it judges from the same line as        Release 1.2's, the SETTLE read
       open-belt lines with statistics clear, and                before                                      aside)
       pixels 77, 447, 650 and 1640 were read back
       unflagged
R22    Specification 3.7 cited a section 9.1 that      low       Section 9.1 added; the pointer corrected    Documents only
       did not exist, and pointed to 5.4 for
       released lines in place of 4.6
R23    SETTLE in the interface specification and the   low       Both reworded to count lines with           Documents only
       fix of R14 still described Release 1.2's count            statistics set
R24    A time with statistics off that holds only      low       None: the count follows the change as       Review scratch case, not kept; the
       dark lines does not restart the count, so the             specified, in which dark, object and        limitation stands in specification
       next open-belt line with statistics set is                misframed lines leave it. Restarting on     3.7 and in the release notes,
       judged at once                                            any line with statistics clear would need   section 2.2
                                                                 the shadow bit in place of
                                                                 statistics_enable
=====  ==============================================  ========  ==========================================  ===================================

5. The 144 MHz grade
====================

The 144 MHz grade (specification, section 10) was reviewed against the requirements, its limits and
constraints and the sections it cites, by working cases through the speed patch on Release 1.3's RTL.
The bench's twelve runs pass on the patched RTL at 6.944 ns, and the workload measures 45 cycles beyond
the line period, as for Release 1.3, so no change adds a cycle. Release 1.3's RTL and the grade's were
run side by side from the twelve case stimuli with m_axis_tready from the case, random and in stalls of
up to 319 cycles (72 runs), comparing the ports, the coefficient write-back and the statistics registers
at every edge. Write-back words, residuals, module averages and flag levels were equal throughout,
across resets, framing errors, lines with statistics clear, first rows and row ends, and the port kept
the AXI4-Stream rules with no lost or repeated beat. The terms of section 10.2 agree with the kit's
Liberty within 0.006 ns, and the stream budgets of section 10.3 hold. On the grade's build with all
three changes the clock tree stage reached +0.04 ns of setup and +0.10 ns of hold slack on placement
parasitics (u_stats.residual read -1.068 ns at placement, before timing repair). There m_axis_tready
reaches only m_axis_tvalid, skid_valid, reply_done and two clock gate enables, with +0.036 ns at the
output register's gate, whose clock leads the registers' mean by 1.04 ns. The eight scan chains hold 874
to 890 flops, the 91 new flops included. Power was not simulated. With the same activity neither power
ratio can rise from 120 to 144 MHz, because leakage does not scale with the clock, and the new flops
switch only under load. Routing, sign-off extraction, the reset and scan simulations and the mutants
were not run. The lockstep comparison that the project keeps for R25 (make grade-lockstep) later showed
R29. Changes 4 to 6 were each run beside a copy of the grade's RTL with that change undone, comparing
every register and SRAM output at every edge, on the twelve case stimuli and on two more with TIMEOUT
from 0 to 0xFFFF, line N+1 one edge before, at and after the time-out and resets in a line and while a
line waits (32 runs for each change, with rst_n falling or low from time zero), and no register
differed. The bench's twelve runs, the lockstep comparison with Release 1.3 on the same stimuli (45
runs), a four-state reset from time zero and the gating checks of the fourth build's routed database
were run, while the crossings check was only worked through for gate_stage, which its reset rule takes
as a later stage of the synchronizer, and no build with changes 4 to 6 was timed or scan-simulated. The
findings are listed in the next table.

=====  ==============================================  ========  ==========================================  ===================================
Case   Failing case                                    Severity  Fix                                         Covered by
=====  ==============================================  ========  ==========================================  ===================================
R25    A reply word in the skid register counts as a   medium    held_count counts the skid word only when   make grade-lockstep, 36 runs equal
       held line word. The first beat of a reply                 it holds a line sample (skid_valid and not  to Release 1.3 at every edge; with
       waits in the output register and its second in            its reply bit), as specification 10.4 now   the earlier count 6 of 36 differ,
       the skid register while the line being output             says                                        and the grade's sign-off
       fills the FIFO. When output position 95                                                               configuration plants it as the
       arrives with 94 samples in the FIFO, Release                                                          fault skid_reply_counted. The
       1.3 writes it and closes the line at position                                                         locked bench has no such case
       96, but the grade counts 95 held and closes it
       at position 95, one sample short. A line can
       likewise be lost whole one sample early. In
       the side-by-side runs 19 of 72 differ at the
       port in this way
R26    The window of section 10.2 does not meet A_DIN  medium    The delay cells of section 7, at most one   Hold at slow, typical and fast at
       hold without delay cells. Its lower edge (0.80            for each SRAM input pin, stay in the        every SRAM pin in the grade's
       ns at slow) is 0.01 ns above the A_DIN bound              grade's plan, and the read alone sets the   sign-off run, and the clock_offset
       of 0.79 ns for a register at the macro's mean,            window's lower edge: 0.6 ns at slow and     check
       while the tree stage repairs hold with a                  0.26 ns at fast (specification 10.2)
       margin of 0.12 ns (section 7.3) and driving
       registers lie ahead of the mean
       (u_coef_bank0's A_DIN drivers at 0.540 ns
       against a mean of 0.680 ns in Release 1.3's
       routed layout). The grade's tree stage, with
       offsets of 0.797 to 0.876 ns, put a
       sg13g2_dlygate4sd3_1 on 395 SRAM input pins
R27    The fast window of section 10.2 (0.34 to 0.43   low       The clock check compares the fast offsets   clock_offset check of the grade
       ns), which section 10.6 sets as an aim of the             with the fast window where the level has
       tree, is not checked. The project's clock                 one (the grade's; Release 1.2's
       check compares only the slow offsets with the             specification gives none)
       grade's window (0.8 to 1.0 ns) and prints the
       fast ones, so a tree whose fast lead falls
       below the A_DIN bound of 0.33 ns passes it
R28    Section 10 changes nothing in the integration   low       Section 12 of the integration notes gives   Documents only
       notes, which give clk at 8.333 ns, budgets                the grade's clock, port budgets, mean
       counted from the 120 MHz tree's mean arrival              clock arrivals and what the chip's owner
       and port budgets that leave the chip 3.3 ns on            swaps
       the input stream and 4.2 ns on the output
       stream. The grade leaves it 2.75 and 3.5 ns,
       so a front end whose data arrive 3.0 ns after
       the clock meets the notes and misses the grade
       by 0.25 ns
R29    The residual terms of change 2, first           medium    The terms are registered in dpc_correct,    make grade-lockstep, which compares
       registered in dpc_stats, miss the edges at                whose clock domain is that of corrected     the statistics registers at every
       which corrected and xa_data change while the              and xa_data, and dpc_stats reads them       edge
       statistics clock is gated, so the first                   (specification 10.4)
       residual after the gate opens can use stale
       terms. In random_2 the residual register read
       0x800 where Release 1.3's read 0x000 and then
       0x8E4 (edges 25,460 and 25,461 of the lockstep
       run); the write-back was equal there, and the
       bench passed
R30    Specification 10.4 says that u_gate_b stays     low       Reword specification 10.4: after each       Review scratch comparison with each
       open for one cycle after the window closes,               reset u_gate_upd and u_gate_b take one      change undone, not kept; documents
       and that all three gates stay open one cycle              more edge, in which every register behind   only
       longer after a reset. window_active falls only            them keeps its reset value, and u_gate_b
       at the edge that ends the window (valid11 and             opens at the same edges as in Release 1.3
       last11), which also sets rp_valid, so
       gate_b_hold is 1 only in cycles in which
       rp_valid or window_active opens the gate
       anyway. With rp_valid put back in the enable,
       u_gate_b opened at the same edges in all 32
       runs. After a reset only u_gate_upd and
       u_gate_b take one more edge, because u_gate_a
       is open for the sweep then (8 of each in the
       config case)
R31    The report of change 4 names u_gate_a (-0.255   low       Add u_gate_b at -0.195 ns to the report of  Documents only; the gating checks
       ns) and u_gate_upd (-0.104 ns). On the fourth             change 4 in specification 10.4              of the next routed build
       build's routed database (flow extraction,
       slow, which gives those figures and change 5's
       -0.234 ns again) u_gate_b's gating check also
       fails from u_reset_sync.second_stage, at
       -0.195 ns. Change 5 alone therefore leaves
       u_gate_b short, and the table does not show
       that change 4 is needed there
=====  ==============================================  ========  ==========================================  ===================================

6. Revision B of the 144 MHz grade
==================================

Revision B of the grade (specification, section 11) was reviewed against the requirements, the grade's
limits and sections 7, 9 and 10, by working cases through its first build (the placed, tree-stage,
routed and ECO databases) and through a rebuild of revision A whose extraction gives run r18's sign-off
slacks (+0.004548 ns of setup and +0.056228 ns of hold). The first run of that build stopped at the
ECO's sizing step (R33), and a second run with the change of R33 reached the final database, whose fill
is now taken away along the thinnest paths. ECO 1 is already in the grade's RTL, so its rows in section
11.2 serve as a sizing example. In the final database the settling count bits lie 164 to 287 um from the
centre of cluster c06, statistics_enable 251 um, the shadow register of CONTROL.statistics 326 um,
release_one 108 um, the 61 flag judgement registers 212 to 481 um from their nearest centre and
skid_valid 448 um from that of c03, and the spare check passes with the worst register at 514.3 um.
Every listed change fits a cluster's cell types by count, a spare sg13g2_inv_1 on a tie net gives a
constant 1 (ECO 1 alone would use all four), and the last tie cell of each cluster has 3 loads free. The
decap leakage of section 11.3 agrees with the kit's Liberty at all three corners, and static IR drop
sees the decap cells only as 39.2 uW more leakage at typical, 0.06% of the sign-off power, because their
capacitance acts only on dynamic drop. The density probe gave 32.92% of Activ on revision A's GDS and
35.22% on revision B's, with windows of 33.64 to 37.17% and 24.55% of GatPoly. Between the two, Metal1
fell from 44.89% to 37.94% and Metal2 from 37.29% to 36.40%, 1.4 points above its bound. Grounding the
fill bounds the capacitance that sign-off's timing uses, which has no crosstalk, and floating fill
between two signal wires also couples them, which neither the probe nor sign-off sees. The scan chains
hold 877 to 888 flops with no spare, the gating check gives 98.7% of 7,053 flops with 24 spare flops
left out on the routed database, and sign-off's early run on the placed database passed its constraint
checks with the spares present. The tree stage brought the six registers beside a clock gate to 0.022 ns
ahead of the mean, and the two moved enable registers keep 0.159 and 0.244 ns of hold on its estimate,
with no stream port register on their new nets, so the ECO's sizing step cannot pad them back. Of
sign-off only the grid check and the early run were made. Its equivalence, gate-level simulation, size,
structure, crossing, placement, LVS, DRC, IR and power checks, the scan shift simulation of revision B
and an ECO made on the spares were not run. The findings are listed in the next table.

=====  ==============================================  ========  ==========================================  ===================================
Case   Failing case                                    Severity  Fix                                         Covered by
=====  ==============================================  ========  ==========================================  ===================================
R32    Every spare but the flops is marked             high      flow/spares.tcl connects each cluster's     Sign-off's grid and LVS checks
       dont_touch, and global_connect skips a                    supply pins (global_connect before the      (grid run alone here on both
       dont_touch instance (ODB-0383, 840 warnings in            cells are marked dont_touch), and the       databases, FAIL), and the spare
       the scan stage and again at each later                    spare check requires every supply pin of a  check once it checks supply pins
       global_connect). The 420 such spares therefore            spare on VDD or VSS
       have VDD and VSS on no net in revision B's
       placed and final databases, and final_pg.v
       gives them no supply. Sign-off's grid check,
       run alone on both databases, fails with 840
       supply pins on no net of their kind, while the
       spare check passes the same final database
R33    A spare flop's CLK is on a tie net and has no   high      flow/clock_report.tcl and                   The grade's build (eco_size failed
       clock arrival, and two flow scripts ask for               early_port_registers in                     in the first run and passed in the
       one. flow/clock_report.tcl takes every                    flow/sarmiento_dpc/eco.tcl now leave the    second) and make clock-reports
       sg13g2_sdfrbpq_1 and stops on revision B's                spare flops out, as                         (tree-stage report run here,
       tree-stage database with "clock_arrival_ns: no            scripts/clock_offset.tcl does. The          stopped before the change and
       arrival at spare_c00_1/CLK", so make                      tree-stage report then runs on revision     finished after it)
       clock-reports, which the grade's build runs               B's database, and the build's second run
       and from which section 11.1 measures the                  passed the sizing step, which found
       branch corrections again, cannot finish. The              nothing to pad
       ECO's sizing step, which section 11.5 expects
       to find nothing to pad, reads every register
       clock pin in early_port_registers and stopped
       the first run of revision B's build with the
       same error
R34    Section 11.6 closes u_gate_b's enable at the    high      Section 11.6 is restated with the           The grade's sign-off slack check
       tree stage with 0.6 ns of margin, about 0.35              estimate's error. The margin is 1.0 ns,     (r20) and make grade-fill-probe
       ns of it for the estimate. On revision B's                and in the third build window_active and    (r19 and r20)
       first build the step moved u_repair.arriving              arriving moved 0.55 and 0.51 ns earlier.
       and u_egress.window_active by 0.14 and 0.13               The routed enables of u_gate_b still
       ns, and the stage then ended with +0.391 ns               missed before the ECO, whose setup repair
       from arriving, 0.24 ns less than the step                 closed them, and in_valid and gate_stage
       left, after hold repair and detailed                      are left to that repair. The step takes
       placement. Routed (flow extraction at slow,               the tap nearest the wanted arrival, which
       sign-off's capacitance scale), every start of             can move a register beyond its input slack
       the enable was negative: in_valid -0.593,                 less 0.3 ns (window_active 0.63 ns for
       u_reset_sync.gate_stage -0.487, window_active             0.551 wanted), so the tree stage's setup
       -0.388 and arriving -0.315 ns, and gate_stage             repair meets that register's input path
       to u_gate_a -0.048 ns. Revision A reads
       +0.192, +0.352, +0.038, +0.005 and +0.142 ns,
       and the tree stage estimated +0.902, +1.429,
       +0.498, +0.391 and +1.387 ns. The wire from
       the enable's last gate to u_gate_b took 0.98
       ns at the tree stage and 2.24 ns routed, with
       six more repeaters. in_valid is a stream port
       register, which the step leaves out, and
       gate_stage was above the margin on the
       estimate. The ECO's setup repair brought the
       block to +0.025 ns by sizing
R35    Section 11.4 requires setup and hold of at      medium    Section 11.4 gives the keep-out: fill       make grade-fill-probe (r19, builds
       least 0 with the fill grounded. On revision               within 2 um of the wires of the setup       3 and 4, and r20)
       A's final database the probe reads -0.293 ns              paths under 0.35 ns at slow, on Metal2 to
       at slow in mode func, with 11 endpoints under             TopMetal1 and on the layers next to each
       0: u_gate_b's enable from window_active                   wire's (flow/fill_keepout.tcl). The probe
       (+0.038 ns bare), u_gate_a's from gate_stage              passes on revision B's third build and
       (-0.090 ns), five recovery checks of gain                 after the ECO step for the SRAM clocks
       registers from u_reset_sync.second_stage
       (-0.075 to -0.001 ns), u_stats.row_sum[19] and
       [17] (-0.050 and -0.018 ns) and
       m_axis_tdata[3] and [0] (-0.022 and -0.004
       ns). Typical and fast setup and every hold
       stay above 0. Revision B's final database,
       whose fill is taken away on Metal2 to Metal5
       within 2 um of the wires of the 292 endpoints
       under 0.35 ns, still reads -0.007 ns
       (window_active to u_gate_b, +0.025 ns bare).
       Section 11.4 gives no keep-out, although the
       grade's settings now apply one
R36    The probe's two extractions do not bound hold.  low       Section 11.4 says that grounding bounds     Worked case in this review (merged
       Fill beside a capture clock delays it, fill               setup and not hold, and gives this case.    extractions timed with
       beside the data path adds delay, and grounding            The probe itself has no hold variant        scripts/fill_probe.tcl), no kept
       both lets the second offset the first. With                                                           test
       the fill's capacitance on the clock nets alone
       (each clock net taken from the grounded
       extraction, every other net bare), fast hold
       in mode func reads +0.0498 ns on revision A's
       final database against +0.0515 grounded and
       +0.0562 bare, and +0.0641 ns on revision B's
       against +0.0777 and +0.0685. For setup the
       grounded case stays the worst (data grounded
       with bare clocks gives -0.139 ns against
       -0.293 ns on revision A)
R37    The shadow-bit row of section 11.2 says that a  medium    The row names the existing bit and a        Worked case in this review (netlist
       line of any type with statistics clear                    restart term in the count's gate enable     trace on revision B's placed
       restarts the count. settle_count and every                for dark and open-belt lines, and says      database), no kept test
       other u_stats register sit behind u_gate_upd,             that object lines would need u_gate_upd's
       whose enable is in_first of a line other than             enable changed, which the spares do not
       an object line, or busy, so at the end of an              cover
       object line neither the count nor a spare flop
       on a u_gate_upd leaf takes an edge. A restart
       on object lines needs a term in u_gate_upd's
       enable, which is the cone of section 11.6. The
       bit itself exists already:
       u_stats.control_statistics (shadow_control[2])
       holds CONTROL.statistics as taken at each
       accepted line, on a free-branch gate that
       in_first opens, and still holds it at the
       count edge, so the row's spare flop and mux2
       serve no purpose
R38    The skid register row includes a change of      medium    Section 11.2 limits a change in a stream    Worked case in this review (reach
       when the skid register loads, which lies in               port's cone to spares within about 200 um   model at 10 to 450 um, revision A's
       m_axis_tready's cone. skid_valid is 448 um                (1.16 ns in the same model), so either a    final database), no kept test
       from the nearest cluster centre (c03, with c02            cluster is placed beside the egress
       and c07 further). In revision A's final                   registers or the load change leaves the
       database m_axis_tready reaches the skid                   table
       register's clock gate with +1.351 ns at slow
       and skid_valid's D with +1.569 ns. The reach
       model of scripts/spare_reach.tcl, run here at
       fixed lengths, gives a sg13g2_nor2_1 450 um
       away 1.97 ns of the stage against 0.46 ns at
       10 um, so the detour costs about 1.5 ns before
       the inverter. The reach D holds for
       register-to-register stages with half the
       stage free, while a port path has 3.194 ns in
       all
R39    Section 11.2 times a spare flop's clock from a  low       Section 11.2 gives the measured leaf        Worked case in this review (edit of
       leaf 50 um away and moves its RESET_B to the              distance and delay, and says that RESET_B   a copy of the tree-stage database),
       reset net of its registers. In revision B's               joins a reset net with fewer than 8 loads   no kept test
       tree-stage database the nearest leaves with               (one lies within 20 um of the flops of
       fewer than 8 loads under the gates that the               c03, c05 and c06)
       changes use lie 104 to 207 um from the c06
       flops (the release count's gate 104 um, the
       shadow registers' gate 183 um, settle_count's
       gate 189 um). Joining spare_c06_0 to the leaf
       189 um away delayed that leaf's clock pins by
       0.015 to 0.022 ns at slow and raised their
       slew from 0.030 to 0.045 ns at typical, which
       is harmless. The reset nets of settle_count
       (net13839 and net13827) already carry 8 loads,
       as do 557 of the 1,391 reset nets, so the rule
       as written puts a ninth load on them
=====  ==============================================  ========  ==========================================  ===================================

7. Released lines and reply turns
=================================

Two faults at legal input were found after Release 1.5, and their changes (specification, sections
4.5, 5.5 and 9.1) were reviewed against the requirements and the interface specification by working
cases through the RTL in a testbench of the review's own, which is not kept: fetch and
write-back edges of a released line with the next line at B + 1 to B + 40, misframed lines N+1 at 17
samples from 0 to 2047, 68 reply packets ready from 10 edges before to 6 edges after a line end, and 24
runs with m_axis_tready low 2 to 60% of the time. In the fetch runs 130,853 fetched flags equalled the
stored flags after F + 3, the smallest lead of a fetch read over the next line's write-back of the
same column was 7 edges (x = 1 and 2, column 8) and the queue held at most 37 flags. The findings are
listed in the next table.

=====  ==============================================  ========  ==========================================  ===================================
Case   Failing case                                    Severity  Fix                                         Covered by
=====  ==============================================  ========  ==========================================  ===================================
R40    Open-belt lines at a period from T + 1 to       high      Such a line is judged as usual. The         release (its release_band part,
       T + 2,088 each start inside the previous                  released line's flag fetch holds 64 flags,  periods 2,200, T + 1, T + 5 and
       line's release window, so none makes flag                 so it reads every column before the next    T + 14); the RTL's assertion at
       decisions and dead pixels are never flagged.              line writes it back (section 4.5)           every write-back, which fires with
       With judging alone restored, the new line's                                                           the old depth of 8
       write-backs overtake the 8-flag fetch at
       periods of T + 1 to T + 14
R41    With m_axis_tready low at one edge in 69 and    high      A reply that is ready when a line's last    readback (its reply_backlog part:
       lines at 2,112 cycles, every line end leaves              beat is loaded into the output register     periods 2,112, low one edge in 69
       samples in the FIFO, so a REG_READ reply                  takes the next turn, ahead of the next      and in 100, REG_READ and a 30-word
       waits until the lines stop, and every packet              line's samples (section 5.5)                TABLE_READ, a reply ready at and
       sent meanwhile is dropped as busy                                                                     one edge after L)
R42    The grade set the turn when the line's last     medium    The grade takes the turn when the output    readback (the skid case of its
       beat entered the skid register in a stalled               register loads the line's last beat, from   reply_backlog part); lockstep
       cycle. With the reply ready one edge later,               the skid register or the head selection
       the output register loaded that beat at L
       with no turn, the age test failed, and the
       reply left 2,364 edges later than at 120 MHz
R43    A reply that takes its turn adds its n words    low       The reply follows a late line's last beat   readback (its overflowing part:
       to the FIFO's fill, and n + 1 when the                    without an idle cycle (section 5.5), so it  a 110-edge stall right after a
       previous line's last beat waited in the                   takes n cycles of the stall tolerance of    turn truncates the next line, as
       FIFO, because the turn waited one idle                    93 (integration notes, section 5)           the model gives)
       cycle for the output register to empty: 63
       stall cycles and a 30-word reply truncate a
       line that 92 stall cycles alone would not
R44    The idle cycle before a turn's reply let the    medium    When the port has held a beat since the     readback (its reply_backlog part,
       output look empty while samples waited in the             output was last idle, the reply's first     every train), under the bench's
       FIFO. The next line's samples then left 61                beat is loaded at the edge that transfers   own latency check
       cycles beyond the line period, over 48 and the            the line's last beat (section 5.5)
       12 cycles held since that idle cycle, so the
       delay that the receiver caused was charged
       to the reply
R45    Interface sections 3 and 7 and specification    low       Reworded to the turn                        Documents only
       5.5 still said that a reply never delays a
       line
=====  ==============================================  ========  ==========================================  ===================================

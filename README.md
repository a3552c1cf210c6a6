# sarmiento-dpc

sarmiento-dpc is the flat-field correction and pixel repair engine of a 16-module dual-energy line-scan
X-ray detector, built as one hard macro on IHP SG13G2. Raw samples enter on a 16-bit AXI4-Stream at one
sample per clock cycle, at 120 MHz or, in the faster grade, 144 MHz. Each sample is corrected for offset and gain, the coefficients are averaged
on dark and open-belt lines, defective pixels are flagged from running residual statistics, and the
seam gaps and flagged pixels are filled from the lines before and after. Lines of 2,078 samples leave
on a 16-bit AXI4-Stream with start, repaired, reply and truncated bits. Seven 512 x 64 SRAMs hold the
coefficients (four banks) and two corrected lines plus the arriving one (three buffers).

![Routed layout](runs/layout_routed.png)

The sarmiento-dpc specification, the interface specification (ports, registers, packets and every
latency that a test needs), the design review with the test of each finding, and the integration notes
are in doc/.

## Status

The block comes in two speed grades with the same function, outline and pins, released together as
Release 1.4 (commit a204805, run r18). The 120 MHz grade is Release 1.3, **signed off** (commit 5a3423c,
run r15), whose databases r18 rebuilt byte for byte. The 144 MHz grade, sarmiento_dpc_144, is **signed
off** at 6.944 ns: from a clean checkout of commit a204805 with an empty build folder, `make signoff`
ended SIGNOFF PASS on sarmiento_dpc, sarmiento_dpc_eco1 and sarmiento_dpc_144 with every own check
passing on the three databases, and `make views` with its hand-off check, `make views-trial` and
`signoff run signoff/sarmiento_dpc_144.toml --release` passed (runs/r18_release.rst).

The 144 MHz grade hardens Release 1.3's function at 6.944 ns (specification, section 10). Its RTL is
the committed RTL with ECO 1's patch and then a speed patch (grade/grade144_rtl.patch), applied by make
to a copy, so that Release 1.2's and Release 1.3's databases still rebuild byte for byte (shown in run
r16). The speed patch holds six changes, each called for by a timing report and none adding a cycle of
latency: a skid register at the output stream, so that m_axis_tready no longer reaches the FIFO's 1,728
entry data pins; the statistics' residual terms and flag-level products formed a cycle early; a reset
stage and an enable register of the coarse clock gates' own; and the release time-out's compare formed
from the count's next value. The grade's LEF boundary equals Release 1.3's (the sign-off command's
frozen check and the project's LEF comparison), so a chip floorplanned for the 120 MHz macro takes the
144 MHz one by swapping views (integration notes, section 12). The grade's flow block,
flow/sarmiento_dpc_144, sources the released scripts and sets what the period changes, and its own
clock tree settings (branch corrections measured on the grade's routed tree, SRAM lead of 0.90 ns).

Release 1.3 is Release 1.2 (commit 2b2a10c, run r13) with ECO 1, a functional change made as a
production block takes one after hand-off: an open-belt line with statistics off now restarts the
settling count, so that flags are not judged at once on statistics that stood still (specification,
sections 3.7 and 9.1). The change is held as patches in eco/, which make applies to a copy, and
eco/eco1.tcl edits Release 1.2's final database. Run r15 rebuilt both from a clean checkout of commit
5a3423c with an empty build folder: `make signoff` ended SIGNOFF PASS for both configurations, every own
check passed on both databases, and `make views`, its hand-off check, `make views-trial` and `signoff
run signoff/sarmiento_dpc_eco1.toml --release` passed (runs/r15_release.rst).

The next table gives both grades against their targets: the 120 MHz grade from Release 1.3's release
run (the ECO's database, run r15, commit 5a3423c; run r18 rebuilt it byte for byte, and Release 1.2's
r13 figures equal it at the precision shown but for size), and the 144 MHz grade from Release 1.4's
release run (run r18, commit a204805). Where the grades' targets differ, the specification column gives
both.

| Target | Specification | 120 MHz grade, Release 1.3 (r15) | 144 MHz grade, Release 1.4 (r18) | Source | State |
|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 at 8.333 ns and at 6.944 ns | +0.114 ns (typical +1.578, fast +2.414) | +0.0045 ns (typical +1.484, fast +2.153) | sign-off | met, met |
| Hold at slow, typical and fast | slack at least 0 | +0.224, +0.136, +0.076 ns (both modes) | +0.231, +0.146, +0.056 ns (both modes) | sign-off | met, met |
| Line period of the full-load phase | at most 2,112 cycles | 2,112 | 2,112 | bench, workload run | met, met |
| Throughput | at least 100% | 100% | 100% | bench, workload run | met, met |
| Latency beyond one line period | at most 48 cycles | 45 | 45 | bench, workload run | met, met |
| Scan | 8 chains within 10% | 851 to 893 flops (4.7%), 244 lockup latches | 877 to 888 flops (1.2%), 246 lockup latches | own scan shift check | met, met |
| Static IR drop | at most 3% per rail | 1.65% (19.8 mV) | 1.27% (15.3 mV) | sign-off | met, met |
| Idle power | at most 15% of full load at the grade's clock | 9.6% | 7.8% | own power check | met, met |
| Partial-load power | at most 65% of full load at the grade's clock | 61.7% (56.4% with the SRAMs, estimate) | 61.0% (55.8% with the SRAMs, estimate) | own power check | met, met |
| Flops behind clock gates | at least 90% | 98.7% of 6,959 flops behind 250 gates | 98.7% of 7,053 flops behind 251 gates | own gating check | met, met |
| SRAM clock offset | 0.6 to 0.8 ns early at slow (120 MHz); 0.6 to 1.0 ns at slow and 0.26 to 0.43 ns at fast (144 MHz) | 0.689 to 0.733 ns (fast 0.293 to 0.316 ns) | 0.641 to 0.987 ns (fast 0.295 to 0.409 ns) | own clock check | met, met |
| Flop insertion delay at slow (specification, section 10.6) | spreads less than Release 1.3's (144 MHz) | 2.357 to 3.359 ns | 2.465 to 3.161 ns | flow's final clock report | met |
| Utilization at the start, outline aspect | 52%, 1.5:1 | 52.0%, 1.4999 | same floorplan | floorplan check | met, met |
| Outline | frozen at RTL freeze | 2,214.24 x 1,485.54 um (3,289,342 um2) | equal; ports, pins, pin order and outline equal to Release 1.3's | sign-off goal die_area_um2 and frozen check, own layout check | met, met |
| Layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off and own GDS check | met, met |
| DRC and LVS | clean | 0 markers, LVS passes | 0 markers, LVS passes | sign-off | met, met |
| Antenna | no violation | none | none | sign-off | met, met |
| Clock-pin slew and port skew | 150 ps at typical, 0.5 ns | 72 ps, 0.250 ns | 136 ps, 0.374 ns | sign-off | met, met |
| Slew and capacitance | Liberty limits | no pin over its limit | no pin over its limit | sign-off | met, met |
| Four-state reset simulation | no unknown control output | none in the RTL and netlist runs | none in the RTL and netlist runs | own check | met, met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off | met, met |
| Coverage | 90% of lines and branches | 100% and 99.8% | 100% and 99.7% | sign-off | met, met |
| Size | 42,000 cells at most | 21,371 synthesized cells at FIFO_DEPTH 96, 33,512 placed | 21,465 synthesized, 33,901 placed | sign-off | met, met |
| Power at full load | figure only | 51.04 mW (clock 16.11 mW) | 61.12 mW (clock 18.19 mW) | sign-off | recorded |
| Drop-in LEF | boundary equal to Release 1.3's | not applicable | outline, 66 pins, layers, shapes and positions equal; antenna areas differ on 58 pins | own LEF comparison, views hand-off check 7 of 7 | met |
| ECO goals (own, set before the first ECO run) | 10 cells added at most, none removed, resized or moved, 40 nets rerouted at most | 10, 0, 0, 0, 25 | not applicable | sign-off goals | met |

## Exit criteria

The specification's four exit criteria and the evidence for each are given in the next table.

| Exit criterion | Evidence | State |
|---|---|---|
| 1. Idle, partial-load and full-load power from the testbench's three workload phases, marked as estimates where they rest on the SRAM models | Own power_phases check on the routed netlists of r15, Release 1.2's and the ECO's alike: full load 41.54 mW of standard-cell power (50.90 mW with the SRAMs, estimate), partial load 61.7% and idle 9.6% of it. Standard-cell figures come from a zero-delay simulation of the workload; figures with the SRAMs are estimates from the macro's Liberty | met |
| 2. Measured latency and the CRC drop path pass in the testbench | Latency beyond one line period 45 cycles against 48 in the workload run (sign-off goal bench_latency_beyond_line_cycles, r15, both configurations); packets with a bad CRC are dropped and counted in the config run, which passes with the other eleven runs in r15's bench checks | met |
| 3. Outline, edges and layers unchanged from RTL freeze | Own floorplan and layout check on both of r15's databases (outline, pin edges, layers, macro places); the sign-off goal die_area_um2 at 3,289,342 um2; nothing on TopMetal2 (own GDS check and sign-off's layer check) | met |
| 4. GDS, LEF, netlist, Liberty at slow and fast and a per-macro SRAM current for IR delivered | `make views` on r15 wrote them, for Release 1.2's database and for the ECO's, with SPEF and self-contained SDC, and its hand-off check passed (7 of 7 items); `make views-trial` linked the views in a fresh session with a small top netlist and timed every port (integration notes, sections 9 and 10) | met |

For the 144 MHz grade, run r18 (Release 1.4, commit a204805) gives the same kinds of evidence: power
from the workload's three phases at 6.944 ns (full load 48.97 mW of standard-cell power, 60.20 mW
with the SRAMs, estimate; idle 7.8% and partial load 61.0%), latency 45 cycles and the CRC drop path in
the config run, the outline, pins and layers equal to Release 1.3's (frozen check, LEF comparison,
own layout and GDS checks), and the twelve views with the hand-off check passing 7 of 7 items.

## Release 1.4

Release 1.4 is commit a204805, built by run r18 (runs/r18_release.rst) from a clean checkout with an
empty build folder. It holds Release 1.3 as the 120 MHz grade and sarmiento_dpc_144 as the 144 MHz
grade. `make signoff` (88 minutes) rebuilt Release 1.2's and the ECO's databases equal to
r15's byte for byte, and built the grade beside them, equal to r17's database through the ECO's repair
step; its sizing step now pads the four configuration registers that r17 left early along with the two
port registers, so the flop insertion spread at slow fell from 1.33 to 0.70 ns. The sign-off command
ended SIGNOFF PASS on sarmiento_dpc, sarmiento_dpc_eco1 and sarmiento_dpc_144 (31, 32 and 32 checks),
and the own checks passed, 7 of 7, on each of the three databases. `make views` (13.4 minutes) wrote
the twelve views of each database, the hand-off check passed 7 of 7 items on each, and the grade's LEF
comparison with Release 1.3's passed. `make views-trial` passed on all three sets of views, and
`signoff run signoff/sarmiento_dpc_144.toml --release` ended SIGNOFF PASS (32 checks, record
22 of 22). The chip's owner moves from 120 MHz to 144 MHz by swapping the views, whose LEF differs from
Release 1.3's only in the pins' antenna figures, and keeps the floorplan, the pin access and the power
grid (integration notes, section 12). runs/r16_grade_builds.rst and runs/r17_grade_closure.rst record
how the grade was closed, failed builds included. Later commits change documents and run records only.

## Release 1.3

Release 1.3 is commit 5a3423c, built by run r15 (runs/r15_release.rst) from a clean checkout with an
empty build folder. `make signoff` rebuilt Release 1.2's database, applied the patches of eco/ to a
copy, resynthesised it to find the changed registers (the eight bits of the settling count), ran
eco/eco1.tcl on Release 1.2's final database, ran the sign-off command on both configurations side by
side, and ran the own checks on both databases; both configurations ended SIGNOFF PASS and every own
check passed. `make views` wrote the twelve views of each database and its hand-off check passed 7 of 7
items on each, `make views-trial` passed on both, and `signoff run signoff/sarmiento_dpc_eco1.toml
--release` ended SIGNOFF PASS. The chip's owner swaps the GDS, netlist, SPEF and Liberty views; the LEF,
pins, constraints and SRAM currents do not change (integration notes, section 11). runs/r14_eco1.rst
records how the ECO was developed, failing runs included, and runs/eco1_region.png shows its region in
Release 1.2's layout and in the ECO's. Later commits change documents and run records only.

## Release 1.2

Release 1.2 is commit 2b2a10c, built by run r13 (runs/r13_release.rst) from a clean checkout with an
empty build folder: `make signoff` took 57.6 minutes and ended SIGNOFF PASS, every own check passed,
`make views` and its hand-off check (4.6 minutes) passed 7 of 7 items, `make views-trial` passed, and
`signoff run signoff/sarmiento_dpc.toml --release` ended SIGNOFF PASS. It stays the base of Release 1.3
and stays buildable: the committed RTL and flow are its own, and `make signoff` rebuilds its database,
which r15 did again with the same figures, before the ECO.

Release 1.1 was commit 119e7b5, built by run r10 (runs/r10_release.rst), with the same verdicts and
the figures of runs/r10_release.rst: setup +0.077 ns, hold +0.016 ns at fast, port skew 0.392 ns,
49.80 mW. Release 1.0 was commit 109c60d, built by run r08 (runs/r08_release.rst): SIGNOFF OPEN in
`make signoff` and SIGNOFF FAIL under `--release`, on one SRAM input pin over its slew limit, which the
ECO stage now repairs by sizing its driver up (r09).

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | Verilog RTL, one module per file |
| model/ | Python reference model and the generator of the case files |
| tests/cases/ | Case files of the testbench, generated by model/gen_cases.py |
| tb/ | Self-checking top-level testbench and its internal checks |
| constraints/ | SDC for the modes func and shift, at 120 MHz and for the 144 MHz grade |
| flow/ | Tcl flow library, the block's setup, floorplan, clock and ECO files (flow/sarmiento_dpc) and the 144 MHz grade's, which source them (flow/sarmiento_dpc_144) |
| scripts/ | Bench runner, floorplan check, hand-off check and the project's own sign-off scripts |
| eco/ | ECO 1: patches of the RTL, model and cases, the comparison that finds the changed registers, the edit of the released database and its picture |
| grade/ | The 144 MHz grade's speed patch, applied after ECO 1's to a copy of the RTL, and the copy's design description |
| tests/lockstep/ | Comparison of the grade's RTL with Release 1.3's at every edge, and its stimulus with odd flag factors |
| signoff/ | Sign-off configurations of Release 1.2, of the ECO and of the 144 MHz grade, and the locked limits |
| tb/pending | The open items, a row each (locked list) |
| runs/ | Run table, run records, layout pictures and report excerpts |
| doc/ | Specification, interface, review table and integration notes |

## Tools

The project needs the `signoff` command (sign-off checks and the locked limits), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11 GNU make and
GNU patch, with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
Only a SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test and the case-file check, `make bench`, `signoff run
signoff/sarmiento_dpc.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement with its checks, `signoff run --early` on the placed database and the floorplan check, and
the same for the ECO's patched copy (`make eco-ci`: its model self-test and case check, its bench with
the internal checks, and `signoff run signoff/sarmiento_dpc_eco1.toml --only
lock,design,bench,mutants,coverage`). `make signoff` rebuilds Release 1.2's database from a clean
checkout to GDS, applies ECO 1 to it, runs the whole sign-off command on both configurations side by
side and the project's own checks on both databases, and fails when either fails; it took 72
minutes at 8 threads in r15. It now also builds the 144 MHz grade beside them (8 and 7
threads), runs the sign-off command on the three configurations, at most two at a time with 8 cores
each (scripts/signoff_all.sh; three side by side ran the machine out of memory in r18's second attempt),
and the own checks on the three databases side by side; it took 88 minutes in r18. CI also runs `make grade-ci`: the grade's model self-test and case check, its bench
with the internal checks, the lockstep comparison with Release 1.3 (`make grade-lockstep`), `signoff
run signoff/sarmiento_dpc_144.toml --only lock,design,bench,mutants,coverage`, and the grade's flow
through global placement with the floorplan check and `signoff run --early`. With the grade's steps
CI took 17.8 minutes on a clean clone of commit a204805 with an empty HOME (22 minutes on commit 3a7a287 on a busier machine); the grade's mutants and
coverage take about 4 of them. `make grade-gds`,
`grade-own-checks`, `grade-views` and `grade-views-trial` run the grade's stages alone; `make views`
and `make views-trial` include them, and `make grade-views` ends with the drop-in comparison of the
grade's LEF with Release 1.3's (scripts/lef_compare.py). `make views`, after `make signoff`, writes the hand-off views of both final
databases (LEF with antenna areas, Liberty at slow and fast in both modes, SPEF at slow and fast,
netlist, self-contained SDC, SRAM currents and GDS; integration notes, sections 1 and 11) and ends each
with the project's hand-off check. `make views-trial` reads each set of views into a fresh OpenROAD
session with a small top netlist and times the block's ports. `make eco1` runs the ECO stage alone on
an existing Release 1.2 database. `make bench` runs the twelve testbench
runs alone, with the internal checks of tb/tb_internal_checks.sv, which the sign-off bench leaves out
because they reach inside the design.

## Known weaknesses

These were found by the runs, the checks or by reading, and are not closed.

- The grade's setup at slow is +0.0045 ns, on u_stats.msq_mean to u_stats.row_sum, after the ECO's
  sizing step took the path from -0.034 ns with four stronger cells; hold at fast is +0.056 ns. These
  are the grade's thinnest margins.
- The grade's tree leaves six registers on one far-load net 0.9 ns ahead of the mean at slow, because
  the net also feeds a clock gate and the tree's subtree balance judges a subtree by its latest
  register. The ECO's sizing step pads them behind eight buffers after routing; the tree itself was not
  changed.
- The grade's clock-pin slew at typical is 136 ps of the 150 ps limit (Release 1.3: 72 ps).
- The grade's SRAM window was first set at 0.8 to 1.0 ns at slow; after review finding R26 it is set by
  the read alone (0.6 to 1.0 ns). Two macros lead by 0.64 and 0.73 ns at slow and rely on delay cells
  for A_DIN hold.
- A mutant of the grade's split flag-level product (level_low never loaded) survives the sign-off bench,
  whose cases keep the flag factors' low bits at zero; the lockstep comparison's stimulus with odd
  factors catches it. The locked bench cannot take that case.
- The grade's ECO repair leaves out buffer removal, because repair_timing stopped there with a
  segmentation fault (runs/r17_grade_closure.rst).
- `make signoff`'s schedule is sized for this machine (15 cores, 47 GB): two sign-off runs side by side
  fit, three did not (r18's second attempt). The memory of one run was not measured, so a smaller
  machine may need the runs one at a time.

- ECO 1 restarts the settling count only on an open-belt line with statistics off. A time with
  statistics off that holds only dark, object or misframed lines leaves the count, and the next
  open-belt line with statistics on is judged at once (design review, R24). The change follows its
  specification there; restarting on any line would need the shadow bit of CONTROL.statistics.
- The ECO's router holds the tapered pin segments of the released clock wires to the clock rules'
  doubled spacing when it reads them back, so the ECO stage sets the rules' spacing to the layers' own
  while it routes. The 25 rerouted nets keep the kit's spacing from clock wires, not the doubled one.
  The clock nets' wires are kept aside and put back, guarded by their count of segments and vias only.
- The settling count's cases make the defects run about 646,000 cycles long, and its 4.5 MB of case
  files are written at build time from the patched generator rather than kept; the defects run's SETTLE
  write went from 6 to 3 so that it judges from the same line as before (design review, R21).

- The flow's slew repair keeps 20% inside the limits on its own estimate, and in r08 one SRAM input
  still ended over its limit at sign-off; the ECO stage sizes such a driver up after routing (r09,
  r10). The margin itself was not changed.
- The branch balance rests on per-branch corrections of the placement estimate that are measured on a
  routed build of the same tree. They held for u_gate_a and u_gate_upd within 0.02 ns, but u_gate_b's
  and the free branch's moved by up to 0.13 ns when the tree changed (runs/r11_clock_trials.rst), so a
  change of the tree or the RTL needs one build to measure them again before the branches meet.
- Setup at slow is +0.114 ns, on m_axis_tready, which reaches the 1,728 FIFO entry data pins through
  the tail register's select; it is the block's thinnest margin and rests on the 4.2 ns input budget of that port.
- The grouped trunks and the balance cost 1.14 mW of clock power against Release 1.1 (+2.5% of the
  block), and the partial-load ratio rose from 60.9% to 61.7% of the 65% limit.
- A pixel next to a strong defect (a dead pixel) is flagged at the first judged line, because its
  statistics were gathered against the defect before the defect was flagged. It clears by hysteresis
  only after several open-belt lines.
- Two placements that had been reported to give different chain orders could not be reproduced
  (runs/r06_repeat.rst); r07, r08 and r10 gave identical databases through routing, as did r12 and r13.
- Six mutants survive the default draw and five a second draw, where the score is one under its bar.
  Each was worked through the RTL by reading and none can change an output, but no tool proved it
  (runs/r06_tests.rst).
- The internal checks of tb/tb_internal_checks.sv (SRAM read register, FIFO, statistics fields, reply
  age) run in `make bench` and CI only, because the sign-off bench must not reach inside the design.
- The platform's layer resistances, with which the flow estimates routed wires, are three to five times
  the technology LEF's on Metal2 and Metal3, so global route reads long wires slow (r04 record).
- The host request from the configuration unit to the coefficient store is combinational, and the repair
  unit takes the ingress's in_index and in_first across the bands without a register at each end.
- The power figures come from a zero-delay simulation, so glitch power is left out. The SRAM figures
  rest on the Liberty's state-dependent tables and are estimates.
- The configuration unit holds a whole TABLE_READ reply (448 flops). The three coarse gates are held
  open during reset so that gated registers take their reset in a simulation that starts with the reset
  asserted.
- In mode shift the stream ports have no budget in the limits, so the shift SDC bounds them with
  set_max_delay of one period. In mode func scan_in is bounded the same way, and scan_out, held low by
  test_mode, carries no path.
- The sign-off configuration leaves the kit's density rules out, since two of them cannot pass in a
  block: global Activ density (32.9% against 35%; the rows are full of cells and fillers and no active
  fill is drawn) and TopMetal2's, which belongs to the chip. A probe with them on r13's GDS
  (runs/r13_release.rst) passed every other density rule, Metal1 to Metal5 at 37.5 to 51.9% and every
  800 um window; before the denser fill, r10 read 27.0 to 34.4% (runs/r11_clock_trials.rst).
- The fill is floating metal 0.6 um from signal wires, and the sign-off extraction leaves it out, so
  its coupling capacitance is in no timing figure. The denser fill of r13 changed no sign-off figure.
- The timing models keep one arc optimistic at the top, rst_n's setup in both modes (integration
  notes, section 8).

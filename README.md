# sarmiento-dpc

sarmiento-dpc is the flat-field correction and pixel repair engine of a 16-module dual-energy line-scan
X-ray detector, built as one hard macro on IHP SG13G2. Raw samples enter on a 16-bit AXI4-Stream at one
sample per clock cycle, at 120 MHz or, in the faster grade, 144 MHz. Each sample is corrected for offset
and gain, the coefficients are averaged on dark and open-belt lines, defective pixels are flagged from
running residual statistics, and the seam gaps and flagged pixels are filled from the lines before and
after. Lines of 2,078 samples leave on a 16-bit AXI4-Stream with start, repaired, reply and truncated
bits. Seven 512 x 64 SRAMs hold the coefficients (four banks) and two corrected lines plus the arriving
one (three buffers).

<img src="runs/layout_routed_144.png" width="360" alt="Routed layout of the 144 MHz grade, run r18">

The picture is the 144 MHz grade's routed layout from run r18. The specification, the interface
specification (ports, registers, packets and every latency that a test needs), the design review with
the test of each finding, the integration notes and the [release notes](doc/release_notes.rst) are in
doc/. The release notes describe how each release was built and every open weakness in full.

## Status

The block comes in two speed grades with the same function, outline and pins, released together as
Release 1.4 (commit a204805, run r18). Both grades are signed off, as the next table gives.

| Grade | Configurations | Period | Release | State |
|---|---|---|---|---|
| 120 MHz | sarmiento_dpc (Release 1.2's database), sarmiento_dpc_eco1 (with ECO 1) | 8.333 ns | Release 1.3, commit 5a3423c, run r15; r18 rebuilt its databases byte for byte | **signed off** |
| 144 MHz | sarmiento_dpc_144 | 6.944 ns | Release 1.4, commit a204805, run r18 | **signed off** |

From a clean checkout of commit a204805 with an empty build folder, `make signoff` ended SIGNOFF PASS on
the three configurations with every own check passing, and `make views` with its hand-off check, `make
views-trial` and `signoff run signoff/sarmiento_dpc_144.toml --release` passed (runs/r18_release.rst).
Release 1.3 is Release 1.2 with ECO 1, in which an open-belt line with statistics off restarts the
settling count (specification, sections 3.7 and 9.1). The 144 MHz grade adds six speed changes to
Release 1.3's RTL, none adding a cycle of latency (grade/grade144_rtl.patch), and keeps Release 1.3's
LEF boundary, so a chip floorplanned for the 120 MHz macro takes it by swapping views (integration
notes, section 12).

## Targets and results

The next table gives both grades against their targets: the 120 MHz grade from Release 1.3's release
run (the ECO's database, run r15, commit 5a3423c), and the 144 MHz grade from Release 1.4's release run
(run r18, commit a204805). Run r18 rebuilt the 120 MHz grade's databases byte for byte, and Release
1.2's r13 figures equal r15's at the precision shown but for size. Where the grades' targets differ, the
specification column gives both.

| Target | Specification | 120 MHz grade, Release 1.3 (r15) | 144 MHz grade, Release 1.4 (r18) | Source | State |
|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 at 8.333 ns and at 6.944 ns | +0.114 ns (typical +1.578, fast +2.414) | +0.0045 ns (typical +1.484, fast +2.153) | sign-off | met |
| Hold at slow, typical and fast | slack at least 0 | +0.224, +0.136, +0.076 ns (both modes) | +0.231, +0.146, +0.056 ns (both modes) | sign-off | met |
| Line period of the full-load phase | at most 2,112 cycles | 2,112 | 2,112 | bench, workload run | met |
| Throughput | at least 100% | 100% | 100% | bench, workload run | met |
| Latency beyond one line period | at most 48 cycles | 45 | 45 | bench, workload run | met |
| Scan | 8 chains within 10% | 851 to 893 flops (4.7%), 244 lockup latches | 877 to 888 flops (1.2%), 246 lockup latches | own scan shift check | met |
| Static IR drop | at most 3% per rail | 1.65% (19.8 mV) | 1.27% (15.3 mV) | sign-off | met |
| Idle power | at most 15% of full load at the grade's clock | 9.6% | 7.8% | own power check | met |
| Partial-load power | at most 65% of full load at the grade's clock | 61.7% (56.4% with the SRAMs, estimate) | 61.0% (55.8% with the SRAMs, estimate) | own power check | met |
| Flops behind clock gates | at least 90% | 98.7% of 6,959 flops behind 250 gates | 98.7% of 7,053 flops behind 251 gates | own gating check | met |
| SRAM clock offset | 0.6 to 0.8 ns early at slow (120 MHz); 0.6 to 1.0 ns at slow and 0.26 to 0.43 ns at fast (144 MHz) | 0.689 to 0.733 ns (fast 0.293 to 0.316 ns) | 0.641 to 0.987 ns (fast 0.295 to 0.409 ns) | own clock check | met |
| Flop insertion delay at slow (specification, section 10.6) | spreads less than Release 1.3's (144 MHz) | 2.357 to 3.359 ns | 2.465 to 3.161 ns | flow's final clock report | met |
| Utilization at the start, outline aspect | 52%, 1.5:1 | 52.0%, 1.4999 | same floorplan | floorplan check | met |
| Outline | frozen at RTL freeze | 2,214.24 x 1,485.54 um (3,289,342 um2) | equal; ports, pins, pin order and outline equal to Release 1.3's | sign-off goal die_area_um2 and frozen check, own layout check | met |
| Layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off and own GDS check | met |
| DRC and LVS | clean | 0 markers, LVS passes | 0 markers, LVS passes | sign-off | met |
| Antenna | no violation | none | none | sign-off | met |
| Clock-pin slew and port skew | 150 ps at typical, 0.5 ns | 72 ps, 0.250 ns | 136 ps, 0.374 ns | sign-off | met |
| Slew and capacitance | Liberty limits | no pin over its limit | no pin over its limit | sign-off | met |
| Four-state reset simulation | no unknown control output | none in the RTL and netlist runs | none in the RTL and netlist runs | own check | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off | met |
| Coverage | 90% of lines and branches | 100% and 99.8% | 100% and 99.7% | sign-off | met |
| Size | 42,000 cells at most | 21,371 synthesized cells at FIFO_DEPTH 96, 33,512 placed | 21,465 synthesized, 33,901 placed | sign-off | met |
| Power at full load | figure only | 51.04 mW (clock 16.11 mW) | 61.12 mW (clock 18.19 mW) | sign-off | recorded |
| Drop-in LEF | boundary equal to Release 1.3's | not applicable | outline, 66 pins, layers, shapes and positions equal; antenna areas differ on 58 pins | own LEF comparison, views hand-off check 7 of 7 | met |
| ECO goals (own, set before the first ECO run) | 10 cells added at most, none removed, resized or moved, 40 nets rerouted at most | 10, 0, 0, 0, 25 | not applicable | sign-off goals | met |

## Closed and open

Both grades meet every target above that applies to them, and no check is open (tb/pending is empty). The
specification's four exit criteria are closed, as the next table sums up (release notes, sections 5.3
and 6.3).

| Exit criterion | Evidence in r15 and r18 | State |
|---|---|---|
| 1. Power from the workload's three phases, estimates marked | own power check (idle and partial-load rows above) | met |
| 2. Measured latency and the CRC drop path pass in the testbench | workload run (latency row above) and config run | met |
| 3. Outline, edges and layers unchanged from RTL freeze | outline, utilization and layer rows above | met |
| 4. GDS, LEF, netlist, Liberty and SRAM currents delivered | `make views` with its hand-off check (7 of 7), `make views-trial` | met |

The weaknesses that stay open are listed in the next table, one line each. The release notes describe
each one in the section given.

| Known weakness | Release notes |
|---|---|
| 144 MHz setup +0.0045 ns at slow (u_repair.arriving to u_gate_b.u_cell), hold +0.056 ns at fast | 2.1 |
| Six registers of one far-load net lead by 0.9 ns and are padded after routing | 2.1 |
| 144 MHz clock-pin slew 136 ps of 150 ps at typical | 2.1 |
| Two 144 MHz SRAMs lead by 0.64 and 0.73 ns, with A_DIN hold on delay cells | 2.1 |
| A flag-level product mutant is caught only by the lockstep comparison | 2.1 |
| The 144 MHz ECO repair leaves out buffer removal (segmentation fault) | 2.1 |
| ECO 1 restarts the settling count only on an open-belt line with statistics off (R24) | 2.2 |
| ECO-rerouted nets keep the kit's spacing from clock wires, not the doubled one | 2.2 |
| The ECO's defects run is about 646,000 cycles, its 4.5 MB of cases written at build time | 2.2 |
| A pixel next to a dead pixel is flagged at first and clears only by hysteresis | 2.3 |
| Combinational host request, unregistered in_index and in_first across the bands | 2.3 |
| The configuration unit holds a whole TABLE_READ reply (448 flops) | 2.3 |
| The three coarse clock gates are held open during reset | 2.3 |
| 120 MHz setup +0.114 ns at slow on m_axis_tready, on its 4.2 ns input budget | 2.4 |
| The flow's slew repair keeps a 20% margin, and the ECO stage sizes up what misses | 2.4 |
| Branch corrections need one build to measure them again after a change | 2.4 |
| Platform Metal2 and Metal3 resistances three to five times the technology LEF's | 2.4 |
| Shift-mode stream ports and func-mode scan_in bounded by one period only | 2.4 |
| The timing models keep rst_n's setup arc optimistic | 2.4 |
| Six mutants survive the default draw, five a second draw, shown harmless by reading only | 2.5 |
| The internal checks run in `make bench` and CI only | 2.5 |
| Two placements reported to give different chain orders could not be reproduced | 2.5 |
| Zero-delay power, SRAM figures estimates | 2.6 |
| Grouped trunks and balance cost 1.14 mW of clock power | 2.6 |
| The kit's density rules are left out of sign-off | 2.6 |
| The floating fill's coupling capacitance is in no timing figure | 2.6 |
| `make signoff`'s schedule is sized for 15 cores and 47 GB | 2.7 |

## Tools

The project needs the `signoff` command (sign-off checks and the locked limits), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11, GNU make and GNU
patch, with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`. Only a SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test and the case-file check, `make bench`, `signoff run
signoff/sarmiento_dpc.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement with its checks, `signoff run --early` on the placed database and the floorplan check, and
the same for the ECO's patched copy (`make eco-ci`: its model self-test and case check, its bench with
the internal checks, and `signoff run signoff/sarmiento_dpc_eco1.toml --only
lock,design,bench,mutants,coverage`). CI also runs `make grade-ci`: the grade's model self-test and case
check, its bench with the internal checks, the lockstep comparison with Release 1.3 (`make
grade-lockstep`), `signoff run signoff/sarmiento_dpc_144.toml --only lock,design,bench,mutants,coverage`,
and the grade's flow through global placement with the floorplan check and `signoff run --early`. With
the grade's steps CI took 17.8 minutes on a clean clone of commit a204805 with an empty HOME (22 minutes
on commit 3a7a287 on a busier machine). The grade's mutants and coverage take about 4 of them.

The other commands are listed in the next table.

| Command | What it does |
|---|---|
| `make signoff` | Rebuilds Release 1.2's database from a clean checkout to GDS, applies ECO 1 and builds the 144 MHz grade beside them (8 and 7 threads), runs the sign-off command on the three configurations, at most two at a time with 8 cores each (scripts/signoff_all.sh), then the own checks on the three databases, and fails when any fails. It took 72 minutes at 8 threads in r15, before the grade, and 88 minutes in r18 |
| `make views` | After `make signoff`, writes the hand-off views of every final database (integration notes, sections 1, 11 and 12) and ends each set with the hand-off check. `make grade-views` ends with the drop-in comparison of the grade's LEF with Release 1.3's (scripts/lef_compare.py) |
| `make views-trial` | Reads each set of views into a fresh OpenROAD session with a small top netlist and times the block's ports |
| `make bench` | Runs the twelve testbench runs alone, with the internal checks of tb/tb_internal_checks.sv, which the sign-off bench leaves out because they reach inside the design |
| `make eco1` | Runs the ECO stage alone on an existing Release 1.2 database |
| `make grade-gds`, `grade-own-checks`, `grade-views`, `grade-views-trial` | Run the grade's stages alone; `make views` and `make views-trial` include them |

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
| eco/ | ECO 1's patches, register comparison, database edit and picture |
| grade/ | The 144 MHz grade's speed patch and its copy's design description |
| tests/lockstep/ | Comparison of the grade's RTL with Release 1.3's at every edge |
| signoff/ | Sign-off configurations of Release 1.2, of the ECO and of the 144 MHz grade, and the locked limits |
| tb/pending | The open items, a row each (locked list) |
| runs/ | Run table, run records, layout pictures and report excerpts |
| doc/ | Specification, interface, review table, integration notes and release notes |

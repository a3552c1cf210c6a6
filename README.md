# sarmiento-dpc

sarmiento-dpc is the flat-field correction and pixel repair engine of a 16-module dual-energy line-scan
X-ray detector, built as one hard macro on IHP SG13G2. Raw samples enter on a 16-bit AXI4-Stream at one
sample per clock cycle, at 120 MHz or, in the faster grade, 144 MHz. Each sample is corrected for offset
and gain, the coefficients are averaged on dark and open-belt lines, defective pixels are flagged from
running residual statistics, and the seam gaps and flagged pixels are filled from the lines before and
after. Lines of 2,078 samples leave on a 16-bit AXI4-Stream with start, repaired, reply and truncated
bits. Seven 512 x 64 SRAMs hold the coefficients (four banks) and two corrected lines plus the arriving
one (three buffers).

<img src="runs/layout_routed.png" width="360" alt="Routed layout of the 120 MHz grade, run r22">

The picture is the 120 MHz grade's routed layout from run r22 (the 144 MHz grade's, from run r23, is
runs/layout_routed_144.png). The specification, the interface
specification (ports, registers, packets and every latency that a test needs), the design review with
the test of each finding, the integration notes and the [release notes](doc/release_notes.rst) are in
doc/. The release notes describe how each release was built and every open weakness in full.

## Status

The block comes in two speed grades with the same function, outline and pins. Release 1.7 (commit
a83dd6e, run r26) is the latest release: both grades are laid out from the RTL with the three
functional changes after Release 1.5 (specification, section 9.1), and each is signed off. The changes
are ECO 1's settling count, now in the RTL itself; lines that start while a released line is output are
judged, with a flag fetch of 64 entries; and a waiting reply takes its turn at every line end, so that
a receiver that leaves a backlog cannot starve it. The 144 MHz grade also holds speed change 7, which
forms the residual for both values of the saturated product and lets the saturation select last
(specification, section 10.4). In both grades the final stage keeps the metal fill 2 um away from the
wires of every setup path under 0.35 ns at slow (specification, section 11.4); the 120 MHz grade took
that rule in Release 1.7 (run r25). The state of each grade is given in the next table.

| Grade | Configuration | Period | Layout | State |
|---|---|---|---|---|
| 120 MHz | sarmiento_dpc | 8.333 ns | run r25 (r22's layout with the fill keep-outs), rebuilt byte for byte by r26 | **signed off**: SIGNOFF PASS in r26 (31 checks) and under `--release`, every own check, fill probe (r25 and r26) and density probe (r25) |
| 144 MHz | sarmiento_dpc_144 | 6.944 ns | run r23, rebuilt byte for byte by r26 | **signed off**: SIGNOFF PASS in r26 (32 checks) and under `--release`, every own check, fill and density probes (r23) |

`make signoff` in a clean checkout of a83dd6e rebuilds both databases; r26 did so and found synth.v,
eco.odb and final.odb of both grades equal to the working builds of r25 and r23 (sha256). ECO 1's
material in eco/ is no longer needed and runs at commit d9d18a4, Release 1.5, which `git checkout
d9d18a4 && make signoff` rebuilds. The fill keep-out trial in eco/, which applied the rule to a copy
of the 120 MHz grade's database, is no longer needed either and runs at commit 29798f0 (`make
keepout-trial` there).

## Targets and results

The next table gives both grades of Release 1.7 against their targets, from the sign-off runs and own
checks of r25 (120 MHz) and r23 (144 MHz), which r26 repeated on the same databases. Where the grades'
targets differ, the specification column gives both. Earlier releases' figures are in the release
notes.

| Target | Specification | 120 MHz grade (r25) | 144 MHz grade (r23) | Source | State |
|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 at 8.333 ns and at 6.944 ns | +0.011 ns (typical +1.672, fast +2.453) | +0.045 ns (typical +1.485, fast +2.153) | sign-off | met |
| Hold at slow, typical and fast | slack at least 0 | +0.230, +0.086, +0.0015 ns | +0.146, +0.085, +0.048 ns | sign-off | met |
| Setup and hold with the metal fill grounded (144 MHz, specification 11.4) | at least 0 at every corner | no target; held to the same: setup +0.048 ns at slow, hold +0.018 ns at fast, every slack at least 0 | setup +0.015 ns at slow, hold +0.064 ns at fast, every slack at least 0 | own fill probe | met |
| Kit's density rules (144 MHz, specification 11.3) | every rule but TopMetal2's, which the chip owns | no target; every metal rule passes, Activ 32.89% against 35% (no decap cells; the chip's fill covers it) | every rule passes; Activ 35.27% (windows 33.64 to 37.07%) | own density probe | met |
| Line period, throughput, latency beyond one line | 2,112 cycles, 100%, 48 cycles | 2,112, 100%, 45 | 2,112, 100%, 45 | bench, workload run | met |
| Scan | 8 chains within 10% | 852 to 905 flops (5.9%) | 862 to 928 flops (7.1%), no spare in a chain | own scan shift check | met |
| Static IR drop | at most 3% per rail | 1.23% (14.8 mV) | 0.70% (8.4 mV) | sign-off | met |
| Idle and partial-load power | at most 15% and 65% of full load at the grade's clock | 9.5% and 62.6% | 8.1% and 61.6% | own power check | met |
| Flops behind clock gates | at least 90% | 98.7% of 7,026 flops | 98.7% of 7,118 flops, 24 spare flops left out | own gating check | met |
| SRAM clock offset | 0.6 to 0.8 ns early at slow (120 MHz); 0.6 to 1.0 ns at slow and 0.26 to 0.43 ns at fast (144 MHz) | 0.680 to 0.742 ns (fast 0.289 to 0.319) | 0.844 to 0.945 ns (fast 0.358 to 0.388) | own clock check | met |
| Clock-pin slew and port skew | 150 ps at typical, 0.5 ns | 68 ps, 0.331 ns | 79 ps, 0.267 ns | sign-off | met |
| Outline, pins, layers | frozen at RTL freeze; Metal1 to TopMetal1 | 2,214.24 x 1,485.54 um, nothing on TopMetal2 | equal to the 120 MHz grade's (frozen check), nothing on TopMetal2 | sign-off, own checks | met |
| DRC, LVS, antenna | clean | clean | clean | sign-off | met |
| Spare cells (144 MHz, specification 11.2) | every register within 720 um of a cluster | none | 12 clusters of 37 cells; farthest register 511.6 um | own layout check | met |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 27 of 30, 17 of 20; 100% and 99.8% | 26 of 30, 17 of 20; 100% and 99.7% | sign-off | met |
| Size | 42,000 cells at most | 21,561 synthesized, 33,794 placed | 21,929 synthesized, 34,783 placed (444 of them spares) | sign-off | met |
| Power at full load | figure only | 50.92 mW (clock 15.73 mW) | 61.86 mW (clock 18.66 mW) | sign-off | recorded |

## Closed and open

Every target above is met by both grades of Release 1.7. The weaknesses that stay open are described
in the release notes, sections 2, 8.5 and 9.4. The main ones are:

- thin margins: the 120 MHz grade has setup +0.011 ns at slow and hold +0.0015 ns at fast, and the
  144 MHz grade setup +0.045 ns at slow (+0.015 ns with its fill grounded) and hold +0.048 ns at fast;
- the ECO's timing repair runs without buffer removal and without rebuffering, because both stopped
  the tool (a segmentation fault, and RSZ-0074 on nets whose global routes reach too few pins);
- the 144 MHz grade's clock tree left two leaf nets that also reach a trunk repeater about 410 um away,
  over sign-off's clock-pin slew limit until the ECO sized their drivers up;
- the fill probe bounds neither setup nor hold from below, since grounded fill loads capture clocks as
  well as data: with the data loaded as by grounded fill and the clocks as by none, a worked case of
  run r25, setup at slow reads -0.011 ns on the 120 MHz grade and -0.004 ns on the 144 MHz grade; no
  figure includes floating fill itself or its crosstalk;
- the 120 MHz grade's Activ density is 32.89% against the kit's 35%, which the chip's fill covers;
- the flow's repair margins, branch corrections and SRAM clock aim rest on measured differences between
  estimates and sign-off, and each new tree needs one build to measure them again (both grades needed
  one in r22 and r23);
- zero-delay power with SRAM figures that are estimates.

## Tools

The project needs the `signoff` command (sign-off checks and the locked limits), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11, GNU make and GNU
patch, with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`. Only a SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test and case check, `make bench`, `signoff run signoff/sarmiento_dpc.toml
--only lock,design,bench,mutants,coverage`, the flow through the scan stage with the mode and floorplan
checks and `signoff run --early` on the placed database, and the same for the 144 MHz grade (`make
grade-ci`, with the lockstep comparison against the 120 MHz grade's RTL). Its nine parts run three at a
time in one make (`CI_JOBS`), the two mutant runs and the grade's flow first, and a failing part fails
it. CI passed in 9.7 minutes on a clean clone of commit a83dd6e with an empty HOME, at low priority
beside the builds of r26.

The other commands are listed in the next table.

| Command | What it does |
|---|---|
| `make signoff` | From an empty build folder, builds the 120 MHz grade beside the 144 MHz grade (8 and 7 threads), runs the sign-off command on each as soon as its build ends, 8 cores each (scripts/signoff_all.sh), then the own checks on both databases, and fails when any fails. Each sign-off run peaked at 7.0 to 8.4 GB resident (largest process 7.5 to 8.9 GB) in r26 and the heaviest flow stage at 4.5 GB, so the schedule is set for 15 cores and 32 GB or more |
| `make views` | After `make signoff`, writes the hand-off views of both final databases and ends each set with the hand-off check; for the grade also the spare-cell view and the comparison of its LEF with the 120 MHz grade's (integration notes, sections 1, 11 and 12) |
| `make views-trial` | Reads each set of views into a fresh OpenROAD session with a small top netlist and times the block's ports |
| `make grade-fill-probe`, `make grade-density-probe` | Time the grade's final database with its metal fill grounded at every corner, and run the kit's density rules on its GDS (specification, sections 11.3 and 11.4) |
| `make fill-probe` | The fill probe on the 120 MHz grade's final database, after its sign-off run |
| `make bench` | Runs the twelve testbench runs alone, with the internal checks of tb/tb_internal_checks.sv |
| `make grade-gds`, `grade-own-checks`, `grade-views`, `grade-views-trial` | Run the grade's stages alone; `make views` and `make views-trial` include them |
| `git checkout d9d18a4 && make signoff` | Rebuilds Release 1.5: Release 1.2's database, ECO 1 on it and revision B of the 144 MHz grade |

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | Verilog RTL, one module per file |
| model/ | Python reference model and the generator of the case files |
| tests/cases/ | Case files of the testbench, generated by model/gen_cases.py |
| tests/faults/ | Deliberate test bugs that the sign-off command plants |
| tb/ | Self-checking top-level testbench and its internal checks |
| constraints/ | SDC for the modes func and shift, at 120 MHz and for the 144 MHz grade |
| flow/ | Tcl flow library, the block's setup, floorplan, clock and ECO files (flow/sarmiento_dpc) and the 144 MHz grade's, which source them (flow/sarmiento_dpc_144) |
| scripts/ | Bench runner, floorplan check, hand-off check and the project's own sign-off scripts |
| eco/ | ECO 1's patches, database edit, make rules and sign-off configuration, which the current RTL no longer needs, run at commit d9d18a4; the fill keep-out trial (eco/keepout.mk), which the current flow no longer needs, runs at commit 29798f0 |
| grade/ | The 144 MHz grade's speed patch and its copy's design description |
| tests/lockstep/ | Comparison of the grade's RTL with the 120 MHz grade's at every edge |
| signoff/ | Sign-off configurations of both grades and the locked limits |
| tb/pending | The open items, a row each (locked list) |
| runs/ | Run table, run records, layout pictures and report excerpts |
| doc/ | Specification, interface, review table, integration notes and release notes |

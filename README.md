# sarmiento-dpc

sarmiento-dpc is the flat-field correction and pixel repair engine of a 16-module dual-energy line-scan
X-ray detector, built as one hard macro on IHP SG13G2. Raw samples enter on a 16-bit AXI4-Stream at one
sample per clock cycle, at 120 MHz or, in the faster grade, 144 MHz. Each sample is corrected for offset
and gain, the coefficients are averaged on dark and open-belt lines, defective pixels are flagged from
running residual statistics, and the seam gaps and flagged pixels are filled from the lines before and
after. Lines of 2,078 samples leave on a 16-bit AXI4-Stream with start, repaired, reply and truncated
bits. Seven 512 x 64 SRAMs hold the coefficients (four banks) and two corrected lines plus the arriving
one (three buffers).

<img src="runs/layout_routed_144.png" width="360" alt="Routed layout of the 144 MHz grade, revision B, run r20 (database equal to r21's)">

The picture is the 144 MHz grade's routed layout (revision B) from run r20, whose final database r21
rebuilt byte for byte. The specification, the interface
specification (ports, registers, packets and every latency that a test needs), the design review with
the test of each finding, the integration notes and the [release notes](doc/release_notes.rst) are in
doc/. The release notes describe how each release was built and every open weakness in full.

## Status

The block comes in two speed grades with the same function, outline and pins, released together as
Release 1.5 (commit d9d18a4, run r21). The state of each is given in the next table.

| Grade | Configurations | Period | Release | State |
|---|---|---|---|---|
| 120 MHz | sarmiento_dpc (Release 1.2's database), sarmiento_dpc_eco1 (with ECO 1) | 8.333 ns | Release 1.3 (commit 5a3423c, run r15), rebuilt byte for byte in r18, r20 and r21 | **signed off** |
| 144 MHz | sarmiento_dpc_144, revision B | 6.944 ns | Release 1.5 (commit d9d18a4, run r21) | **signed off**, also under `--release` |

From a clean checkout of commit d9d18a4 with an empty build folder, `make signoff` ended SIGNOFF PASS on
sarmiento_dpc (31 checks), sarmiento_dpc_eco1 (32) and sarmiento_dpc_144 (32, record 22 of 22), and
every own check passed on all three databases. In the same clone, `make views` with its hand-off check
and LEF comparison, `make views-trial` and `signoff run signoff/sarmiento_dpc_144.toml --release`
passed (runs/r21_release.rst). Every synthesized netlist and final database equals r20's byte for byte
(Release 1.3's also r15's), and the GDS files differ from r20's only in their date stamps. The commits
after d9d18a4 change `make ci`'s schedule, documents and probe targets, and no input of the flow or the
sign-off configurations.

Revision B of the 144 MHz grade (specification, section 11) adds twelve clusters of spare cells for
metal-only changes, decap cells that bring the block's Activ density to the kit's 35%, metal fill kept
off the thinnest paths so that setup and hold hold with the fill grounded, and two clock-tree
corrections. Revision A, the grade of Release 1.4 (commit a204805, run r18), is built by `make
signoff` in a checkout of that commit.

## Targets and results

The next table gives both grades against their targets: the 120 MHz grade from Release 1.3's release
run (the ECO's database, run r15, commit 5a3423c), and the 144 MHz grade, revision B, from Release 1.5's
release run (run r21, commit d9d18a4, whose final databases equal r20's). Where the grades' targets differ, the specification column gives
both. Revision A's figures are in the release notes (section 6) and set against revision B's in the
specification (section 11.7).

| Target | Specification | 120 MHz grade (r15) | 144 MHz grade, revision B (r21) | Source | State |
|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 at 8.333 ns and at 6.944 ns | +0.114 ns (typical +1.578, fast +2.414) | +0.079 ns (typical +1.536, fast +2.183) | sign-off | met |
| Hold at slow, typical and fast | slack at least 0 | +0.224, +0.136, +0.076 ns | +0.175, +0.101, +0.043 ns | sign-off | met |
| Setup and hold with the metal fill grounded (144 MHz, specification 11.4) | at least 0 at every corner | no target; probed in r21: setup -0.034 ns at slow on one endpoint, hold +0.065 ns at fast | setup +0.078 ns at slow, hold +0.043 ns at fast (r19, on the database that r20 and r21 rebuilt byte for byte) | own fill probe | met (144 MHz) |
| Line period, throughput, latency beyond one line | 2,112 cycles, 100%, 48 cycles | 2,112, 100%, 45 | 2,112, 100%, 45 | bench, workload run | met |
| Scan | 8 chains within 10% | 851 to 893 flops (4.7%) | 877 to 888 flops (1.2%), no spare in a chain | own scan shift check | met |
| Static IR drop | at most 3% per rail | 1.65% (19.8 mV) | 1.04% (12.4 mV) | sign-off | met |
| Idle and partial-load power | at most 15% and 65% of full load at the grade's clock | 9.6% and 61.7% | 7.9% and 61.0% | own power check | met |
| Flops behind clock gates | at least 90% | 98.7% of 6,959 flops | 98.7% of 7,053 flops, 24 spare flops left out | own gating check | met |
| SRAM clock offset | 0.6 to 0.8 ns early at slow (120 MHz); 0.6 to 1.0 ns at slow and 0.26 to 0.43 ns at fast (144 MHz) | 0.689 to 0.733 ns (fast 0.293 to 0.316) | 0.647 to 0.917 ns (fast 0.296 to 0.395) | own clock check | met |
| Clock-pin slew and port skew | 150 ps at typical, 0.5 ns | 72 ps, 0.250 ns | 131 ps, 0.373 ns | sign-off | met |
| Outline, pins, layers | frozen at RTL freeze; Metal1 to TopMetal1 | 2,214.24 x 1,485.54 um, nothing on TopMetal2 | equal to Release 1.3's (frozen check, LEF comparison), nothing on TopMetal2 | sign-off, own checks | met |
| DRC, LVS, antenna | clean | clean | clean | sign-off | met |
| Kit's density rules (144 MHz, specification 11.3) | every rule but TopMetal2's, which the chip owns | Activ 32.9% against 35% (r13's probe) | every rule passes, Activ 35.22% (800 um windows 33.64 to 37.16%; r20) | own density probe | met |
| Spare cells (144 MHz, specification 11.2) | every register within 720 um of a cluster | none | 12 clusters of 37 cells; farthest register 514 um | own layout check | met |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 27 of 30, 17 of 20; 100% and 99.8% | 27 of 30, 17 of 20; 100% and 99.7% | sign-off | met |
| Size | 42,000 cells at most | 21,371 synthesized, 33,512 placed | 21,465 synthesized, 34,368 placed (444 of them spares) | sign-off | met |
| Power at full load | figure only | 51.04 mW | 61.15 mW (clock 18.13 mW) | sign-off | recorded |

## Closed and open

Both grades meet every target above that applies to them, and no check is open (tb/pending is empty).
The specification's four exit criteria are closed (release notes, sections 5.3 and 6.3, and section
7.2 for revision B). The weaknesses that stay open are
described in the release notes, section 2. The main ones are:

- the 144 MHz grade's thinnest margins, setup +0.079 ns at slow (shadow_mean_limit[7] to
  u_stats.row_sum[19]) and hold +0.043 ns at fast, and the tree stage's estimate of the coarse gates'
  enables, which missed the routed slack by up to 1.9 ns (design review R34);
- the fill probe bounds setup but not hold, and no figure includes crosstalk from floating fill;
- the 120 MHz grade's fill has no keep-outs: with every fill shape grounded, one coarse gate's enable
  misses setup at slow by 0.034 ns (run r21); it has no fill target, and the bound is a worst case;
- the spares cover the changes of specification 11.2 but not a change of the skid register's load, nor
  a statistics restart on object lines (design review R37 and R38);
- the flow's repair margins, branch corrections and SRAM clock aim rest on measured differences between
  estimates and sign-off, and each new tree needs one build to measure them again;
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
checks and `signoff run --early` on the placed database, and the same for the ECO's patched copy (`make
eco-ci`) and for the 144 MHz grade (`make grade-ci`, with the lockstep comparison against Release 1.3).
Its twelve parts run three at a time in one make (`CI_JOBS`), the three mutant runs and the grade's flow
first, and a failing part fails it. CI passed in 9.8 minutes on a clean clone of commit 0eab897 with an empty HOME on the idle machine, and
in 9.9 minutes at low priority beside `make signoff`; one part after another, it had taken 21.5 minutes
on commit d9d18a4.

The other commands are listed in the next table.

| Command | What it does |
|---|---|
| `make signoff` | From an empty build folder, builds Release 1.2's database, applies ECO 1 and builds the 144 MHz grade beside them (8 and 7 threads), runs the sign-off command on the three configurations, at most two at a time with 8 cores each (scripts/signoff_all.sh), then the own checks on the three databases, and fails when any fails. It took 72 minutes in r15, 88 in r18, 116 in r20, where other work shared the machine, and 129 in r21. In r21 each sign-off run peaked at 7.3 to 8.2 GB resident (largest process 8.7 GB) and the heaviest flow stage at 4.5 GB, so two runs beside two builds need about 26 GB; the schedule is set for 15 cores and 32 GB or more |
| `make views` | After `make signoff`, writes the hand-off views of every final database and ends each set with the hand-off check; for the grade also the spare-cell view and the comparison of its LEF with Release 1.3's (integration notes, sections 1, 11 and 12) |
| `make views-trial` | Reads each set of views into a fresh OpenROAD session with a small top netlist and times the block's ports |
| `make grade-fill-probe`, `make grade-density-probe` | Time the grade's final database with its metal fill grounded at every corner, and run the kit's density rules on its GDS (specification, sections 11.3 and 11.4) |
| `make eco-fill-probe`, `make eco-keepout-trial` | The fill probe on Release 1.3's ECO database, which fails at slow setup (-0.034 ns, run r21, listed under weaknesses), and the grade's keep-out rule tried on a copy of it, whose probe passes (no release) |
| `make bench` | Runs the twelve testbench runs alone, with the internal checks of tb/tb_internal_checks.sv |
| `make grade-gds`, `grade-own-checks`, `grade-views`, `grade-views-trial` | Run the grade's stages alone; `make views` and `make views-trial` include them |
| `git checkout a204805 && make signoff` | Rebuilds Release 1.4, with revision A of the 144 MHz grade |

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

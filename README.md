# sarmiento-dpc

sarmiento-dpc is the flat-field correction and pixel repair engine of a 16-module dual-energy line-scan
X-ray detector, built as one hard macro on IHP SG13G2. Raw samples enter on a 16-bit AXI4-Stream at one
sample per 120 MHz cycle. Each sample is corrected for offset and gain, the coefficients are averaged
on dark and open-belt lines, defective pixels are flagged from running residual statistics, and the
seam gaps and flagged pixels are filled from the lines before and after. Lines of 2,078 samples leave
on a 16-bit AXI4-Stream with start, repaired, reply and truncated bits. Seven 512 x 64 SRAMs hold the
coefficients (four banks) and two corrected lines plus the arriving one (three buffers).

![Placed layout](runs/layout_placed.png)

The sarmiento-dpc specification, the interface specification (ports, registers and packets), the
design review with the test of each finding, and the integration notes are in doc/.

## Status

The latest whole `make signoff` (r05) rebuilt the block to GDS in 65 minutes from a clean checkout of
commit 0121b13 (RTL of commit 3c17330, flow of commit 30aff40; the checkout moved to cfadfe4, which
changes only a check script, before the own checks) and ran the sign-off command and the project's own
checks. Setup, hold, slew, capacitance, antenna, DRC and LVS pass in both modes at the three corners.
The sign-off command failed only on the two pending rows that these results made stale and on the
record of figures; both were brought up to date (runs/r05_make_signoff.rst). Of the own checks,
power_phases failed as listed below, and final_layout failed on a search bound of its own, which
commit 08da560 widened; it then passed on the same database.

The whole sign-off command was then run once more on the same build with the pending list and record
of commit f32e9b5, and it ended **SIGNOFF PASS** (31 checks passed; frozen, rebuilt and levels not
applicable). One target of the specification stays open: partial-load power is 66.8% of full load
against 65%, measured by the project's own check, and it stands in signoff/pending. So the sign-off
command passes while the block still misses that target. The RTL is frozen (specification, section 9).
The figures come from the runs named in the table, which the run table and run records in runs/
explain.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 at 8.333 ns | +0.132 ns (typical +2.070, fast +2.733) | r05 sign-off | met |
| Hold at slow, typical and fast | slack at least 0 | +0.074, +0.092, +0.064 ns (both modes) | r05 sign-off | met |
| Placed setup at slow, trial netlist | WNS at least -0.42 ns | +0.466 ns | CI placement, commit 38fb644 | met |
| Line period of the full-load phase | at most 2,112 cycles | 2,112 | bench, workload run | met |
| Throughput | at least 100% | 100% | bench, workload run | met |
| Latency beyond one line period | at most 48 cycles | 45 | bench, all stall-free runs | met |
| Scan | 8 chains within 10% | 865 to 866 flops (0.1%) | own scan shift check, r05 | met |
| Static IR drop | at most 3% per rail | 0.87% (10.5 mV) | r05 sign-off | met |
| Idle power | at most 15% of full load | 7.2% | own power check, r05 | met |
| Partial-load power | at most 65% of full load | 66.8% | own power check, r05 | open |
| Flops behind clock gates | at least 90% | 98.8% | own gating check, r05 | met |
| SRAM clock offset | 0.6 to 0.8 ns early at slow | 0.630 to 0.783 ns | own clock check, r05 | met |
| Utilization at the start | 52% | 52.0% | floorplan check | met |
| Outline aspect | 1.5:1 | 1.4999 | floorplan check | met |
| Layers | Metal1 to TopMetal1 | nothing on TopMetal2 | r05 sign-off and own GDS check | met |
| DRC and LVS | clean | 0 markers, LVS passes | r05 sign-off | met |
| Antenna | no violation | none | r05 sign-off | met |
| Clock-pin slew and port skew | 150 ps at typical, 0.5 ns | 104 ps, 0.473 ns | r05 sign-off | met |
| Slew and capacitance | Liberty limits | met | r05 sign-off | met |
| Four-state reset simulation | no unknown control output | none in the RTL and netlist runs | own check, r05 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | CI | met |
| Coverage | 90% of lines and branches | 100% and 99.8% | CI | met |
| Size (estimate) | about 31,000 cells | 21,091 logic cells at FIFO_DEPTH 96, 36,486 placed | synthesis, r05 | noted |

The sign-off figures in the table come from r05's build: setup, hold, IR and the rest from the
`make signoff` run and again, unchanged, from the SIGNOFF PASS run on commit f32e9b5; the own checks
from the `make signoff` run, with final_layout passing on the same database at commit 08da560.

The size was set by FIFO_DEPTH, whose largest accepted value (96) comes nearest the planned count;
nothing was added to reach it. The power ratios rest on standard-cell power from a zero-delay simulation
of the workload on the routed netlist; totals that include the SRAM models are estimates.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | Verilog RTL, one module per file |
| model/ | Python reference model and the generator of the case files |
| tests/cases/ | Case files of the testbench, generated by model/gen_cases.py |
| tb/ | Self-checking top-level testbench |
| constraints/ | SDC for the modes func and shift |
| flow/ | Tcl flow library and the block's setup, floorplan, clock and ECO files |
| scripts/ | Bench runner, floorplan check and the project's own sign-off scripts |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| runs/ | Run table, run records, layout pictures and report excerpts |
| doc/ | Specification, interface, review table and integration notes |

## Tools

The project needs the `signoff` command (sign-off checks and the locked limits), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11 and GNU make,
with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
Only a SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test and the case-file check, `make bench`, `signoff run signoff/sarmiento_dpc.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with its checks,
`signoff run --early` on the placed database and the floorplan check. `make signoff` rebuilds the
block from a clean checkout to GDS, runs the whole sign-off command and the project's own checks, and
takes about an hour. `make views` writes the hand-off views of the final database (LEF with antenna
areas, Liberty at slow and fast, SPEF, netlist, SDC and GDS; integration notes, section 1). `make bench`
runs the twelve testbench runs alone, with the internal checks of tb/tb_internal_checks.sv, which
the sign-off bench leaves out because they reach inside the design.

## Known weaknesses

These were found by the runs, the checks or by reading, and are not closed.

- A pixel next to a strong defect (a dead pixel) is flagged at the first judged line, because its
  statistics were gathered against the defect before the defect was flagged. It clears by hysteresis
  only after several open-belt lines. The settling count also counts open-belt lines with statistics off.
- Partial-load power is 66.8% of full load against 65% (r05). Update and statistics hold their
  operands on object lines; the rest of the block, the clock network included (71% of its full-load
  power stays on), works on every line, so no flow setting moves the ratio by the 1.8 points; a change
  would be one of the RTL, after freeze.
- The r02 and r03 databases are not one clean `make` build (hand reruns, a scratch tree database,
  renamed clock buffers), and r04's sign-off judged a GDS older than its database. r05 is a clean
  `make signoff`.
- The ECO stage's repair round is off, because incremental detailed routing fails on a routed database
  read into a new session (DRT-1010, then DRT-1231); antenna repair now runs in the routing session.
  The stricter antenna deck that the sign-off command's notes give for nets across a hardened block's
  edge was not run here, since the block holds no hardened block; it belongs to the chip's own checks,
  for which the block's LEF now carries each pin's antenna areas (integration notes, section 1).
- Two global placements of one netlist and floorplan gave different scan chain orders at 8 threads, so
  placement does not repeat exactly, and figures of two builds of one commit differ a little.
- Hold at fast is closed with 4,336 delay cells from global route's repair at 0.20 ns of margin and 33
  delay cells on the inputs (27 in func, 6 for scan_in); the margins were not trimmed, so area and
  power carry them. Port skew is 0.473 ns
  against 0.5 ns, and flop arrivals at slow span 1.84 to 3.52 ns. The worst setup path is a clock-gating
  check at a coarse gate beside the clock pin (+0.132 ns), whose enable crosses the core.
- The platform's layer resistances, with which the flow estimates routed wires, are three to five times
  the technology LEF's on Metal2 and Metal3, so global route reads long wires slow (r04 record). Clock
  trunks are cut into 300 um segments and other nets into 400 um ones, which keeps the estimates close.
- The host request from the configuration unit to the coefficient store is combinational, and the repair
  unit takes the ingress's in_index and in_first across the bands without a register at each end. Both
  met timing in r05 and are noted as places where a later RTL change would add margin.
- The power figures come from a zero-delay simulation, so glitch power is left out. The SRAM figures rest
  on the Liberty's state-dependent tables and are estimates.
- Cases whose outcome depends on latencies that the specification leaves to the implementation (counter
  reads within a few cycles of an event, the exact start of a reply) are kept out of the case files by
  guards in the model, so those latencies are not tested.
- The configuration unit holds a whole TABLE_READ reply (448 flops), about a seventh of the standard-cell
  area. The three coarse gates are held open during reset so that gated registers take their reset in a
  simulation that starts with the reset asserted.
- In mode shift the stream ports have no budget in the limits, so the shift SDC bounds them with
  set_max_delay of one period. In mode func scan_in is bounded the same way, and scan_out, held low by
  test_mode, carries no path.

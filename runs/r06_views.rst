.. ---------------------------------------------------------------------------
.. r06_views.rst  Hand-off views of the r05 build, their check and trial
.. ---------------------------------------------------------------------------

===================================================
r06  Hand-off views, hand-off check and trial
===================================================

``make views`` and ``make views-trial`` were run at commit 7c2ca35 on a copy of the r05 build
(final.odb, final.def, final.v, final.gds and the sign-off and own-check outputs of r05), with
FLOW_THREADS=2 and an empty views folder. The database is the one that r05's SIGNOFF PASS judged
(report.json names its sha256). No stage of the flow reran. The GDS rule reran because a fresh checkout
makes flow/stream.py newer than the build, and the new final.gds differs from the signed-off one only
in the dates of its 215 structures (1,290 bytes), which the closure work will see again on its own
rebuild.

Causes and fixes
================

The r05 views had four faults for the chip's owner. The SDC views were copies of the constraints, which
source the sign-off installation's helper. The SPEF and Liberty views came from nominal extraction with
the database's via resistances, a tenth of the technology LEF's, while sign-off times slow at maximum
and fast at minimum RC. write_timing_model counted the SDC's driving cell on clk into every arc and set
the derates aside, so the input hold arcs were optimistic. The models carried VDD and VSS as plain
input pins.

- flow/views_rc.tcl extracts as the sign-off command does (technology LEF cut resistances, kit rules,
  ``*C_UNIT 1.12 PF`` at slow and 0.88 at fast). Its slow and fast SPEF equal sign-off's byte for byte
  but for the date line, and so does its typical one.
- flow/views_sdc.tcl writes each mode's SDC with the helper's reference resolved on the final database
  (u_stats.averages[378]$_DFF_PN0_/CLK in both modes), in a form for the netlist and one for the Liberty
  model. flow/views_sdc_check.tcl reads each in a session with only the views and the kit. The reads
  print no warning, and write_sdc gives the same 175 (func) and 156 (shift) lines as the committed
  constraints on the final database.
- flow/views.tcl writes each corner and mode's model in a session of its own, from the SDC without
  driving cells, rewrites the input check arcs with the derates (102 in func, 76 in shift) and gives the
  supplies as pg_pins.

Stage times: views_rc 13 s, views_sdc 47 s and 43 s, four models 20 to 23 s each, the two SDC checks
16 s each, the SRAM currents 21 s. The whole ``make views`` took 2 min 43 s, the trial 1 min 28 s.

Driving cells
=============

Three versions of the func model were written by hand from the same database and compared arc by arc
before the flow was changed. With a driving cell on every input (the r05 setting), without one on clk,
and without any:

==========================================  ===================  ===================
Arc change                                  Slow                 Fast
==========================================  ===================  ===================
buf_4 on clk, every arc                     0.33 to 0.39 ns      0.07 to 0.10 ns
buf_4 on a data input, its setup and hold   0.02 to 0.12 ns      0.006 to 0.033 ns
==========================================  ===================  ===================

The clock's share is far above the 25 ps that was expected, because the clock pin's load is 0.248 pF.
The chip's own driver counts again at the top, so the models take neither.

SDC views read with only the views
==================================

The worst slacks from the views (netlist, SPEF views, SDC views and the kit's Liberty) against the
sign-off run:

=================  ==============  ==============
Mode, corner       Views (ns)      Sign-off (ns)
=================  ==============  ==============
func slow setup    +0.1317         +0.1317
func slow hold     +0.0741         +0.0741
func fast setup    +2.7387         +2.7333
func fast hold     +0.0639         +0.0639
shift slow setup   +17.6442        +17.6442
shift fast setup   +18.8860        +18.8860
shift slow hold    +0.0743         +0.0743
shift fast hold    +0.0639         +0.0639
=================  ==============  ==============

Func setup at fast differs by 5 ps, because sign-off's one-corner session picks its own reference pin
(mid arrival 1.0374 ns) and the view names one pin for all corners (1.032 ns).

Hand-off check
==============

scripts/check_views.py passed all seven items on the views::

    CHECK views edges PASS 23 east, 20 south, 21 west pins on their edges
    CHECK views PASS 7 items

It was seen to fail three times, each on a damaged copy or view.

- A copy of the views folder (links to the views, with the LEF copied) in which ``PIN s_axis_tvalid``
  and its END were renamed s_axis_tvld in the LEF. The pins item failed, naming the four Liberty
  views, the netlist and the GDS labels (``sarmiento_dpc_slow.lib lacks s_axis_tvld ... final.gds
  labels adds s_axis_tvalid``), and the check ended ``CHECK views FAIL 1 of 7 items: pins``, exit 1.
- The same copy without final.gds. The files item failed, and pins, outline, topmetal2, edges and
  corners failed as ``cannot run`` (exit 1).
- The views' own LEF with the left edge of s_axis_tdata[3]'s rectangle moved from x = 0 to 2 um.
  ``make views`` reran only the check, which failed with ``s_axis_tdata[3] LEF Metal3 ... is off the
  west edge``, and make stopped (exit 2). After the damaged LEF was deleted, ``make views`` wrote it
  again from the database, equal byte for byte to the first one, and the check passed.

Port arcs against the block's own timing
========================================

The trial's block side reproduces the sign-off run. Its worst slacks equal the sign-off figures in
both modes and corners, and its 44 output checks in func equal the output slacks of sign-off's
timing tables within 0.05 ps. The model's error at each port (slack through the model in a top minus
the block's own, positive where the model is optimistic), before and after the derated input arcs, at
func:

=========================  ==================  ==================
Ports, check               write_timing_model  Views of run r06
=========================  ==================  ==================
inputs, setup, slow        +0.136 to +0.284    -0.030 to +0.001
inputs, hold, slow         +0.169 to +0.228    +0.014 to +0.040
inputs, setup, fast        +0.092 to +0.127    +0.020 to +0.024
inputs, hold, fast         +0.044 to +0.068    -0.023 to -0.019
outputs, setup, slow       +0.056 to +0.057    +0.056 to +0.058
outputs, hold, fast        +0.011 to +0.013    +0.011 to +0.013
=========================  ==================  ==================

(The first column's outputs were measured once the output reference was right; before, a single
virtual clock put the early reference arrival on the capture side and made the outputs 0.20 ns
pessimistic in setup and 0.31 ns in hold at slow.) In shift the errors lie within -0.075 and +0.085 ns.
Two arcs stay as the model wrote them and are optimistic at the top: rst_n (2.24 ns at slow, under
set_max_delay -ignore_clock_latency) and scan_in[3] in func (1.11 ns at slow). The integration notes,
section 8, give the arcs and the errors port by port.

Integration trial
=================

``make views-trial`` ended::

    views_trial: PASS, 4 cases read cleanly and every port is timed through the model

==============  ==========  ==========  ==========  ==========
Through model   func slow   func fast   shift slow  shift fast
==============  ==========  ==========  ==========  ==========
Worst setup     +0.8612     +2.7559     +20.4470    +22.5023
Worst hold      +0.8477     +0.1177     +0.6668     +0.2220
==============  ==========  ==========  ==========  ==========

check_setup at the top lists 17 unconstrained endpoints in func (scan_out, rst_n and scan_in, which the
constraints hold constant or bound by set_max_delay alone) and 23 in shift (rst_n and the stream
inputs), the same ports as in the block.

SRAM currents
=============

scripts/sram_current.py wrote the currents to the views from the sign-off power table that the IR runs
used (it found the same watts in ir/VDD.tcl and ir/VSS.tcl) and from the power_phases sweep window:
1.640 mA for each coefficient bank and 0.335 to 0.458 mA for each line buffer at full load (7.812 mA
in all), 0.516 mA for each bank and 0.8 uA for each buffer in the sweep (2.068 mA). All are
estimates from the SRAM Liberty.

Not done
========

The hand-off check does not compare the views' GDS with the GDS that sign-off judged, so a GDS that is
only restreamed passes. The models have one clock-to-output table, the late path's, which the chip's
hold checks take as well. The SRAM currents are not split between VDD and VDDARRAY, because the
Liberty does not tell them apart. runs/index.rst and the README were not changed.

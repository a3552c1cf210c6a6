.. ---------------------------------------------------------------------------
.. r06_eco.rst  The ECO stage's repair round on the routed database
.. ---------------------------------------------------------------------------

=====================================================
r06  The ECO stage repairs a routed database
=====================================================

The ECO stage (``make eco``, flow/sarmiento_dpc/eco.tcl) had its repair round off since r02, because
detailed_route on the routed database stopped with DRT-1010 and then DRT-1231 (330,384 markers). This
run found the cause, fixed the stage, and showed it on a routed database that misses hold at sign-off.
All runs used 8 threads, one OpenROAD run at a time, in a copy of r05's build folder (flow of commit
19c9fa7 with this commit's ECO files, RTL 3c17330).

1. The failure, reproduced on r05's routed.odb
==============================================

r05's routed database meets every sign-off check, so the old script was run with its repair round
forced: hold repair at a margin of 0.10 ns on the flow's own extraction. It added 6 hold buffers, and
detailed_placement, with every cell free, moved 15 placed cells.

- **A, the script of r02** (wires removed on the nets of new and moved cells, 50 nets). detailed_route
  stopped in its first iteration, 20% through, 179 s into the session::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(53.685, 202.55) end=(53.28, 203.28), layer Metal2 on net net902
      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(300.96, 202.55) end=(300, 208.74), layer Metal2 on net net886
      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1116.96, 0.42) end=(1117.44, 13.02), layer Metal3 on net scan_tail_5

  44 such errors on 43 nets, all at SRAM pins (rows at y 202.55, 328.44 to 328.99 and 720.41) and at
  block pins, where the router reaches the pin with a planar access that ends flush with its edge (a
  point with an extension of 0). No such wire is diagonal in the database: the DEF of r05 gives
  net902 as ``( 53685 202550 0 ) ( * 203280 )`` and ``( 53280 203280 ) ( 53685 * )``. The router
  paired the start of one segment with the end of the next.
- **B, the script as committed before this run** (also every block-pin and SRAM-pin net, 2,550 nets).
  Iteration 0 reported 359,884 markers, iterations 1 and 2 left 360,772 and 360,465, and iteration 3,
  which rips up what it reroutes, ended at 1,110. The session then stopped, 691 s in, with
  ``[ERROR DRT-0206] checkConnectivity error`` after 6,624 lines of ``Error: NET N pin not visited``:
  the nets it had ripped up no longer reached their pins. r02's run of the same script stopped at
  330,384 markers with DRT-1231 (``Pin ... does not have access point``), the same failure of the
  router's picture of wires and pins. Iteration 0 of B found these markers.

  ==============  ======  ======  ====  =======  ======  ======
  Iteration 0     Metal1  Metal2  Via2  Metal3   Metal4  Metal5
  ==============  ======  ======  ====  =======  ======  ======
  Metal spacing   3,449   10,470  0     2,080    3,480   212
  Minimum area    0       92,243  0     19,827   8,085   103
  Short           0       9,615   3     126,980  33,410  49,816
  ==============  ======  ======  ====  =======  ======  ======

2. The cause
============

The old script extracted parasitics (extract_parasitics) in the session that then edits and routes,
to judge slack before the repair. Extraction orders every net's wire again. A session that read
r05's routed.odb walked every wire with odb's dbWireDecoder before and after extract_parasitics:

=============================================  ============  =======================
routed.odb                                     As read       After extract_parasitics
=============================================  ============  =======================
Wire paths                                     608,285       91,540
Paths of more than two points                  0             68,173
Points with an explicit extension              2,500         2,500
Patches (the router's RECTs)                   68,482        0
Nets that detailed_route reads as diagonal     0             2,361
=============================================  ============  =======================

The router writes one segment a path. Ordered, the paths join segments, and where a path turns into
a point with an extension, detailed_route's reader of this OpenROAD version (26Q2) ends the segment
one point late: DRT-1010. The dropped patches fit the minimum-area markers (92,243 on Metal2), and
the ordered wires the shorts and the lost connections. r02 had already found that extraction drops
the patches, and so moved write_db ahead of it, but the repair round went on routing the ordered
wires. The other suspects were ruled out by the fixed stage, which keeps the old one's tracks, fill
cells, detailed_route settings (those of flow/route.tcl) and incremental global route, and routes
clean. The 15 moved cells had their nets' wires removed by the old script as well.

3. The fix
==========

flow/sarmiento_dpc/eco.tcl, the eco target of the Makefile and the ECO lines of setup.tcl:

- No extraction in the session that routes. The stage reads sign-off's parasitics of the routed
  database when ``ECO_PARASITICS`` names their folder (``make eco
  ECO_PARASITICS=build/so_miss/parasitics``, read by read_spef -corner for slow and fast), and else
  extracts in a session of its own first (FLOW_ECO_STEP=extract). A SPEF that leaves a driver
  unannotated or warns on a name stops the stage.
- The flow's extraction is given sign-off's corner scale. Sign-off's SPEFs of r05 are the flow's
  extraction byte for byte except ``*C_UNIT 1.12 PF`` at slow and ``0.88 PF`` at fast (resistance
  unscaled), so the extraction step writes routed_slow.spef and routed_fast.spef so
  (``eco_c_scale``). On r05 the old stage read setup +0.441 ns where sign-off read +0.132.
- The SDC is read after the parasitics, as sign-off reads it. Its port budgets count from the
  register at the mean clock arrival, and read before the wires' parasitics that register was another:
  on one database the stage read output hold at fast -0.073 ns where sign-off read +0.172 and passed.
- Each cell that the repair left unchanged is LOCKED around detailed_placement and PLACED again
  after it, so only new and resized cells move (0 moved in every repair below, against 15 before).
- Wires are removed on every net that is new, whose terminals changed, or that reaches a new, resized
  or moved cell, and on any net that the router would read as diagonal (a walk of each wire for a
  turn next to a point with an extension, which found none in any database here). In every repair
  below the nets to route had no wires left to remove, since repair_timing and repair_antennas had
  removed them.
  global_route -start_incremental and -end_incremental frame the edits, with grt.tcl's layer
  adjustments.
- detailed_route as in flow/route.tcl (fill first, global_connect, check_placement, the same
  -droute_end_iter and -output_drc), then route.tcl's antenna rounds, each edit framed the same way.
  A DRT-1231 on a net that kept its wires removes that net's wires and routes again, up to three
  times. It did not occur.
- Nothing to repair, or eco_repair 0: routed.odb is copied to eco.odb byte for byte and the log says
  ``eco: nothing to repair; eco.odb is routed.odb unchanged`` (or names the misses left).
- The Makefile's eco stage hashes flow/clock_tools.tcl, which eco.tcl sources and ECO_INPUTS left out,
  and the two SPEFs when ECO_PARASITICS is given. It reruns when routed.odb, eco.tcl, clock_tools.tcl,
  kit.tcl, setup.tcl, an SDC or those SPEFs change, and not otherwise.

Each check of the stage was seen to fail once. r05's sign-off SPEFs read against the database of
section 4 stopped it with ``eco: .../slow_1p08V_125C.spef does not fit routed.odb`` (3,003 STA-1650
and STA-1651 warnings) before anything was written, the wire walk counted 2,361 misread nets on the
ordered wires of section 2, and ``make eco ECO_PARASITICS=`` with a folder that holds no SPEF stops
make before any stage runs.

On r05's routed.odb with r05's sign-off parasitics and the repair forced (hold margin 0.10 ns), the
fixed stage read setup +0.132 ns and hold +0.064 ns (sign-off's own figures), added 4 hold buffers,
locked 36,483 cells, routed 8 nets, and detailed_route ended with no marker in 4 min 23 s. Its
iteration 0 found 3,768 markers, 3,449 of them Metal1 spacing. The first detailed_route of a session
finds about as many on any routed database read back (3,492 on the database of section 4, 10 on the
second route of the same session), and its repair iterations clear them by rerouting nearby wires
(282,481 vias after iteration 0, 282,883 at the end). The whole session took 417 s.

4. A routed database that misses
================================

route_hold_margin alone did not make one. Each build below ran grt and route (route.tcl unchanged)
from r05's port_hold.odb with a scratch copy of setup.tcl, and each met hold at sign-off
(``signoff run signoff/sarmiento_dpc.toml --only slack``):

=======================  ==========  ==========  ======================  ======================
route_hold_margin        grt (s)     route (s)   Sign-off setup, hold    ECO stage's reading
=======================  ==========  ==========  ======================  ======================
0.03                     90.5        1,031.6     +0.368, +0.0034 ns      +0.362, +0.003 ns (2)
0.00                     98.9        1,166.0     +0.226, +0.0146 ns      +0.226, +0.015 ns (2)
-0.05                    83.3        1,099.0     +0.260, +0.0041 ns      +0.259, +0.004 ns (2)
-0.50 (no repair)        100.7       1,090.4     +0.424, +0.0092 ns      +0.423, +0.009 ns (1)
=======================  ==========  ==========  ======================  ======================

(1) With the SDC read after the parasitics. The stage as first written read hold -0.073 ns there
(section 3). It also reads one slew miss on that database, u_line_store.u_line_buf1.u_macro/A_DIN[47]
at 0.61 ns against the SRAM's 0.60, which sign-off's electrical check was not run to confirm. With
eco_repair on, the stage would have repaired it.

(2) Read by the stage as first written, with the SDC read before the parasitics.

Hold at sign-off is set by the tree stage's repair and port_hold, not by global route's: with no
hold repair at global route at all the block met hold by 9 ps, where r05's global route repaired
hold to a margin of 0.20 ns (4,336 delay cells by r05's record, a count that may come from
repair_timing's own summary, which understates as noted below). That is for the owners of
flow/grt.tcl and route_hold_margin to weigh.

The database that misses was made from r05's placed.odb by cts, port_hold, grt and route with a
scratch copy of setup.tcl that sets hold_margin -0.05 (the tree stage's) and route_hold_margin -0.50
(cts 106 s, port_hold 180 s, grt 84 s, route 767 s). The ECO stage itself ran with this commit's
setup.tcl (hold_margin 0.05). ``make -o build/sarmiento_dpc/routed.odb eco`` (make takes routed.odb as
it is and runs the eco stage alone) with eco_repair 0 passed it on, ``make -o
build/sarmiento_dpc/eco.odb final gds`` built its final database, and sign-off was run on it
(``--only slack,electrical --out build/so_miss``, then ``--only routing,antenna --out
build/so_miss_layout``). The stage was then run with eco_repair 1 on
sign-off's parasitics (``make -o build/sarmiento_dpc/routed.odb eco
ECO_PARASITICS=build/so_miss/parasitics``), final and GDS again, and sign-off again
(``--only slack,electrical,routing,antenna --out build/so_eco``, then ``--only drc,lvs --out
build/so_eco_decks``). Sign-off gave these figures before and after the ECO.

=============================  ==========================================  ==========================================
Sign-off                       Before the ECO                              After the ECO
=============================  ==========================================  ==========================================
Setup, slow (func)             +0.0788 ns                                  +0.0824 ns
Hold, slow (func, shift)       -0.0824 ns, 58 endpoints, 2.007 ns in all   +0.0515 ns
Hold, typical                  -0.0505 ns, 63 endpoints, 1.350 ns in all   +0.0835 ns
Hold, fast                     -0.0567 ns, 94 endpoints, 1.802 ns in all   +0.0414 ns
Slack check                    FAIL, 33 of 39 items                        PASS, 39 of 39
Electrical                     PASS, 19 of 19                              PASS, 19 of 19
Routing                        PASS, 6 of 6 (2,408,300 um)                 PASS, 6 of 6 (2,410,800 um)
Antenna                        PASS                                        PASS
DRC, LVS                       not run                                     PASS (3 of 3), PASS (10 of 10)
=============================  ==========================================  ==========================================

The worst hold before was u_coef_store.u_coef_bank2.macro_data[5] to the SRAM's A_DIN[5] at slow and
u_line_store.u_line_buf0.macro_address[5] to A_ADDR[5] at fast, the same in both modes. The stage's
own reading matched sign-off's before (setup +0.079, hold -0.082 ns, 98 endpoints under 0 over both
corners) and after (flow extraction of eco.odb: setup +0.082, hold +0.041 ns). The round added 371
sg13g2_dlygate4sd3_1 (repair_timing's summary says 7 buffers, the database has 371 new instances),
locked 31,736 cells and moved none, routed 742 nets, and its detailed_route ended with no marker in
3 min 53 s (iteration 0 4,492 markers, iteration 3 9). One antenna net followed: one diode, 1 net, a
second detailed_route of 2 min 13 s, no marker, no antenna net. The stage took 619 s (10 min 19 s with
make's hashing of the two SPEFs).

The same stage without sign-off's parasitics (``make -o build/sarmiento_dpc/routed.odb eco``, its
own extraction step first) read the same figures and made the same repair: its routed_slow.spef and
routed_fast.spef equal sign-off's SPEFs of that database but for the date line, and its eco.odb
equals the one above byte for byte (10.5 s extraction, 663 s repair, 11 min 14 s in make). DRC took
1,506 s and LVS 430 s. The SRAM is a black box in both, and DRC did not check density.

The stage as committed (the runs above predate only comments and a closing line that names any miss
left) was run twice more: on r05's routed.odb with its own extraction it read setup +0.132 ns and hold
+0.064 ns, sign-off's figures, and passed routed.odb on byte for byte (12.2 s and 34.0 s). On the
database that misses it wrote the same eco.odb, byte for byte, in 12.0 s and 686 s.

The check for misread wires and the DRT-1231 retry found nothing to do in any run here: no database
read in the routing session carried an ordered wire, and no DRT-1231 occurred.

5. Should eco_repair be on?
===========================

The stage of this run set eco_repair 1, on the evidence below. It was set back to 0 after r07, whose
routed database missed one slew limit: the repair round buffered 36 nets, left the pin over and cost
0.49 ns of setup (runs/r07_integration.rst). The hold repair shown here stands.

- When nothing misses, the stage costs what it did (12.5 s extraction and 25 s judging on the
  database above, against 37 s for r05's stage) and its database is routed.odb, copied.
- Its reading is sign-off's: its SPEFs are sign-off's but for the date line, and with the SDC read
  after them its setup and hold were within 1 ps of sign-off's on both databases so read (the one
  without hold repair at global route, and the one that misses), as on r05 with sign-off's own SPEFs.
  Read before them, they were 6 ps off on setup once and 82 ps off on hold once. So a database that
  passes sign-off is left alone, and one that misses is repaired before sign-off sees it.
- When it repairs, it costs one detailed-route pass: 3 min 53 s for 742 nets here and 4 min 23 s
  for 8 nets on r05 (the router's first passes over the whole block dominate, whatever the change),
  plus about 2 minutes for each antenna round, 10 to 11 minutes for the stage in all. A miss found at
  sign-off instead costs a rerun of global and detailed route with a larger margin (about 20 minutes
  here) and another sign-off run.
- The repaired database passed slack, electrical, routing, antenna, DRC and LVS.

The stage judges mode func with scan_en and test_mode free, as the flow's other stages do. Shift hold
failed here on the same endpoints and was repaired with them. repair_timing may leave a few endpoints,
which the stage then names in its after-repair line and sign-off fails. The stage's own after-repair
figures come from the flow's extraction, so sign-off is still run on the result.
``make signoff`` reruns every stage after this commit, since setup.tcl is an input of each.

6. Time
=======

The runs took these times at 8 threads.

=============================================  ==========
Run                                            Time
=============================================  ==========
Repro A, r02's script on r05 (DRT-1010)        179 s
Repro B, the committed script on r05           691 s
Extraction census                              about 60 s
Fixed stage on r05, forced repair              417 s
Four builds with small route hold margins      91, 99, 83 and 101 s grt, 1,032, 1,166, 1,099 and 1,090 s route
Build that misses (cts to route)               1,137 s
ECO stage, nothing to repair                   12.5 s extraction and 24.9 s (r05: 12.2 s and 34.0 s)
ECO stage, repair on sign-off's parasitics     619 s
ECO stage, repair on its own extraction        10.5 s and 663 s, then 12.0 s and 686 s
final and GDS                                  about 30 s
Sign-off slack, electrical                     40 to 60 s each
Sign-off routing, antenna                      about 2 min
Sign-off DRC, LVS                              1,506 s, 430 s
=============================================  ==========

7. Not checked
==============

Sign-off's power, IR, clocks, placement, equivalence and gate-level simulation were not run on the
repaired database, nor DRC and LVS on the database before the repair. The repair was shown for hold
only: setup, slew, capacitance, fanout and antenna repair take the same path through legalization and
routing but were not exercised on a database that misses them. The misread-wire check and the
DRT-1231 retry never had to act on a database from the router. The README's note that the repair
round is off, and the run table, predate this run.

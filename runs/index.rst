.. ---------------------------------------------------------------------------
.. index.rst  Table of the layout runs
.. ---------------------------------------------------------------------------

======
Runs
======

Each run below has a record in this folder. Slack figures are at the slow corner (1.08 V, 125 C) with 5%
derates and 250 ps of setup uncertainty, and hold at the worst corner. Area is the core area and the
standard-cell area. runs/signoff.csv holds the figures that ``signoff run --record`` wrote, and
runs/excerpts/ the worst paths (scripts/worst_paths.py). The layout pictures are written by
scripts/layout_picture.py. eco1_region.png shows ECO 1's region in r15, Release 1.2's layout on the
left and the ECO's on the right with the new cells outlined, written by eco/eco1_picture.py. r14 and
r15 give the ECO's figures; Release 1.2's are those of r13. r16 to r18 are the 144 MHz grade, timed at
6.944 ns. r19 to r21 are its revision B; runs/signoff.csv holds its figures under
sarmiento_dpc_144 from r20's build, against which r20's release run and r21's runs compared.
Revision B's routed layout of r20 was rebuilt byte for byte by r21, Release 1.5. r22 laid out both grades from the RTL with reply turns; layout_placed.png and
layout_routed.png are now its 120 MHz grade, and runs/signoff.csv holds that grade's figures under
sarmiento_dpc from r22. r23 laid out the 144 MHz grade again with speed change 7; runs/signoff.csv
holds its figures under sarmiento_dpc_144 from r23's second build, and layout_routed_144.png is that
build's routed layout. r24, Release 1.6, rebuilt both grades' databases byte for byte from a clean
checkout; its row gives the 120 MHz figure first. r25 ran the 120 MHz grade's final stage again with
the fill keep-outs, on r22's ECO database; runs/signoff.csv's rows under sarmiento_dpc were written
again by its sign-off run and did not change. r26, Release 1.7, rebuilt both grades'
databases byte for byte from a clean checkout (r25's and r23's); its row gives the 120 MHz figure
first.

=====  =====================  ===================  =========  ========  ==========  ========  =====  ===========================
Run    RTL / flow commit      Stage reached        WNS (ns)   TNS (ns)  Hold (ns)   Overflow  DRC    Area (mm2, core / cells)
=====  =====================  ===================  =========  ========  ==========  ========  =====  ===========================
r01    aa96684 / 4280963      detailed placement   +0.194     0         not timed   not run   not    3.127 / 0.616
                              (FIFO_DEPTH 64)                           (ideal                run
                                                                        clocks)
r02    3c17330 / 73b774c      GDS, whole           -0.204     -0.403    -0.317      0         0      3.210 / 0.775
                              sign-off run                              (fast)
r02b   3c17330 / c0cf6d2      GDS, make signoff    not timed  not       not timed   not read  0      3.210 / 0.799
                              (netlist refused     (netlist   timed
                              by Yosys)            refused)
r03    3c17330 / 41bd591      GDS, whole           -0.582     -11.62    +0.025      0         0      3.210 / 0.816
                              sign-off run                              (shift,
                                                                        fast)
r04    3c17330 / 0d06561      GDS, whole           -0.009     -0.009    -0.028      0         stale  3.210 / 0.810
                              sign-off run                              (shift,               GDS,
                              (stale GDS)                               fast)                 not
                                                                                              read
r05    3c17330 / 30aff40      GDS, make signoff    +0.132     0         +0.064      0         0      3.210 / 0.834
                              from a clean                              (fast)
                              checkout
r06c   3c17330 / 9486c43      GDS, sign-off slack  +0.251     0         +0.074      0         not    3.210 / not read
                              and clocks only                           (fast)                run
                              (r05's placement)
r06e   3c17330 / 43359b4      ECO on a database    +0.082     0         +0.041      0         0      3.210 / not read
                              that missed hold                          (fast),
                              by 0.082 ns                               -0.082
                                                                        before
                                                                        (slow)
r07    17a3996 / 008d015      GDS, sign-off        +0.078     0         +0.015      0         not    3.210 / 0.781
                              without DRC and LVS                       (fast)                run
r08    17a3996 / 109c60d      GDS, make signoff    +0.078     0         +0.015      0         0      3.210 / 0.781
                              from a clean                              (fast)
                              checkout, views,
                              release run
r09    17a3996 / 4bbc82c      ECO on r08's routed  +0.077     0         +0.016      0         0      3.210 / 0.781
                              database (slew)                           (fast)
r10    17a3996 / 119e7b5      GDS, make signoff    +0.077     0         +0.016      0         0      3.210 / 0.781
                              from a clean                              (fast)
                              checkout, views,
                              release run:
                              SIGNOFF PASS
r11a   17a3996 / trial        GDS from r08's       +0.054     0         +0.032      0         not    3.210 / not read
                              placement, 4                              (fast)                run
                              threads; port skew
                              fails (0.557 ns)
r11b   17a3996 / trial        as r11a, grouped     +0.139     0         +0.017      0         not    3.210 / 0.784
                              trunk repeaters                           (fast)                run
r12    17a3996 / 1af5fde      GDS, make signoff    +0.114     0         +0.076      0         0      3.210 / 0.785
                              from a clean                              (fast)
                              checkout; record
                              check fails on a
                              count from r11b
r13    17a3996 / 2b2a10c      GDS, make signoff    +0.114     0         +0.076      0         0      3.210 / 0.785
                              from a clean                              (fast)
                              checkout, views,
                              release run:
                              SIGNOFF PASS
                              (denser fill)
r14    eco/ on 17a3996 /      ECO 1 on r13's       +0.114     0         +0.076      0         0      3.210 / 0.785
       15699f7                final database:                           (fast)
                              SIGNOFF PASS of
                              sarmiento_dpc_eco1
r15    eco/ on 17a3996 /      make signoff from a  +0.114     0         +0.076      0         0      3.210 / 0.785
       5a3423c                clean checkout,                           (fast)
                              both
                              configurations,
                              views, release run
                              (Release 1.3)
r16    grade/ on 17a3996 /    144 MHz grade,       +0.005     0         +0.080      0         0      3.210 / 0.791
       28f91d2                build 3: GDS, whole                       (fast)
                              sign-off run on a
                              copy (its RTL then
                              failed the
                              lockstep)
r17    grade/ on 17a3996 /    144 MHz grade,       +0.005     0         +0.056      0         0      3.210 / 0.794
       c569b46, 60e919a       build 5: GDS, ECO                         (fast)
                              sizing step, whole
                              sign-off run
                              (--record), views
r18    grade/ on a204805 /    Release 1.4 from a   +0.005     0         +0.056      0         0      3.210 / 0.794
       a204805                clean checkout:                           (fast)
                              both grades, three
                              sign-off runs,
                              views, --release
r19    grade/ on acbdc12 /    144 MHz revision B,  +0.079     0         +0.043      0         0      3.210 / 0.800
       dd2c16b                builds 1 to 4: GDS,                       (fast)
                              sign-off runs,
                              fill and density
                              probes
r20    grade/ on dd2c16b /    Release 1.5 from a   +0.079     0         +0.043      0         0      3.210 / 0.800
       dd2c16b                clean checkout:                           (fast)
                              both grades, three
                              sign-off runs,
                              views, --release
r21    grade/ on d9d18a4 /    Release 1.5 from     +0.079     0         +0.043      0         0      3.210 / 0.800
       d9d18a4                one clean checkout:                       (fast)
                              both grades, three
                              sign-off runs,
                              views, --release
r22    d693bd5 / d693bd5      120 MHz grade of     +0.011     0         +0.0015     0         0      3.210 / 0.789
                              the RTL with reply                        (fast)
                              turns: GDS,
                              SIGNOFF PASS
                              (working build)
r22    grade/ on d693bd5 /    144 MHz grade of     -0.319     -2.493    +0.0056     0         0      3.210 / 0.804
       d693bd5                the same RTL: GDS,                        (fast)
                              SIGNOFF FAIL on
                              slack and record
r23    grade/ on 9b005a1 /    144 MHz grade with   +0.045     0         +0.048      0         0      3.210 / 0.809
       9b005a1                speed change 7,                           (fast)
                              first build: GDS,
                              SIGNOFF FAIL on
                              clocks (slew)
r23    grade/ on 9b005a1 /    second build, ECO    +0.045     0         +0.048      0         0      3.210 / 0.809
       b5f846e                with the clock-slew                       (fast)
                              step: GDS, SIGNOFF
                              PASS (--record)
r24    bcaae24 / bcaae24      Release 1.6 from a   +0.011,    0         +0.0015,    0         0      3.210 / 0.789,
                              clean checkout:      +0.045               +0.048                       3.210 / 0.809
                              both grades, two
                              sign-off runs,
                              views, --release
r25    bcaae24 / a83dd6e      120 MHz grade's      +0.011     0         +0.0015     0         0      3.210 / 0.789
                              final stage with                          (fast)
                              fill keep-outs:
                              GDS, SIGNOFF PASS
                              (--record), fill
                              and density probes
r26    bcaae24 / a83dd6e      Release 1.7 from a   +0.011,    0         +0.0015,    0         0      3.210 / 0.789,
                              clean checkout:      +0.045               +0.048                       3.210 / 0.809
                              both grades, two
                              sign-off runs,
                              views, --release
=====  =====================  ===================  =========  ========  ==========  ========  =====  ===========================

The first routing attempt of r02 is described in its record: its ECO stage failed and its first sign-off
showed 8,163 Min_Area markers on Metal2, which the corrected order of writing and extraction removed.

r11_clock_trials.rst also holds a density probe of r10's GDS with the kit's density rules. The other
records of r06 change no layout: r06_power.rst (power by unit and class, and the RTL changes
at the tree stage), r06_repeat.rst (two builds compared stage by stage, chains by clock branch, through
global route), r06_tests.rst (mutant survivors, exact latencies, resets), r06_review.rst (the review of
the RTL change) and r06_views.rst (hand-off views, their check and trial on the r05 build).

.. ---------------------------------------------------------------------------
.. index.rst  Table of the layout runs
.. ---------------------------------------------------------------------------

======
Runs
======

Each run below has a record in this folder. Slack figures are at the slow corner (1.08 V, 125 C) with 5%
derates and 250 ps of setup uncertainty, and hold at the worst corner. Area is the core area and the
standard-cell area. runs/signoff.csv holds the figures that ``signoff run --record`` wrote for r05, and
runs/excerpts/ the worst paths (scripts/worst_paths.py for r05). layout_placed.png and layout_routed.png
are the placed and routed design of r05, both written by scripts/layout_picture.py.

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
r04    3c17330 / 0d06561      GDS, whole           -0.009     -0.009    -0.028      0         not    3.210 / 0.810
                              sign-off run                              (shift,             judged
                              (stale GDS)                               fast)               (stale
                                                                                            GDS)
r05    3c17330 / 30aff40      GDS, make signoff    +0.132     0         +0.064      0         0      3.210 / 0.834
                              from a clean                              (fast)
                              checkout
=====  =====================  ===================  =========  ========  ==========  ========  =====  ===========================

The first routing attempt of r02 is described in its record: its ECO stage failed and its first sign-off
showed 8,163 Min_Area markers on Metal2, which the corrected order of writing and extraction removed.

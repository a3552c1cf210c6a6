.. ---------------------------------------------------------------------------
.. index.rst  Table of the layout runs
.. ---------------------------------------------------------------------------

======
Runs
======

Each run below has a record in this folder. Slack figures are at the slow corner (1.08 V, 125 C) with 5%
derates and 250 ps of setup uncertainty, and hold at the worst corner. Area is the core area and the
standard-cell area. runs/signoff.csv holds the figures that ``signoff run --record`` wrote for r02, and
runs/excerpts/ the worst paths.

=====  =====================  ===================  =========  ========  ==========  ========  =====  ===========================
Run    RTL / flow commit      Stage reached        WNS (ns)   TNS (ns)  Hold (ns)   Overflow  DRC    Area (mm2, core / cells)
=====  =====================  ===================  =========  ========  ==========  ========  =====  ===========================
r01    aa96684 / 4280963      detailed placement   +0.194     0         not timed   not run   not    3.127 / 0.616
                              (FIFO_DEPTH 64)                           (ideal                run
                                                                        clocks)
r02    3c17330 / 73b774c      GDS, whole           -0.204     -0.403    -0.317      0         0      3.210 / 0.775
                              sign-off run                              (fast)
=====  =====================  ===================  =========  ========  ==========  ========  =====  ===========================

The first routing attempt of r02 is described in its record: its ECO stage failed and its first sign-off
showed 8,163 Min_Area markers on Metal2, which the corrected order of writing and extraction removed.
